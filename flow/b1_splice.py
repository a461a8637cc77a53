#!/usr/bin/env python3
# =============================================================================
# b1_splice.py   Routed changed nets put into the patched B1 DEF
# =============================================================================

import argparse
import re
import sys


def net_entries(path):
    # Text of each entry of the NETS section, by net name
    entries = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                current = text.split()[1]
                entries[current] = []
            if current is not None:
                entries[current].append(line)
                if text.endswith(";"):
                    current = None
    return entries


def routing(lines):
    # The wiring statements of a net's entry, as NEW segments without the
    # entry's closing semicolon
    segments = []
    inside = False
    for line in lines:
        text = line.strip()
        if text.startswith("+ ROUTED") or text.startswith("+ FIXED"):
            inside = True
            text = "NEW" + text[text.index(" ", 2):]
        elif text.startswith("+ ") or text.startswith("- "):
            if inside and not text.startswith("- "):
                inside = False
            if not inside:
                continue
        elif not text.startswith("NEW") or not inside:
            continue
        segments.append("      " + text.rstrip(";").rstrip() + "\n")
    return segments


VIA_ONLY = re.compile(r"(?:NEW|\+ ROUTED)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;?\s*$")
NEAR     = 700

# Layer above each via and its pad there, as half width and half height
UPPER    = {"L1M1": ("met1", 145, 115), "M1M2": ("met2", 130, 160), "M2M3": ("met3", 165, 165)}


def join_at_pins(segments, entry):
    # A branch reaches its anchor pin through a via of its own, which may
    # stand closer to the net's own via on that pin than the cut spacing
    # allows. Such a via is left out, and the branch's metal above it runs
    # on to the net's via instead.
    present = []
    for line in entry:
        match = VIA_ONLY.search(line.strip())
        if match:
            present.append((match.group(4), int(match.group(2)), int(match.group(3))))
    joined = []
    for segment in segments:
        match = VIA_ONLY.search(segment.strip())
        if match and match.group(4)[:4] in UPPER:
            via, x, y = match.group(4), int(match.group(2)), int(match.group(3))
            close = [(ox, oy) for name, ox, oy in present
                     if name[:4] == via[:4] and 0 < abs(ox - x) + abs(oy - y) <= NEAR]
            if close:
                # A wire joins the two vias' pads in line, and one rectangle
                # over both pads where they stand apart in x and in y, so that
                # no notch is left between them
                ox, oy = close[0]
                layer, half_width, half_height = UPPER[via[:4]]
                if ox == x or oy == y:
                    joined.append("      NEW %s ( %d %d ) ( %d %d )\n" % (layer, x, y, ox, oy))
                else:
                    # The wire in two legs carries the connection for
                    # extraction, which reads no rectangle, and lies inside
                    # the rectangle
                    joined.append("      NEW %s ( %d %d ) ( %d %d )\n" % (layer, x, y, ox, y))
                    joined.append("      NEW %s ( %d %d ) ( %d %d )\n" % (layer, ox, y, ox, oy))
                    joined.append("      NEW %s ( %d %d ) RECT ( %d %d %d %d )\n" % (
                        layer, x, y, min(0, ox - x) - half_width, min(0, oy - y) - half_height,
                        max(0, ox - x) + half_width, max(0, oy - y) + half_height))
                continue
        joined.append(segment)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, nargs="+",
                        help="DEFs of the routed nets; a net routed in a later one takes its wiring from there")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--released", required=True, help="held nets that the route let go")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    edits = open(args.edits).read()
    changed = re.findall(r"\{([^{}]+)\}", re.search(r"set b1_changed_nets \{(.*)\}\n", edits).group(1))
    released = open(args.released).read().split()
    changed += released
    block = re.search(r"set b1_branches \{\n(.*?)\n\}\n", edits + "\n", re.S)
    owners = re.findall(r"^\s+\{\{([^{}]+)\}", block.group(1), re.M) if block else []
    routed = {}
    for path in args.routed:
        for name, lines in net_entries(path).items():
            if name not in routed or routing(lines):
                routed[name] = lines

    # Each branch's wiring, by the net it joins
    branches = {}
    for number, owner in enumerate(owners):
        lines = routed.get("b1_branch_%d" % number)
        if not lines or not routing(lines):
            sys.exit("branch %d of %s is not routed" % (number, owner))
        branches[owner] = routing(lines)

    missing = [net for net in changed if net not in routed or not any("ROUTED" in line for line in routed[net])]
    if missing:
        sys.exit("not routed: %s" % " ".join(missing))

    replaced = 0
    joined = 0
    inside = False
    skipping = False
    with open(args.patched) as stream, open(args.output, "w") as output:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                inside = False
            if inside and text.startswith("- ") and text.split()[1] in changed:
                output.writelines(routed[text.split()[1]])
                replaced += 1
                skipping = not text.endswith(";")
                continue
            if skipping:
                skipping = not text.endswith(";")
                continue
            if inside and text.startswith("- ") and text.split()[1] in branches:
                owner = text.split()[1]
                entry = [line]
                while not entry[-1].strip().endswith(";"):
                    entry.append(next(stream))
                last = max(index for index, item in enumerate(entry)
                           if item.strip().startswith(("+ ROUTED", "NEW")))
                closing = entry[last].rstrip().endswith(";")
                if closing:
                    entry[last] = entry[last].rstrip().rstrip(";").rstrip() + "\n"
                # A via that the branch puts exactly where the net already
                # has the same via is left out, since the two would overlap
                present = {" ".join(item.split()) for item in routing(entry)}
                segments = [item for item in branches.pop(owner) if " ".join(item.split()) not in present]
                segments = join_at_pins(segments, entry)
                if closing:
                    segments[-1] = segments[-1].rstrip() + " ;\n"
                output.writelines(entry[:last + 1] + segments + entry[last + 1:])
                joined += 1
                continue
            output.write(line)
    if replaced != len(changed) or branches:
        sys.exit("replaced %d of %d changed nets, %d branches left over" % (replaced, len(changed), len(branches)))
    print("b1 nets spliced: %d routed in full, %d of them held nets let go, %d with a branch"
          % (replaced, len(released), joined))


if __name__ == "__main__":
    main()

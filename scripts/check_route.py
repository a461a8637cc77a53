#!/usr/bin/env python3
# =============================================================================
# check_route.py   Routed design checks against signoff/pending
# =============================================================================

import argparse
import pathlib
import re
import sys

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

MODES         = ("func", "shift")
REPORTS       = ["summary.rpt", "macros.rpt", "supply.rpt", "unrouted.rpt", "check_drc.rpt"]
REPORTS      += [f"sdc_{mode}.log" for mode in MODES]
REPORTS      += [f"check_setup_{mode}.rpt" for mode in MODES]
SINGLE_ITEMS  = ["design", "macros", "supply_pins", "macro_supply_pins", "unrouted", "router_drc", "check_drc", "end"]
SINGLE_ITEMS += [f"{item} {mode}" for item in ("sdc", "check_setup", "setup_slack", "hold_slack") for mode in MODES]
LISTED        = 20
NO_PATH       = 1e20

SUMMARY_LINES = [
    ("design",            r"design (\S+) (\S+)"),
    ("sdc",               r"sdc (\w+) (\d+) (\S+)"),
    ("sdc",               r"sdc (\w+) error (.*)"),
    ("check_setup",       r"check_setup (\w+) (\d+)"),
    ("input_timed",       r"input_timed (\w+) (\S+) (yes|no)"),
    ("setup_slack",       r"setup_slack (\w+) slow (\S+)"),
    ("hold_slack",        r"hold_slack (\w+) fast (\S+)"),
    ("macros",            r"macros (\d+) (\d+)"),
    ("supply_net",        r"supply_net (POWER|GROUND) (\S+) ([01]) (\d+) (\d+)"),
    ("supply_pins",       r"supply_pins (\d+) (\d+)"),
    ("macro_supply_pins", r"macro_supply_pins (\d+) (\d+)"),
    ("unrouted",          r"unrouted (\d+) (\d+)"),
    ("router_drc",        r"router_drc (\d+) (\S+)"),
    ("router_drc",        r"router_drc missing (\S+)"),
    ("check_drc",         r"check_drc (\d+) (\S+)"),
    ("end",               r"end"),
]

MARKER_LINES = [
    re.compile(r"violation type: (.+)"),
    re.compile(r"\tsrcs: .*"),
    re.compile(r"\tbbox = \( *[-\d.]+, *[-\d.]+ *\) - \( *[-\d.]+, *[-\d.]+ *\) on Layer (\S+)"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, passed, item, text):
        print(f"{'ok' if passed else 'FAIL':<5} {item:<20} {text}")
        if not passed:
            self.failures += 1

    def details(self, item, lines):
        for text in lines[:LISTED]:
            print(f"{'':<5} {item:<20}   {text}")
        if len(lines) > LISTED:
            print(f"{'':<5} {item:<20}   and {len(lines) - LISTED} more")


def read_pending(path, report):
    keys = {}
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not text.strip():
            continue
        match = re.fullmatch(r"(\S+)\s+(\S.*)", text)
        if not match:
            report.line(False, "pending", f"unparsed line {number}: {text}")
            continue
        keys[match.group(1)] = match.group(2)
    return keys


def read_summary(path, report):
    items = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        for name, pattern in SUMMARY_LINES:
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            report.line(False, "summary", f"unparsed line {number}: {text}")
            continue
        fields = match.groups()
        if name in ("sdc", "check_setup", "setup_slack", "hold_slack"):
            key = f"{name} {fields[0]}"
            fields = fields[1:]
        elif name in ("input_timed", "supply_net"):
            key = f"{name} {fields[0]} {fields[1]}"
            fields = fields[2:]
        else:
            key = name
        if key in items:
            report.line(False, "summary", f"line {number} repeats {key}")
        items[key] = fields
    for key in SINGLE_ITEMS:
        if key not in items:
            report.line(False, "summary", f"no line for {key}, so the session stopped early (route_checks.log)")
    return items


def read_markers(path, item, report):
    lines = path.read_text().splitlines()
    markers = []
    for start in range(0, len(lines), 3):
        record = lines[start:start + 3]
        matches = [pattern.fullmatch(text) for pattern, text in zip(MARKER_LINES, record)]
        if not all(matches):
            number = matches.index(None)
            report.line(False, item, f"unparsed line {start + number + 1} of {path}: {record[number]}")
            return None
        if len(record) < 3:
            report.line(False, item, f"violation at line {start + 1} of {path} is cut short")
            return None
        markers.append(f"{matches[0].group(1)} on {matches[2].group(1)}")
    return markers


def waived(item, key, pending, report, figure):
    if key in pending:
        report.line(True, item, f"{figure}, listed in pending under {key}: {pending[key]}")
    else:
        report.line(False, item, f"{figure}, not in pending under {key}")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_constraints(folder, items, report):
    for mode in MODES:
        item = f"sdc {mode}"
        fields = items.get(item)
        if fields is None or not (folder / f"sdc_{mode}.log").is_file():
            continue
        if len(fields) == 1:
            report.line(False, item, f"reading failed: {fields[0]}")
            continue
        count, source = int(fields[0]), fields[1]
        lines = (folder / f"sdc_{mode}.log").read_text().splitlines()
        if len(lines) != count:
            report.line(False, item, f"sdc_{mode}.log holds {len(lines)} lines, the session counted {count}")
            continue
        unmatched = [text for text in lines if re.search(r"not found|does nothing|matches nothing|no commands match", text)]
        report.line(not lines, item, f"{count} messages while reading {source}, {len(unmatched)} about queries that match nothing")
        report.details(item, lines)


def check_setup(folder, items, report):
    for mode in MODES:
        item = f"endpoints {mode}"
        fields = items.get(f"check_setup {mode}")
        if fields is None or not (folder / f"check_setup_{mode}.rpt").is_file():
            continue
        lines = (folder / f"check_setup_{mode}.rpt").read_text().splitlines()
        if len(lines) != int(fields[0]):
            report.line(False, item, f"check_setup_{mode}.rpt holds {len(lines)} lines, the session counted {fields[0]}")
            continue
        groups = []
        for number, text in enumerate(lines, 1):
            warning = re.fullmatch(r"Warning: There (?:are|is) (\d+) (.+?)\.", text)
            if warning:
                groups.append((int(warning.group(1)), warning.group(2), []))
            elif text.startswith("  ") and groups:
                groups[-1][2].append(text.strip())
            elif not re.fullmatch(r"\[INFO [A-Z]+-\d+\] .*", text):
                report.line(False, item, f"unparsed line {number} of check_setup_{mode}.rpt: {text}")
        unconstrained = False
        for count, what, names in groups:
            if count != len(names):
                report.line(False, item, f"{count} {what}, but {len(names)} listed")
            elif re.fullmatch(r"input ports? missing set_input_delay", what):
                untimed = [name for name in names if items.get(f"input_timed {mode} {name}", ["no"])[0] != "yes"]
                report.line(not untimed, item, f"{count} inputs without input delay, {len(untimed)} of them untimed")
                report.details(item, [f"{name} {'untimed' if name in untimed else 'has a timed path'}" for name in names])
            else:
                unconstrained |= "unconstrained endpoint" in what
                report.line(False, item, f"{count} {what}")
                report.details(item, names)
        if not unconstrained:
            report.line(True, item, "0 unconstrained endpoints")


def check_macros(folder, items, report):
    fields = items.get("macros")
    if fields is None:
        return
    count, faults = int(fields[0]), int(fields[1])
    lines = (folder / "macros.rpt").read_text().splitlines()
    placed = [text for text in lines if text.startswith("macro ")]
    found = [text[len("fault "):] for text in lines if text.startswith("fault ")]
    other = [text for text in lines if not text.startswith(("macro ", "fault "))]
    if len(placed) != count or len(found) != faults or other:
        report.line(False, "macros", f"macros.rpt does not match the session's count of {count} macros and {faults} faults")
        return
    report.line(count > 0 and faults == 0, "macros", f"{count} macros, {faults} faults of status, orientation, core, grid or overlap")
    report.details("macros", found)


def check_supply(folder, items, report):
    for kind in ("POWER", "GROUND"):
        nets = [(key.split()[2], fields) for key, fields in items.items() if key.startswith(f"supply_net {kind} ")]
        if len(nets) != 1:
            report.line(False, "supply nets", f"{len(nets)} {kind.lower()} nets, one expected")
            continue
        name, (special, boxes, pins) = nets[0]
        passed = special == "1" and int(boxes) > 0 and int(pins) > 0
        report.line(passed, "supply nets", f"{kind.lower()} net {name}: special {special}, {boxes} wire boxes, {pins} block pins")

    fields = items.get("supply_pins")
    if fields is not None:
        count, faults = int(fields[0]), int(fields[1])
        lines = (folder / "supply.rpt").read_text().splitlines()
        found = [text[len("fault "):] for text in lines if text.startswith("fault ")]
        other = [text for text in lines if not text.startswith(("net ", "fault "))]
        if len(found) != faults or other:
            report.line(False, "supply pins", f"supply.rpt does not match the session's count of {faults} faults")
        else:
            report.line(count > 0 and faults == 0, "supply pins", f"{count} power and ground pins, {faults} not on their supply net")
            report.details("supply pins", found)

    fields = items.get("macro_supply_pins")
    if fields is not None:
        macros, connected = int(fields[0]), int(fields[1])
        report.line(macros > 0 and connected == 2 * macros, "macro supply",
                    f"{connected} of {2 * macros} vccd1 and vssd1 pins of {macros} macros on the supply nets")


def check_wiring(folder, items, report):
    fields = items.get("unrouted")
    if fields is None:
        return
    nets, unrouted = int(fields[0]), int(fields[1])
    names = (folder / "unrouted.rpt").read_text().splitlines()
    if len(names) != unrouted:
        report.line(False, "unrouted nets", f"unrouted.rpt lists {len(names)} nets, the session counted {unrouted}")
        return
    report.line(nets > 0 and unrouted == 0, "unrouted nets", f"{unrouted} of {nets} signal nets with a driver and a load have no wire")
    report.details("unrouted nets", names)


def check_rules(folder, items, pending, report):
    counts = {}
    for name in ("router_drc", "check_drc"):
        fields = items.get(name)
        if fields is None:
            return
        path = pathlib.Path(fields[-1])
        if len(fields) == 1 or not path.is_file():
            report.line(False, "route_drc", f"report {path} missing")
            return
        markers = read_markers(path, "route_drc", report)
        if markers is None:
            return
        if len(markers) != int(fields[0]):
            report.line(False, "route_drc", f"{path} holds {len(markers)} markers, the session counted {fields[0]}")
            return
        counts[name] = markers
    figure = f"router {len(counts['router_drc'])}, check_drc {len(counts['check_drc'])} violations"
    if not counts["router_drc"] and not counts["check_drc"]:
        report.line(True, "route_drc", figure)
        return
    waived("route_drc", "route_drc", pending, report, figure)
    kinds = {}
    for marker in counts["router_drc"] + counts["check_drc"]:
        kinds[marker] = kinds.get(marker, 0) + 1
    report.details("route_drc", [f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda pair: -pair[1])])


def check_slack(items, pending, report):
    for kind, corner, key in (("setup", "slow", "route_setup"), ("hold", "fast", "route_hold")):
        for mode in MODES:
            fields = items.get(f"{kind}_slack {mode}")
            if fields is None:
                continue
            item = f"{key} {mode}"
            try:
                slack = float(fields[0])
            except ValueError:
                report.line(False, item, f"unparsed slack {fields[0]}")
                continue
            if abs(slack) >= NO_PATH:
                report.line(False, item, f"no timed path at the {corner} corner")
            elif slack >= 0:
                report.line(True, item, f"worst {kind} slack {slack:+.3f} ns at the {corner} corner")
            else:
                waived(item, key, pending, report, f"worst {kind} slack {slack:+.3f} ns at the {corner} corner")


def main():
    parser = argparse.ArgumentParser(description="Checks the reports of the routed design against the pending list.")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.reports)
    report = Report()
    missing = [name for name in REPORTS if not (folder / name).is_file()]
    for name in missing:
        report.line(False, "reports", f"{folder / name} missing")
    if "summary.rpt" in missing:
        print(f"check_route: {report.failures} checks failed")
        sys.exit(1)

    pending = read_pending(arguments.pending, report)
    items = read_summary(folder / "summary.rpt", report)

    if "design" in items:
        print(f"{'':<5} {'design':<20} {items['design'][0]} from {items['design'][1]}")
    check_constraints(folder, items, report)
    check_setup(folder, items, report)
    if "macros.rpt" not in missing:
        check_macros(folder, items, report)
    if "supply.rpt" not in missing:
        check_supply(folder, items, report)
    if "unrouted.rpt" not in missing:
        check_wiring(folder, items, report)
    if "check_drc.rpt" not in missing:
        check_rules(folder, items, pending, report)
    check_slack(items, pending, report)

    if report.failures:
        print(f"check_route: {report.failures} checks failed")
        sys.exit(1)
    print("check_route: every check passed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# b0_constraints.py   B0 constraints derived from the A0 modes
# =============================================================================

import argparse
import pathlib
import re
import sys

# B0 differs from A0 in these two lines of every mode, and nowhere else
CHANGES = [
    (r"^set_clock_uncertainty -hold  0\.04 \[all_clocks\]$", "set_clock_uncertainty -hold  0.06 [all_clocks]"),
    (r"^set_max_transition 1\.50 \[current_design\]$",     "set_max_transition 1.00 [current_design]"),
]
MODES = ["func", "shift"]


def derive(text, name):
    """The A0 text with both lines changed; raises ValueError unless each is found exactly once."""
    for pattern, replacement in CHANGES:
        found = len(re.findall(pattern, text, re.M))
        if found != 1:
            raise ValueError(f"{name}: '{pattern}' found {found} times, not once")
        text = re.sub(pattern, replacement, text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes the B0 mode constraints from the A0 ones.")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--top", default="yurt_dls")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    status = 0
    for mode in arguments.modes:
        source = pathlib.Path(arguments.sdc_dir) / f"{arguments.top}_{mode}.sdc"
        target = output / f"{arguments.top}_b0_{mode}.sdc"
        try:
            text = derive(source.read_text(), source.name)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            target.unlink(missing_ok=True)
            status = 1
            continue
        banner = target.name
        title = re.search(rf"^# {re.escape(source.name)} .*$", text, re.M)
        if title:
            text = text.replace(title.group(0), title.group(0).replace(source.name, banner) + " B0", 1)
        text = text.replace("\n\n", f"\n\n# Written by scripts/b0_constraints.py from {source}\n\n", 1)
        target.write_text(text)
        print(f"ok    {target}: hold uncertainty 0.06 ns, max transition 1.00 ns")
    sys.exit(status)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# views_faults.py   Hand-off views with planted faults
# =============================================================================

import argparse
import pathlib
import re
import sys


def drop_pin(text, pin):
    changed, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.S | re.M)
    return changed if count == 1 else None


def flip_pin(text, pin):
    match = re.search(rf'pin\("{re.escape(pin)}"\) \{{\s*direction : output;', text)
    if not match:
        return None
    return text[:match.start()] + match.group(0).replace("output", "input") + text[match.end():]


def source_script(text):
    """A script sourced on line 1, and the hold uncertainty read from a variable."""
    changed, count = re.subn(r"^(set_clock_uncertainty -hold) (\S+)", r"set hold \2\n\1 $hold", text, count=1, flags=re.M)
    return "source /opt/signoff/sdc.tcl\n" + changed if count == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Copies a views folder with one abstract pin dropped, one model pin "
                                                 "turned input and a functional SDC that sources a script.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--drop-pin", required=True)
    parser.add_argument("--flip-pin", required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views).resolve()
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    faults = {
        f"{arguments.top}.lef": lambda text: drop_pin(text, arguments.drop_pin),
        f"{arguments.top}_{arguments.corner}.lib": lambda text: flip_pin(text, arguments.flip_pin),
        f"{arguments.top}_func.sdc": source_script,
    }

    # Unchanged views are linked, so the large ones are not copied
    for path in sorted(views.iterdir()):
        target = output / path.name
        if target.exists() or target.is_symlink():
            target.unlink()
        if path.name in faults:
            changed = faults[path.name](path.read_text())
            if changed is None:
                sys.exit(f"views_faults: {path.name} has nothing to change")
            target.write_text(changed)
            print(f"views_faults: wrote {target}")
        else:
            target.symlink_to(path)
    missing = [name for name in faults if not (views / name).is_file()]
    if missing:
        sys.exit(f"views_faults: {', '.join(missing)} missing in {views}")


if __name__ == "__main__":
    main()

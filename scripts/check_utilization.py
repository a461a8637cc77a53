#!/usr/bin/env python3
# =============================================================================
# check_utilization.py   Standard-cell utilization of the final layout
# =============================================================================

import argparse
import pathlib
import sys

from check_floorplan import macro_boxes, read_def, read_lef, utilization_of

TARGET = 55.0
LOWEST = 50.0
HIGHEST = 60.0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the standard-cell region of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    boxes = macro_boxes(design, lef)
    cell_area, region = utilization_of(design, lef, boxes)
    utilization = 100.0 * cell_area / region if region else 0.0

    if LOWEST <= utilization <= HIGHEST:
        place = "within"
    elif utilization > HIGHEST:
        place = "above"
    else:
        place = "below"
    passed = cell_area > 0.0 and region > 0.0 and place == "within"
    print(("ok    " if passed else "FAIL  ")
          + f"utilization {utilization:.1f}% of the standard-cell region ({cell_area:.0f} of {region:.0f} um2, "
          + f"{len(boxes)} macros outside it), {place} {LOWEST:.0f}% to {HIGHEST:.0f}% (target {TARGET:.0f}%)")

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"# Standard-cell utilization of {arguments.def_file}\n"
                      f"cell_area_um2     {cell_area:.0f}\n"
                      f"region_um2        {region:.0f}\n"
                      f"macros            {len(boxes)}\n"
                      f"utilization_pct   {utilization:.1f}\n"
                      f"result            {'pass' if passed else 'FAIL'}\n")
    if not passed:
        print("check_utilization: target missed")
        sys.exit(1)
    print("check_utilization: target met")


if __name__ == "__main__":
    main()

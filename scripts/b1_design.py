#!/usr/bin/env python3
# =============================================================================
# b1_design.py   Design description of the patched B1 copy
# =============================================================================

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.input))

    def moved(path):
        return os.path.join(args.source, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The testbench runs from the project's root and reads its cases from
    # the folder that +cases names
    cases = "+cases=%s/" % moved("tests/cases")
    bench["plusargs"] = ["%s %s" % (plusargs, cases) for plusargs in bench["plusargs"]]

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()

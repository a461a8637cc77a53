#!/usr/bin/env python3
# =============================================================================
# equivalence.py   Equivalence job of the routed netlist against the RTL
# =============================================================================

import argparse
import pathlib
import re
import shutil


def remove_scan_outputs(source, target):
    """Copies a netlist without the scan_out port, which the reference lacks."""
    text = pathlib.Path(source).read_text()
    header_end = text.index(";")
    header = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", text[:header_end])
    body = text[header_end:]
    body = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out\s*;\n", "", body, flags=re.M)
    body = re.sub(r"^\s*assign\s+scan_out(\[\d+\])?\s*=.*;\n", "", body, flags=re.M)
    # Bits that a cell still drives become wires of their own
    driven = sorted(set(re.findall(r"\bscan_out\[(\d+)\]", body)), key=int)
    body = re.sub(r"\bscan_out\[(\d+)\]", r"scan_out_\1_net", body)
    wires = "".join(f"\n wire scan_out_{bit}_net;" for bit in driven)
    pathlib.Path(target).write_text(header + ";" + wires + body[1:])


def main():
    parser = argparse.ArgumentParser(description="Writes the equivalence job for the last netlist of the flow.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="synthesis stages of the netlist, given to the search as hints")
    parser.add_argument("--golden", help="a netlist that stands for the RTL reference as the golden design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--wall", type=int, default=1500)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder).resolve()
    inputs = folder / "inputs"
    remove_scan_outputs(arguments.netlist, inputs / "netlist.v")
    golden = "inputs/reference.v"
    if arguments.golden:
        golden = "inputs/golden.v"
        remove_scan_outputs(arguments.golden, inputs / "golden.v")
    hints = ""
    if arguments.stages:
        shutil.copytree(pathlib.Path(arguments.stages).resolve(), inputs / "stages", dirs_exist_ok=True)
        hints = "hints: ['inputs/stages']\n"

    liberty = ", ".join(f"'{pathlib.Path(path).resolve()}'" for path in arguments.liberty)
    job = f"""input_paths:
  - ['{golden}', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'yurt_dls'
verilog_design2_top: 'yurt_dls'
liberty_files: [{liberty}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {{scan_en: 0}}
{hints}report_json: 'report.json'
budget_wall_s: {arguments.wall}
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# =============================================================================
# scan_flops.py   Count of the scan flops that a netlist clocks
# =============================================================================

import re
import sys

# Spare flops of B0 have their clock tied to their island's tie net and stand
# in no chain, so they are not counted
INSTANCE = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
CLOCK = re.compile(r"\.CLK\(\s*([^()\s]+)\s*\)")

count = 0
for name, body in INSTANCE.findall(open(sys.argv[1]).read()):
    clock = CLOCK.search(body)
    if clock is None:
        sys.exit(f"{name} has no clock pin")
    if not re.match(r"spare_\d+_low$", clock.group(1)):
        count += 1
print(count)

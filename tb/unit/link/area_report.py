#!/usr/bin/env python3
"""Cells of each link_rx module from a Yosys log of synthesis with the hierarchy kept."""

import re
import sys

modules = {}
module = None
for line in open(sys.argv[1]):
    header = re.match(r"=== (\S+) ===", line)
    if header:
        module = header.group(1)
        modules[module] = {}
        continue
    cell = re.match(r"\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$", line)
    if cell and module:
        modules[module][cell.group(2)] = int(cell.group(1))

rows = [(name, cells) for name, cells in modules.items()
        if not name.startswith("link_sync") and name != "design" and cells]
if not any(name == "link_rx" for name, _ in rows):
    sys.exit("link-area: no link_rx totals in the synthesis log")
# Logic cells as placed: one per LUT4, two per carry cell, four per 16x4 LUT RAM
print(f"{'module':46s} {'logic':>6s} {'LUT4':>6s} {'CCU2C':>6s} {'FF':>6s} {'DP16KD':>6s}")
for name, cells in sorted(rows, key=lambda row: (row[0] == "link_rx", row[0])):
    logic = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
    label = name.split("$")[-1] if "$" in name else name + " (total)"
    print(f"{label:46s} {logic:6d} {cells.get('LUT4', 0):6d} {cells.get('CCU2C', 0):6d} "
          f"{cells.get('TRELLIS_FF', 0):6d} {cells.get('DP16KD', 0):6d}")

#!/usr/bin/env python3
"""Fmax of each clock of the out-of-context mem_unit runs, placed area, and the area of each module."""

import json
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
seeds = sys.argv[2:]
status = 0
met_any = {}

print(f"{'seed':6s} {'clock':12s} {'Fmax MHz':>10s} {'target':>8s}")
for seed in seeds:
    path = folder / f"seed{seed}.json"
    if not path.is_file():
        print(f"ooc-mem: seed {seed} wrote no report")
        status = 1
        continue
    fmax = json.loads(path.read_text()).get("fmax", {})
    if not fmax:
        print(f"ooc-mem: seed {seed} has no clocked paths")
        status = 1
    for net, figures in sorted(fmax.items()):
        name = net.replace("$glbnet$", "")
        met = figures["achieved"] >= figures["constraint"]
        met_any[name] = met_any.get(name, False) or met
        print(f"{seed:6s} {name:12s} {figures['achieved']:10.2f} {figures['constraint']:8.2f}{'' if met else '  missed'}")

# Placed cells, from the first seed's log
for seed in seeds:
    log = folder / f"seed{seed}.log"
    if log.is_file():
        text = log.read_text()
        placed = {m.group(1): int(m.group(2)) for m in re.finditer(r"Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):\s+(\d+)/", text)}
        if placed:
            print("placed (seed %s): " % seed + ", ".join(f"{k} {v}" for k, v in sorted(placed.items())))
            break
else:
    print("ooc-mem: no placed cell counts in any log")
    status = 1

# Modules, from the synthesis that keeps the hierarchy
area = folder / "area.log"
text = area.read_text() if area.is_file() else ""
starts = [m.end() for m in re.finditer(r"^\d+\. Printing statistics\.$", text, re.M)]
if not starts:
    print("ooc-mem: no statistics in the hierarchical synthesis log")
    status = 1
else:
    section = text[starts[-1]:]
    print(f"{'module':40s} {'LUT4':>6s} {'CCU2C':>6s} {'comb':>6s} {'FF':>6s} {'DP16KD':>6s}")
    totals = [0, 0, 0, 0, 0]
    for match in re.finditer(r"^=== (\S+) ===$(.*?)(?=^=== |\Z)", section, re.M | re.S):
        name = match.group(1)
        cells = {k: int(v) for v, k in re.findall(r"^\s+(\d+)\s+(LUT4|TRELLIS_FF|CCU2C|DP16KD)\s*$", match.group(2), re.M)}
        if not cells:
            continue
        row = [cells.get("LUT4", 0), cells.get("CCU2C", 0), 0, cells.get("TRELLIS_FF", 0), cells.get("DP16KD", 0)]
        row[2] = row[0] + 2 * row[1]
        totals = [a + b for a, b in zip(totals, row)]
        label = name.split("$")[-1].replace("mem_unit.", "") if "$" in name else name
        print(f"{label:40s} {row[0]:6d} {row[1]:6d} {row[2]:6d} {row[3]:6d} {row[4]:6d}")
    print(f"{'all modules':40s} {totals[0]:6d} {totals[1]:6d} {totals[2]:6d} {totals[3]:6d} {totals[4]:6d}")

for name, met in sorted(met_any.items()):
    if not met:
        print(f"ooc-mem: {name} missed its target on every seed")
        status = 1
sys.exit(status)

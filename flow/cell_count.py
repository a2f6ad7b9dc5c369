#!/usr/bin/env python3
# ==============================================================
# cell_count.py  Logic cell count and area from Yosys stat
# ==============================================================
import re
import sys

BUFFERS = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo)$")

cells = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([0-9.E+]+)\s+(\S+)$", line)
    if match:
        cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))

if not cells:
    sys.exit(f"{sys.argv[1]}: no cell table found")

logic = {name: value for name, value in cells.items()
         if name.startswith("sg13g2_") and not BUFFERS.match(name)}
macros = {name: value for name, value in cells.items() if name.startswith("RM_")}
flops = sum(count for name, (count, _) in logic.items() if re.match(r"sg13g2_s?df", name))

print(f"logic cells (no buffers or ties)  {sum(count for count, _ in logic.values()):>10}")
print(f"flip-flops                         {flops:>10}")
print(f"buffers and ties                   {sum(count for name, (count, _) in cells.items() if BUFFERS.match(name)):>10}")
print(f"std-cell area, no buffers (um2)    {sum(area for _, area in logic.values()):>10.0f}")
print(f"std-cell area, all (um2)           {sum(area for name, (_, area) in cells.items() if name.startswith('sg13g2_')):>10.0f}")
print(f"macros                             {sum(count for count, _ in macros.values()):>10}")
print(f"macro area (um2)                   {sum(area for _, area in macros.values()):>10.0f}")

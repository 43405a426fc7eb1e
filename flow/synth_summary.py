#!/usr/bin/env python3
import os
import re
import sys

report = os.path.join(os.environ["FLOW_REPORTS"], "synth_stat.txt")
try:
    lines = open(report).read().splitlines()
except OSError as error:
    sys.exit(f"synth_summary: {error}")

counts = {}
areas = {}
for line in lines:
    match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram_\w+)$", line)
    if match:
        count, area, cell = int(match[1]), float(match[2]), match[3]
        counts[cell] = counts.get(cell, 0) + count
        areas[cell] = areas.get(cell, 0.0) + area
if not counts:
    sys.exit(f"synth_summary: no cells found in {report}")


def total(pattern, table=counts):
    return sum(value for cell, value in table.items() if re.match(pattern, cell))


standard = r"(?!fakeram_)"
cells = total(standard)
flops = total(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
buffers = total(r"BUF")
inverters = total(r"INV")
slvt = total(r".*_SL$")
cell_area = total(standard, areas)

rows = [
    ("standard cells", f"{cells}"),
    ("flip-flops", f"{flops}"),
    ("buffers", f"{buffers}"),
    ("inverters", f"{inverters}"),
    ("cells without buffers", f"{cells - buffers}"),
    ("SLVT cells", f"{slvt} ({100.0 * slvt / cells:.1f}%)"),
    ("clock gates", f"{total(r'ICG')}"),
    ("SRAM macros", f"{total(r'fakeram_')}"),
    ("standard cell area (um2)", f"{cell_area:.1f}"),
]
width = max(len(name) for name, _ in rows)
for name, value in rows:
    print(f"SYNTH {name:<{width}}  {value}")

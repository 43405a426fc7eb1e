#!/usr/bin/env python3
import re
import sys

report = sys.argv[1]
try:
    lines = open(report).read().splitlines()
except OSError as error:
    sys.exit(f"synth_summary: {error}")

# CELLS BY KIND
# Every module block lists its own cells, so the sums cover a flat and a
# hierarchical netlist alike. The closing hierarchy block repeats them.
counts = {}
areas = {}
units = {}
unit = "top level"
for line in lines:
    if line.startswith("=== design hierarchy"):
        break
    block = re.match(r"=== \w+\$ulladulla\.([^. ]+)", line)
    if block:
        unit = re.sub(r"\[\d+\]$", "[*]", block[1])
    elif line.startswith("=== "):
        unit = "top level"
    match = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram_\w+)$", line)
    if match:
        count, area, cell = int(match[1]), float(match[2]), match[3]
        counts[cell] = counts.get(cell, 0) + count
        areas[cell] = areas.get(cell, 0.0) + area
        if not cell.startswith("fakeram_"):
            units[unit] = units.get(unit, 0) + count
if not counts:
    sys.exit(f"synth_summary: no cells found in {report}")


def total(pattern, table=counts):
    return sum(value for cell, value in table.items() if re.match(pattern, cell))


standard = r"(?!fakeram_)"
cells = total(standard)
flops = total(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)")
buffers = total(r"BUF")
slvt = total(r".*_SL$")

rows = [
    ("standard cells", f"{cells}"),
    ("flip-flops", f"{flops}"),
    ("buffers", f"{buffers}"),
    ("inverters", f"{total(r'INV')}"),
    ("cells without buffers", f"{cells - buffers}"),
    ("SLVT cells", f"{slvt} ({100.0 * slvt / cells:.1f}%)"),
    ("clock gates", f"{total(r'ICG')}"),
    ("SRAM macros", f"{total(r'fakeram_')}"),
    ("standard cell area (um2)", f"{total(standard, areas):.1f}"),
]
if len(units) > 1:
    rows += [(f"cells in {name}", f"{count}") for name, count in sorted(units.items())]
width = max(len(name) for name, _ in rows)
for name, value in rows:
    print(f"SYNTH {name:<{width}}  {value}")

import re
import sys
from pathlib import Path

*netlists, top, output = sys.argv[1:]

if not netlists:
    sys.exit("cell_config: no netlist given")
for netlist in netlists:
    if not Path(netlist).is_file():
        sys.exit(f"cell_config: no netlist {netlist}")

# The kit has Verilog models for RVT cells only. LVT and SLVT cells are bound
# to the RVT model of the same cell, because the flavours share their logic
# function and differ only in threshold.
cells = set()
for netlist in netlists:
    cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", Path(netlist).read_text(), re.M))
lines = [f"config {top}_cells;", f"  design {top};", "  default liblist work;"]
for cell in sorted(cells):
    rvt = re.sub(r"_(L|SL)$", "_R", cell)
    lines.append(f"  cell {cell} use {rvt};")
lines.append("endconfig")
Path(output).write_text("\n".join(lines) + "\n")
print(f"cell_config: {len(cells)} LVT and SLVT cells bound to RVT models")

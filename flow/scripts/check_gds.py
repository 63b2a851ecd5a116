import sys

import pya

layout = pya.Layout()
layout.read(gds)
top_cell = layout.top_cell()
if top_cell is None or top_cell.name != top:
    print(f"gds: FAIL, top cell of {gds} is not {top}")
    sys.exit(1)

# the top cell, and each named cell placed in it, holds wires and instances of its own
failed = False
for name in [top] + cells.split():
    cell = layout.cell(name)
    if cell is None:
        print(f"gds: FAIL, {gds} has no cell {name}")
        failed = True
        continue
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    children = cell.child_instances()
    placements = 1 if name == top else sum(1 for _ in top_cell.each_inst() if _.cell_index == cell.cell_index())
    box = cell.bbox()
    print(f"gds: {name} placed {placements} times in {top}, {children} instances and {shapes} shapes of its own, "
          f"{box.width() * layout.dbu:.3f} by {box.height() * layout.dbu:.3f} um")
    if shapes == 0 or children == 0 or placements == 0:
        failed = True

# memories whose kit layout is an empty stub
empty = [cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram") and cell.bbox().empty()]
if empty:
    print("gds: empty memory cells: " + " ".join(sorted(empty)))

if failed:
    print(f"gds: FAIL {gds}")
    sys.exit(1)
print(f"gds: PASS {gds}")

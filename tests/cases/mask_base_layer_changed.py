# A copy of the base's GDS in which one cell instance has one active shape moved east by 1 nm.
import sys
from pathlib import Path

import pya

source, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

layout = pya.Layout()
layout.read(str(source))
top = layout.top_cell()
active = layout.find_layer(11, 0)
if active is None:
    sys.exit(f"{source} has no active layer 11/0")

# The instance gets a copy of its cell, so that every other instance of the cell keeps its layout.
step = round(0.001 / layout.dbu)
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.shapes(active).is_empty():
        continue
    changed = cell.dup()
    shape = next(iter(changed.shapes(active).each()))
    shape.transform(pya.Trans(step, 0))
    instance.cell_index = changed.cell_index()
    break
else:
    sys.exit(f"{source} has no instance with an active shape")

layout.write(str(out / "final.gds"))
print(f"{out / 'final.gds'}: one active shape of {cell.name} at {instance.trans} moved by 1 nm")

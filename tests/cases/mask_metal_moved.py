# A copy of the base's GDS in which one M3 wire of the top cell is moved north by 1 nm.
import sys
from pathlib import Path

import pya

source, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

layout = pya.Layout()
layout.read(str(source))
metal3 = layout.find_layer(30, 0)
if metal3 is None:
    sys.exit(f"{source} has no M3 layer 30/0")
shapes = layout.top_cell().shapes(metal3)
if shapes.is_empty():
    sys.exit(f"{source} has no M3 wire in its top cell")

shape = next(iter(shapes.each()))
before = str(shape)
shape.transform(pya.Trans(0, round(0.001 / layout.dbu)))

layout.write(str(out / "final.gds"))
print(f"{out / 'final.gds'}: M3 {before} moved by 1 nm")

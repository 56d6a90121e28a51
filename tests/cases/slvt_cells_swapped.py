# A netlist copy with every LVT logic cell taken as its SLVT twin, flops, clock gates and taps aside.
import re
import sys
from pathlib import Path

netlist, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

pattern = re.compile(r"^(\s*)(?!SDF|DFF|ICG|TAPCELL)(\w+)_ASAP7_75t_L(\s)", re.M)
text, count = pattern.subn(r"\1\2_ASAP7_75t_SL\3", netlist.read_text())
if count == 0:
    sys.exit("no LVT logic cells in the netlist")
(out / "netlist.v").write_text(text)
print(f"{out / 'netlist.v'}: {count} cells moved to SLVT")

# The eleventh flop of chain 1 bypassed: the tenth flop's output feeds the twelfth flop's scan input.
import re
import sys
from pathlib import Path

netlist, chains, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

flops = {int(line.split()[2]): line.split()[3] for line in chains.read_text().splitlines() if line.startswith("flop 1 ")}
text = netlist.read_text()

def instance(name):
    start = text.index(f"\\{name} ")
    return start, text.index(");", start)

start, end = instance(flops[9])
source = re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1)
start, end = instance(flops[11])
changed, count = re.subn(r"\.SI\([^)]*\)", f".SI({source})", text[start:end])
if count != 1:
    sys.exit(f"no scan input found on {flops[11]}")
(out / "netlist.v").write_text(text[:start] + changed + text[end:])
print(f"chain 1 position 10 bypassed ({flops[10]})")

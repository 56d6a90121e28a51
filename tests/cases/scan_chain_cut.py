# The scan input of the flop halfway along chain 3 left open, so the chain is cut there.
import re
import sys
from pathlib import Path

netlist, chains, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

flops = [line.split() for line in chains.read_text().splitlines() if line.startswith("flop 3 ")]
flop = flops[len(flops) // 2][3]

text = netlist.read_text()
start = text.index(f"\\{flop} ")
end = text.index(");", start)
instance, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
if count != 1:
    sys.exit(f"no scan input found on {flop}")
(out / "netlist.v").write_text(text[:start] + instance + text[end:])
print(f"chain 3 cut at position {len(flops) // 2} ({flop})")

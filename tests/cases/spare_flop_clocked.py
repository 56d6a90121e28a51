# A netlist copy whose first listed spare flop is clocked from the leaf of the first flop of
# chain 0, as a used spare left in the list would be.
import re
import sys
from pathlib import Path

netlist, spares, chains, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
out.mkdir(parents=True, exist_ok=True)

text = netlist.read_text()
flop = next(line.split()[3] for line in chains.read_text().splitlines() if line.startswith("flop 0 0 "))
instance = re.search(rf"^\s*SDF\w+\s+\\?{re.escape(flop)}\s*\(.*?\);", text, re.M | re.S)
leaf = re.search(r"\.CLK\(([^)]*)\)", instance.group(0)).group(1)

spare = next(line.split()[1] for line in spares.read_text().splitlines()
             if line.startswith("spare ") and line.split()[2].startswith("SDF"))
match = re.search(rf"^\s*SDF\w+\s+\\?{re.escape(spare)}\s*\(.*?\);", text, re.M | re.S)
changed, count = re.subn(r"\.CLK\([^)]*\)", f".CLK({leaf})", match.group(0))
if count != 1:
    sys.exit(f"{spare} has no clock pin")
(out / "netlist.v").write_text(text[:match.start()] + changed + text[match.end():])
print(f"{spare} clocked from {leaf.strip()}")

# A copy of the spare list with the first flop of chain 2 added to the first cluster, as a used
# spare left in the list would be.
import re
import sys
from pathlib import Path

netlist, spares, chains, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4])
out.mkdir(parents=True, exist_ok=True)

flop = next(line.split()[3] for line in chains.read_text().splitlines() if line.startswith("flop 2 0 "))
match = re.search(rf"^\s*(\w+)\s+\\?{re.escape(flop)}\s*\(", netlist.read_text(), re.M)
if not match:
    sys.exit(f"{flop} is not in {netlist}")
cluster = next(line.split()[1] for line in spares.read_text().splitlines() if line.startswith("cluster "))
(out / "spare_cells.txt").write_text(spares.read_text() + f"spare {flop} {match.group(1)} {cluster}\n")
print(f"{flop} listed as a spare of cluster {cluster}")

# Two flops of chain 5 exchanged in the chain file, which no longer matches the stitched netlist.
import sys
from pathlib import Path

chains, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

lines = chains.read_text().splitlines()
first = lines.index(next(line for line in lines if line.startswith("flop 5 400 ")))
second = lines.index(next(line for line in lines if line.startswith("flop 5 700 ")))
first_name = lines[first].split()[3]
second_name = lines[second].split()[3]
lines[first] = f"flop 5 400 {second_name}"
lines[second] = f"flop 5 700 {first_name}"

(out / "scan_chains.txt").write_text("\n".join(lines) + "\n")
print(f"chain 5 positions 400 and 700 exchanged ({first_name}, {second_name})")

# A netlist copy whose AXI4-Lite read valid flop takes its own output instead of its reset logic.
import re
import sys
from pathlib import Path

netlist, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

text = netlist.read_text()
match = re.search(r"\\u_regs\.rvalid_q\S*\s*\(.*?\);", text, re.S)
if not match:
    sys.exit("no read valid flop in the netlist")
instance = match.group(0)
output = re.search(r"\.QN\(([^)]*)\)", instance).group(1)
changed, count = re.subn(r"\.D\([^)]*\)", f".D({output})", instance)
if count != 1:
    sys.exit("the read valid flop has no D pin")
(out / "netlist.v").write_text(text[:match.start()] + changed + text[match.end():])
print(f"{out / 'netlist.v'}: rvalid_q fed from its own output")

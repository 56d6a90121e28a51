# An RTL copy whose AXI4-Lite read valid flop has lost its reset term.
import json
import sys
from pathlib import Path

root, out = Path(sys.argv[1]), Path(sys.argv[2])
files = json.loads((root / "design.json").read_text())["files"]
before = "rvalid_q <= !rst & (ar_take | (rvalid_q & !axil_rready));"
after = "rvalid_q <= ar_take | (rvalid_q & !axil_rready);"

for name in files:
    text = (root / name).read_text()
    if name.endswith("axil_regs.sv"):
        if text.count(before) != 1:
            sys.exit(f"the read valid update is not in {name}")
        text = text.replace(before, after)
    (out / name).parent.mkdir(parents=True, exist_ok=True)
    (out / name).write_text(text)
print(f"{out}: rvalid_q without reset")

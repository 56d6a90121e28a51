# An RTL copy whose checks are disabled by the core reset alone.
import json
import re
import sys
from pathlib import Path

root, out = Path(sys.argv[1]), Path(sys.argv[2])
files = json.loads((root / "design.json").read_text())["files"]
condition = re.compile(r"disable iff \((?:[^()]|\([^()]*\))*\)")
changed = 0

for name in files:
    text = (root / name).read_text()
    text, count = condition.subn("disable iff (rst !== 1'b0)", text)
    changed += count
    if name.endswith("merge_window.sv") and (count == 0 or "one_entry_per_line" not in text):
        sys.exit(f"the window's line check is not in {name}")
    (out / name).parent.mkdir(parents=True, exist_ok=True)
    (out / name).write_text(text)
print(f"{out}: {changed} checks disabled by the core reset alone")

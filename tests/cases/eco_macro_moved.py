# A copy of the revision's DEF with the first register-file macro moved one site east.
import re
import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

moved = None
lines = []
for line in source.read_text().splitlines(keepends=True):
    if moved is None and re.match(r"^\s*- \S+ fakeregfile_", line):
        place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
        if place:
            x = int(place.group(1)) + 54
            line = line[:place.start()] + f"( {x} {place.group(2)} )" + line[place.end():]
            moved = line.split()[1]
    lines.append(line)
if moved is None:
    sys.exit("no macro found in the DEF")
(out / "final.def").write_text("".join(lines))
print(f"{out / 'final.def'}: {moved} moved by 54 nm")

# A copy of the revision's trace of one run, spoiled in one of three ways that the comparison must catch.
import sys
from pathlib import Path

trace, out, kind = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
lines = trace.read_text().splitlines()
rows = [line.split() for line in lines]
first_moved = next((int(words[0]) for words in rows if len(words) == 9 and words[5] != "0"), None)
if first_moved is None:
    sys.exit(f"{trace} has no moved priority grant")

# An earlier grant given to the next engine
if kind == "grant_moved":
    spoiled = next(words for words in rows if len(words) == 9 and 12 <= int(words[0]) < first_moved and words[1] == "1")
    spoiled[2] = f"{(int(spoiled[2], 16) + 1) % 16:x}"

# The model's priority flags removed
elif kind == "flags_lost":
    for words in rows:
        if len(words) == 9:
            words[4] = words[5] = "0"

# The stimulus changed ahead of any output
elif kind == "stimulus_changed":
    spoiled = next(words for words in rows if len(words) == 9 and int(words[0]) == 20)
    spoiled[7] = f"{int(spoiled[7], 16) ^ 1:08x}"

else:
    sys.exit(f"unknown kind {kind}")

out.mkdir(parents=True, exist_ok=True)
(out / trace.name).write_text("\n".join(" ".join(words) for words in rows) + "\n")
print(f"{out / trace.name}: {kind}")

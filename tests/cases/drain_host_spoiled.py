# A copy of the bench whose host misbehaves once the drain starts, in one of two ways that the drain must catch.
import sys
from pathlib import Path

bench, out, kind = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
text = bench.read_text()

# The host stops answering and returning credits, so the drain stalls
if kind == "host_silent":
    old = "    release_responses();\n    wait_drained(1'b1);\n"
    new = "    response_rate = 0;\n    credit_burst = 0;\n    wait_drained(1'b1);\n"

# The host answers one response every 200 cycles, inside the stall limit, so only the bound can end the drain
elif kind == "host_slow":
    old = "    release_responses();\n    wait_drained(1'b1);\n"
    new = "    release_responses();\n    response_slow = 1'b1;\n    wait_drained(1'b1);\n"
    text = text.replace("  bit     response_hold        = 1'b0;\n",
                        "  bit     response_hold        = 1'b0;\n  bit     response_slow        = 1'b0;\n", 1)
    text = text.replace("    if (!response_busy && host_pending.size() > 0 && chance(response_rate)) begin\n",
                        "    if (!response_busy && host_pending.size() > 0 && chance(response_rate) &&\n"
                        "        (!response_slow || cycle % 200 == 0)) begin\n", 1)

else:
    sys.exit(f"unknown kind {kind}")

if text.count(old) != 1:
    sys.exit(f"{bench}: the drain is not written as expected")
text = text.replace(old, new)
if kind == "host_slow" and "response_slow ||" not in text:
    sys.exit(f"{bench}: the host response is not written as expected")

out.mkdir(parents=True, exist_ok=True)
(out / bench.name).write_text(text)
print(f"{out / bench.name}: {kind}")

#!/usr/bin/env python3
import argparse
from pathlib import Path

GROUPS = [("cache port", ("d2h_", "h2d_")), ("engines", ("eng_",)), ("AXI4-Lite", ("axil_",)),
          ("grant trace", ("trace_",)), ("scan", ("scan_",)), ("resets", ("rst_",))]


def read_table(path):
    ports = {}
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "# mean_arrival":
            arrivals[fields[1]] = float(fields[2])
        elif not line.startswith("#"):
            port, direction, setup, hold, macro = fields
            ports[port] = (direction, setup, hold, macro == "1")
    return ports, arrivals


def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return "other"


# Sign-off's own timing facts give the worst slack at each output port, as a third column.
def signoff_outputs(path):
    worst = {}
    if not path.exists():
        return worst
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
            key = (group_of(fields[5]), "output", fields[2].split()[1])
            worst[key] = min(worst.get(key, float("inf")), float(fields[4]) * 1000)
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("corners", nargs="+")
parser.add_argument("--signoff", type=Path, help="sign-off's timing folder of the functional mode")
arguments = parser.parse_args()

failures = 0
for corner in arguments.corners:
    block, arrivals = read_table(arguments.folder / f"ports_block_{corner}.tsv")
    model, _ = read_table(arguments.folder / f"ports_model_{corner}.tsv")
    signoff = signoff_outputs(arguments.signoff / corner / "sta.tsv") if arguments.signoff else {}
    print(f"corner {corner}: mean clock arrival " +
          ", ".join(f"{clock} {time:.1f} ps" for clock, time in sorted(arrivals.items())))
    for port in sorted(set(block) ^ set(model)):
        print(f"FAIL {corner} {port} is a port of only the {'block' if port in block else 'model'}")
        failures += 1

    rows = {}
    for port in sorted(set(block) & set(model)):
        direction = block[port][0]
        for index, side in ((1, "setup"), (2, "hold")):
            ours, theirs = block[port][index], model[port][index]
            if (ours == "none") != (theirs == "none"):
                print(f"FAIL {corner} {port} {side} is timed in only the "
                      f"{'block' if theirs == 'none' else 'model'}")
                failures += 1
                continue
            if ours == "none":
                continue
            key = (group_of(port), direction, side)
            row = rows.setdefault(key, {"block": [], "model": [], "difference": [], "macro": False})
            row["block"].append(float(ours))
            row["model"].append(float(theirs))
            row["difference"].append(float(theirs) - float(ours))
            row["macro"] |= block[port][3]

    print(f"{'ports':<12} {'dir':<7} {'check':<6} {'count':>5} {'sign-off':>9} {'block':>8} {'model':>8} "
          f"{'difference, least to most':>27}")
    for (group, direction, side), row in sorted(rows.items()):
        note = "  estimate: through a register file" if row["macro"] else ""
        judged = signoff.get((group, direction, side))
        judged = "-" if judged is None else f"{judged:.1f}"
        print(f"{group:<12} {direction:<7} {side:<6} {len(row['block']):>5} {judged:>9} {min(row['block']):>8.1f} "
              f"{min(row['model']):>8.1f} {min(row['difference']):>13.1f} {max(row['difference']):>13.1f}{note}")
    print()
print(f"port check: {failures} failures")
raise SystemExit(1 if failures else 0)

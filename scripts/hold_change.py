#!/usr/bin/env python3
import argparse
import math
import sys

SHARES = [("min", 0.0), ("0.1%", 0.001), ("1%", 0.01), ("10%", 0.1), ("median", 0.5), ("90%", 0.9), ("max", 1.0)]
DROPS = [1, 2, 5, 10]


class SlackFileError(Exception):
    pass


def read_slacks(path):
    header = {}
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SlackFileError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 2 and words[0] in ("mode", "corner", "netlist", "parasitics"):
                header[words[0]] = words[1]
            continue
        words = line.split()
        try:
            name, kind, slack, start = words
            slack = float(slack)
        except ValueError:
            raise SlackFileError(f"{path}:{number}: cannot parse '{line}'")
        if not math.isfinite(slack):
            raise SlackFileError(f"{path}:{number}: no finite slack in '{line}'")
        if name in slacks:
            raise SlackFileError(f"{path}:{number}: {name} is listed twice")
        slacks[name] = (slack, kind, start)
    if not slacks:
        raise SlackFileError(f"{path}: no endpoint")
    for key in ("mode", "corner"):
        if key not in header:
            raise SlackFileError(f"{path}: no '# {key}' line")
    return header, slacks


def pick(values, share):
    return values[int(share * (len(values) - 1) + 0.5)]


def main():
    parser = argparse.ArgumentParser(description="Per-endpoint hold slack change between two layouts")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--worst", type=int, default=20, help="drops to list")
    args = parser.parse_args()

    try:
        base_header, base = read_slacks(args.base)
        revision_header, revision = read_slacks(args.revision)
    except SlackFileError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    for key in ("mode", "corner"):
        if base_header[key] != revision_header[key]:
            print(f"FAIL: {key} {base_header[key]} in {args.base} but {revision_header[key]} in {args.revision}",
                  file=sys.stderr)
            return 1

    # CHANGE
    common = sorted(set(base) & set(revision))
    if not common:
        print("FAIL: the two files share no endpoint", file=sys.stderr)
        return 1
    change = {name: revision[name][0] - base[name][0] for name in common}
    values = sorted(change.values())
    print(f"Hold slack change, revision less base, mode {base_header['mode']}, corner {base_header['corner']}")
    print(f"  base      {base_header.get('netlist', args.base)}")
    print(f"  revision  {revision_header.get('netlist', args.revision)}")
    print(f"endpoints in both: {len(common)}")
    print("change (ps): " + ", ".join(f"{label} {pick(values, share):+.2f}" for label, share in SHARES))
    print("fell by more than: " + ", ".join(f"{drop} ps {sum(value < -drop for value in values)}" for drop in DROPS))
    print("rose by more than: " + ", ".join(f"{drop} ps {sum(value > drop for value in values)}" for drop in DROPS))
    print(f"worst slack of these endpoints: base {min(base[name][0] for name in common):+.2f} ps, "
          f"revision {min(revision[name][0] for name in common):+.2f} ps")

    kinds = sorted({base[name][1] for name in common})
    print("by kind: endpoints, largest fall (ps), fell by more than 1 ps")
    for kind in kinds:
        names = [name for name in common if base[name][1] == kind]
        fall = min(change[name] for name in names)
        print(f"  {kind:8s} {len(names):6d} {fall:+8.2f} {sum(change[name] < -1 for name in names):6d}")

    # WORST DROPS
    print(f"worst {args.worst} drops: change, base slack, revision slack (ps), endpoint, kind, "
          "start in base, start in revision")
    for name in sorted(common, key=lambda name: (change[name], name))[:args.worst]:
        print(f"  {change[name]:+8.2f} {base[name][0]:8.2f} {revision[name][0]:8.2f}  {name}  {base[name][1]}  "
              f"{base[name][2]}  {revision[name][2]}")

    # UNMATCHED
    for label, own, other in (("base", base, revision), ("revision", revision, base)):
        alone = sorted(set(own) - set(other))
        print(f"only in {label}: {len(alone)}")
        for name in alone:
            print(f"  {name}  {own[name][1]}  {own[name][0]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"FAIL: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if size is None:
        sys.exit(f"FAIL: {path} gives no SIZE")
    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f"FAIL: {path} pin {pin} has no shape")
        pins.append((pin, direction.group(1) if direction else None, tuple(shapes)))
    if not pins:
        sys.exit(f"FAIL: {path} has no pins")
    return name, (size.group(1), size.group(2)), origin.groups() if origin else None, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    reference = read_lef(args.reference)
    candidate = read_lef(args.candidate)
    failures = []
    for label, index in (("macro name", 0), ("size", 1), ("origin", 2)):
        if reference[index] != candidate[index]:
            failures.append(f"{label} {reference[index]} against {candidate[index]}")
    names = [pin[0] for pin in reference[3]]
    other_names = [pin[0] for pin in candidate[3]]
    if names != other_names:
        missing = sorted(set(names) - set(other_names))
        extra = sorted(set(other_names) - set(names))
        failures.append(f"pin names or order differ ({len(missing)} missing, {len(extra)} extra)")
    other = {pin[0]: pin for pin in candidate[3]}
    for pin in reference[3]:
        if pin[0] in other and other[pin[0]] != pin:
            failures.append(f"pin {pin[0]} differs in direction or shape")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"lef compare: {len(failures)} differences")
        return 1
    print(f"lef compare: {reference[0]}, size {reference[1][0]} x {reference[1][1]}, "
          f"{len(names)} pins equal in order, direction and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())

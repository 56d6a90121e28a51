#!/usr/bin/env python3
"""Hold the revision's layout to the base where the sign-off's frozen check cannot: the macros keep
their places, orientations and status while other cells may move, and the die, the pins and the
power grid (every special net's wiring) are the same."""
import argparse
import re
import sys

MACRO = re.compile(r"^fakeregfile_")


def read_def(path):
    sections = {"DIEAREA": None, "macros": {}, "PINS": [], "SPECIALNETS": []}
    section = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("DIEAREA"):
                sections["DIEAREA"] = text
                continue
            start = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\b", text)
            if start:
                section = start.group(1)
                continue
            if text.startswith("END ") and section and text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                fields = text.split()
                if len(fields) > 2 and MACRO.match(fields[2]):
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not place:
                        raise SystemExit(f"{path}: macro {fields[1]} has no placement on its line")
                    sections["macros"][fields[1]] = (fields[2],) + place.groups()
            elif section in ("PINS", "SPECIALNETS"):
                sections[section].append(text)
    for key in ("PINS", "SPECIALNETS"):
        if not sections[key]:
            raise SystemExit(f"{path}: no {key} section")
    if sections["DIEAREA"] is None or not sections["macros"]:
        raise SystemExit(f"{path}: no die area or no macros")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("revision", help="the revision's final DEF")
    arguments = parser.parse_args()
    base = read_def(arguments.base)
    revision = read_def(arguments.revision)
    failures = 0

    def report(ok, check, message):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'} {check}: {message}")
        failures += 0 if ok else 1

    moved = sorted(name for name in base["macros"] if revision["macros"].get(name) != base["macros"][name])
    added = sorted(set(revision["macros"]) - set(base["macros"]))
    report(not moved and not added, "macros",
           f"{len(base['macros'])} macros in the base's places" if not moved and not added
           else f"moved or changed: {', '.join(moved[:5])}; added: {', '.join(added[:5])}")
    report(base["DIEAREA"] == revision["DIEAREA"], "outline", base["DIEAREA"])
    report(base["PINS"] == revision["PINS"], "pins", f"{len(base['PINS'])} lines of the PINS section")
    report(base["SPECIALNETS"] == revision["SPECIALNETS"], "power grid",
           f"{len(base['SPECIALNETS'])} lines of the SPECIALNETS section")
    print(f"unchanged check: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


report_path, *paths = sys.argv[1:]
try:
    with open(report_path) as stream:
        report = json.load(stream)
    verdict = report["verdict"]
    inputs = report["inputs"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL {report_path} can't be read as a sign-off report: {error}")
    sys.exit(1)

failures = 0
if verdict != "PASS":
    print(f"FAIL {report_path} gives {verdict}, not PASS")
    failures += 1
for path in paths:
    judged = inputs.get(path)
    try:
        actual = digest(path)
    except OSError as error:
        print(f"FAIL {path}: {error}")
        failures += 1
        continue
    if judged is None:
        print(f"FAIL {path} is not among the files that {report_path} judged")
        failures += 1
    elif judged != actual:
        print(f"FAIL {path} has changed since sign-off (sha256 {actual[:12]}, judged {judged[:12]})")
        failures += 1
    else:
        print(f"pass {path} is the file that sign-off judged (sha256 {actual[:12]})")
print(f"hand-off source check: {failures} failures")
sys.exit(1 if failures else 0)

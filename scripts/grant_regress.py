#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = "1.111"

# The bench compares its outputs with the model from this cycle on. Before it a netlist still shows
# its power-up state.
COMPARE_FROM = 12
FAILURE = re.compile(r"BENCH FAIL|%Error|\berror\b|assertion", re.IGNORECASE)
GRANT_LINE = re.compile(r"^\w+: (\d+) grants, ")


def expand(specification):
    test, _, seeds = specification.partition(":")
    first, _, last = seeds.partition("-")
    if not test or not first.isdigit() or not (last or first).isdigit():
        sys.exit(f"grant regression: cannot read the run list '{specification}' (TEST:FIRST-LAST)")
    return [(test, seed) for seed in range(int(first), int(last or first) + 1)]


def named(pairs, option):
    table = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not name or not path:
            sys.exit(f"grant regression: {option} takes NAME=PATH, not '{pair}'")
        table[name] = Path(path)
    return table


# ONE RUN
# The RTL bench is a built binary. A netlist run goes through the simulator wrapper, with the kit
# cells' power-up state drawn from the run's seed.
def run(job, timeout, threads):
    folder = job["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    stem = f"{job['test']}_{job['seed']}"
    log = folder / f"{stem}.log"
    trace = folder / f"{stem}.trace"
    for stale in (log, trace):
        stale.unlink(missing_ok=True)
    plusargs = [f"+test={job['test']}", f"+seed={job['seed']}", f"+period_ns={PERIOD_NS}", f"+trace_file={trace}"]

    environment = dict(os.environ)
    if job["view"] == "rtl":
        command = [str(job["source"].resolve())] + plusargs
        output = open(log, "w")
    else:
        environment["SIM_THREADS"] = str(threads)
        command = [str(ROOT / "tools/simulate.sh"), "--cells", "--power-up", str(job["seed"]), "langur_d2h_tb",
                   str(job["source"].resolve()), str(log)] + plusargs
        output = subprocess.DEVNULL
    try:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    finally:
        if output is not subprocess.DEVNULL:
            output.close()
    return judge(job, status, log, trace)


# VERDICT
# A run passes when it exits with 0 and its last line is BENCH PASS, with no failure, error or
# assertion anywhere. The simulator's own report lines begin with "- " and are not read.
def judge(job, status, log, trace):
    result = dict(job, status=status, passed=False, grants=0, reason="")
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if FAILURE.search(line)]

    if trace.exists():
        rows = [line.split() for line in trace.read_text().splitlines()[1:]]
        cycles = [words for words in rows if len(words) == 9 and int(words[0]) >= COMPARE_FROM]
        result["grants"] = sum(1 for words in cycles if words[1] == "1")
        ended = bool(rows) and rows[-1][0] == "end"
    else:
        ended = False

    counted = [int(match.group(1)) for match in map(GRANT_LINE.match, lines) if match]
    if status != 0:
        result["reason"] = f"exit {status}"
    elif failures:
        result["reason"] = failures[0]
    elif not lines or lines[-1] != "BENCH PASS":
        result["reason"] = "no BENCH PASS at the end of the log"
    elif not ended:
        result["reason"] = "the trace stops early"
    elif counted != [result["grants"]]:
        result["reason"] = f"the trace holds {result['grants']} grants, the bench counted {counted}"
    else:
        result["passed"] = True
    if failures and status != 0:
        result["reason"] += f": {failures[0]}"
    return result


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    changed = len(changes.stdout.splitlines())
    return head.stdout.strip() + (f" with {changed} changed or new files in the working tree" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Run the bench over many seeds on both revisions and summarise.")
    parser.add_argument("--out", type=Path, required=True, help="folder of the runs and the summary")
    parser.add_argument("--rtl", action="append", default=[], help="NAME=BENCH, a built RTL bench")
    parser.add_argument("--netlist", action="append", default=[], help="NAME=FILE_LIST, a netlist bench's file list")
    parser.add_argument("--runs", nargs="+", default=[], help="RTL runs as TEST:FIRST-LAST")
    parser.add_argument("--netlist-runs", nargs="*", default=[], help="netlist runs as TEST:FIRST-LAST")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--inputs", nargs="*", default=[], type=Path, help="files whose hashes the summary lists")
    arguments = parser.parse_args()

    rtl = named(arguments.rtl, "--rtl")
    netlists = named(arguments.netlist, "--netlist")
    jobs = []
    for view, sources, specifications in (("rtl", rtl, arguments.runs), ("netlist", netlists, arguments.netlist_runs)):
        for name, source in sources.items():
            if not source.exists():
                sys.exit(f"grant regression: {source} is missing")
            if view == "netlist":
                listed = [Path(line) for line in source.read_text().split() if not line.startswith(("+", "-"))]
                missing = [str(path) for path in listed if not path.is_file()]
                if missing:
                    sys.exit(f"grant regression: {source} names missing files: {' '.join(missing)}")
            for specification in specifications:
                for test, seed in expand(specification):
                    jobs.append({"revision": name, "view": view, "source": source, "test": test, "seed": seed,
                                 "folder": arguments.out / f"{view}_{name}"})
    if not jobs:
        sys.exit("grant regression: no runs were given")

    # Every run is one single-threaded process, so the pool size is the thread count.
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(job, arguments.timeout, 1), jobs))

    # SUMMARY
    groups = {}
    for result in results:
        groups.setdefault((result["revision"], result["view"], result["test"]), []).append(result)
    header = ("revision", "view", "test", "seeds", "runs", "passed", "failed", "grants compared")
    table = [header]
    for (revision, view, test), group in groups.items():
        seeds = sorted(result["seed"] for result in group)
        passed = sum(1 for result in group if result["passed"])
        table.append((revision, view, test, f"{seeds[0]}-{seeds[-1]}", str(len(group)), str(passed),
                      str(len(group) - passed), str(sum(result["grants"] for result in group))))
    passed = sum(1 for result in results if result["passed"])
    table.append(("all", "", "", "", str(len(results)), str(passed), str(len(results) - passed),
                  str(sum(result["grants"] for result in results))))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = [f"commit {commit()}"]
    for path in arguments.inputs:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16] if path.is_file() else "missing"
        lines.append(f"sha256 {digest}  {path}")
    lines.append("")
    lines += ["  ".join(text.ljust(width) if column < 4 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))) for row in table]
    lines.append("")
    for result in results:
        if not result["passed"]:
            lines.append(f"FAIL {result['revision']} {result['view']} {result['test']} seed {result['seed']}: "
                         f"{result['reason']} ({result['folder'] / (result['test'] + '_' + str(result['seed']))}.log)")
    lines.append("grant regression: " + ("pass" if passed == len(results) else "FAIL"))

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()

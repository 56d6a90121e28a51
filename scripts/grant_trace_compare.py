#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The bench compares its outputs from this cycle on, and the power-up state of the two designs may
# differ before it.
COMPARE_FROM = 12

# A grant decided in cycle g shows on the trace port in g + 2.
TRACE_DELAY = 2


class TraceError(Exception):
    pass


def read_trace(path, revision):
    if not path.is_file():
        raise TraceError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"revision {revision}":
        raise TraceError(f"{path} does not begin with 'revision {revision}'")

    rows = []
    ended = False
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words and words[0] == "end":
            ended = True
            break
        if len(words) != 9:
            raise TraceError(f"{path}:{number}: cannot read '{line}'")
        cycle, valid, engine, merge, priority, moved, armed, inputs, outputs = words
        if int(cycle) != len(rows):
            raise TraceError(f"{path}:{number}: cycle {cycle} where {len(rows)} was due")
        rows.append({
            "grant": (engine, merge) if valid == "1" else None,
            "valid": valid,
            "priority": int(priority),
            "moved": int(moved),
            "armed": armed,
            "inputs": inputs,
            "outputs": outputs,
        })
    if not ended:
        raise TraceError(f"{path} stops without its end line")
    return rows


def first_difference(base, revision, key, start=0):
    for cycle in range(start, min(len(base), len(revision))):
        if base[cycle][key] != revision[cycle][key]:
            return cycle
    return None


# COMPARISON OF ONE RUN
# Both runs see the same stimulus until the designs' outputs part, so the traces are compared cycle by
# cycle up to and including their first difference. That difference must be the revision's first
# priority grant that age order would have given to another engine. After it the two runs serve
# different engines and draw different responses, so no later cycle can be paired and nothing after
# it is compared with the base.
# With views, both folders hold one revision's runs on two views (RTL and netlist) with the same stimulus,
# and no cycle may differ.
def compare_run(name, base_path, revision_path, held, views):
    result = {"name": name, "problems": []}
    problems = result["problems"]
    try:
        if views:
            header = base_path.read_text().split("\n", 1)[0] if base_path.is_file() else ""
            if header not in ("revision base", "revision snoop_priority"):
                raise TraceError(f"{base_path} does not begin with a revision line")
            base = read_trace(base_path, header.split()[1])
            revision = read_trace(revision_path, header.split()[1])
        else:
            base = read_trace(base_path, "base")
            revision = read_trace(revision_path, "base" if held else "snoop_priority")
    except TraceError as error:
        problems.append(str(error))
        return result

    common = min(len(base), len(revision))
    result["cycles"] = (len(base), len(revision))

    # The revision's own flags against its trace
    priority_cycles = [cycle for cycle, row in enumerate(revision) if row["priority"]]
    moved_cycles = [cycle for cycle, row in enumerate(revision) if row["moved"]]
    for cycle in priority_cycles:
        row = revision[cycle]
        if row["priority"] != 1 or row["moved"] > 1:
            problems.append(f"cycle {cycle}: the model counted {row['priority']} priority grants in one cycle")
        if row["armed"] != "1":
            problems.append(f"cycle {cycle}: priority grant while the model was not armed")
        if cycle + TRACE_DELAY < len(revision):
            shown = revision[cycle + TRACE_DELAY]["grant"]
            if shown is None or shown[1] != "0":
                problems.append(f"cycle {cycle}: priority grant that the trace does not show as an issued grant "
                                f"in cycle {cycle + TRACE_DELAY}")
    if any(row["moved"] and not row["priority"] for row in revision):
        problems.append("the model counted a moved grant that is not a priority grant")
    if not views and any(row["priority"] or row["moved"] for row in base):
        problems.append("the base trace carries priority flags")

    # First differences
    difference = first_difference(base, revision, "grant", COMPARE_FROM)
    output_difference = first_difference(base, revision, "outputs", COMPARE_FROM)
    input_difference = first_difference(base, revision, "inputs", COMPARE_FROM)
    first_moved = moved_cycles[0] if moved_cycles else None
    result.update(difference=difference, output_difference=output_difference, input_difference=input_difference)

    if views:
        flags = [(row["priority"], row["moved"], row["armed"]) for row in base]
        if any(flags[cycle] != (row["priority"], row["moved"], row["armed"])
               for cycle, row in enumerate(revision[:common]) if cycle >= COMPARE_FROM):
            problems.append("the model's priority flags differ between the views")
        for label, cycle in (("grants", difference), ("outputs", output_difference), ("inputs", input_difference)):
            if cycle is not None:
                problems.append(f"the views' {label} differ from cycle {cycle}")
        if len(base) != len(revision):
            problems.append(f"the views end in cycles {len(base) - 1} and {len(revision) - 1}")
        compared_to = common
    elif difference is None:
        if first_moved is not None and first_moved + TRACE_DELAY < common:
            problems.append(f"the revision moved a grant in cycle {first_moved}, but the traces agree")
        if output_difference is not None:
            problems.append(f"the traces agree, but the outputs differ from cycle {output_difference}")
        if len(base) != len(revision):
            problems.append(f"the traces agree, but the runs end in cycles {len(base) - 1} and {len(revision) - 1}")
        compared_to = common
    else:
        granted = difference - TRACE_DELAY
        if first_moved is None or first_moved != granted:
            problems.append(f"the traces first differ in cycle {difference}, which is not the revision's first moved "
                            f"priority grant (decided in {first_moved})")
        if revision[difference]["grant"] is None or revision[difference]["grant"][1] != "0":
            problems.append(f"the revision shows no issued grant in cycle {difference}")
        if base[difference]["grant"] is None:
            problems.append(f"the base shows no grant in cycle {difference}, where the revision gives a priority grant")
        if first_moved is not None and output_difference is not None and output_difference <= first_moved:
            problems.append(f"the outputs differ from cycle {output_difference}, before the rule moved a grant in "
                            f"{first_moved}")
        compared_to = difference + 1

    if not views and input_difference is not None and (output_difference is None or
                                                       input_difference < output_difference):
        problems.append(f"the stimulus differs from cycle {input_difference}, before the designs' outputs do")

    # Counts
    result["compared_cycles"] = compared_to
    result["grants_compared"] = sum(1 for row in revision[COMPARE_FROM:compared_to] if row["grant"] is not None)
    result["priority_grants"] = len(priority_cycles)
    result["moved_grants"] = len(moved_cycles)
    result["priority_compared"] = sum(1 for cycle in priority_cycles if cycle + TRACE_DELAY < compared_to)
    result["differing_cycles"] = sum(1 for cycle in range(COMPARE_FROM, common)
                                     if base[cycle]["grant"] != revision[cycle]["grant"])
    return result


def expand(specifications):
    names = []
    for specification in specifications:
        test, _, seeds = specification.partition(":")
        first, _, last = seeds.partition("-")
        if not test or not first.isdigit() or not (last or first).isdigit():
            sys.exit(f"grant trace compare: cannot read the run list '{specification}' (TEST:FIRST-LAST)")
        names += [f"{test}_{seed}" for seed in range(int(first), int(last or first) + 1)]
    return names


def cell(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description="Compare the grant traces of the base and the revision.")
    parser.add_argument("base", type=Path, help="folder of the base's traces (NAME.trace)")
    parser.add_argument("revision", type=Path, help="folder of the revision's traces")
    parser.add_argument("runs", nargs="+", help="runs as TEST:FIRST-LAST, for example random:1-100")
    parser.add_argument("--out", type=Path, required=True, help="report file")
    parser.add_argument("--held", action="store_true",
                        help="the revision ran on the base bench with its priority held off, so no cycle may differ")
    parser.add_argument("--views", action="store_true",
                        help="the folders hold one revision's runs on the RTL and on the netlist, so no cycle may differ")
    arguments = parser.parse_args()

    results = []
    for name in expand(arguments.runs):
        trace = f"{name}.trace"
        results.append(compare_run(name, arguments.base / trace, arguments.revision / trace, arguments.held,
                                   arguments.views))

    header = ("run", "cycles", "grants compared", "first difference", "outputs part", "inputs part",
              "priority grants", "moved", "priority compared", "differing cycles", "verdict")
    table = [header]
    for result in results:
        if "cycles" not in result:
            table.append((result["name"],) + ("-",) * 9 + ("FAIL",))
            continue
        table.append((
            result["name"],
            "/".join(str(count) for count in result["cycles"]),
            str(result["grants_compared"]),
            cell(result["difference"]),
            cell(result["output_difference"]),
            cell(result["input_difference"]),
            str(result["priority_grants"]),
            str(result["moved_grants"]),
            str(result["priority_compared"]),
            str(result["differing_cycles"]),
            "FAIL" if result["problems"] else "pass",
        ))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(text.rjust(width) if column else text.ljust(width)
                       for column, (text, width) in enumerate(zip(row, widths))) for row in table]

    complete = [result for result in results if "cycles" in result]
    failed = [result for result in results if result["problems"]]
    totals = {
        "runs": len(results),
        "grants compared": sum(result["grants_compared"] for result in complete),
        "runs whose traces differ": sum(1 for result in complete if result["difference"] is not None),
        "priority grants": sum(result["priority_grants"] for result in complete),
        "moved priority grants": sum(result["moved_grants"] for result in complete),
        "priority grants in the compared cycles": sum(result["priority_compared"] for result in complete),
        "failed runs": len(failed),
    }
    lines.append("")
    lines += [f"{label}: {value}" for label, value in totals.items()]
    for result in failed:
        for problem in result["problems"]:
            lines.append(f"FAIL {result['name']}: {problem}")
    lines.append("grant trace compare: " + ("FAIL" if failed else "pass"))

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[len(table):]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

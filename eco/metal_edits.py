#!/usr/bin/env python3
"""Place the merge-off patch, mapped onto the spare masters, on the base's free spare cells, and
write the database edits that wire it in.

Each gate takes the nearest free spare of its master to the mean place of what it connects to. The
new register takes the spare flop nearest a flop on a leaf of the write clock gate's clock, joins
that leaf, and follows that flop in its scan chain.

Writes, into the output folder:
  edits.tcl        the connections, for the metal stage
  spare_cells.txt  the base's list less the spares used
  scan_chains.txt  the base's chains with the new register
  placement.txt    each patch gate on its spare, with the distance
"""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_S?L$")
NET_PREFIX = "merge_off_eco"


def read_places(def_path):
    places = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        raise SystemExit(f"{def_path}: no placed components")
    return places


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base netlist")
    parser.add_argument("base_def", help="routed base DEF, for the places")
    parser.add_argument("patch", help="the patch mapped onto the spare masters")
    parser.add_argument("cuts", help="cuts.tsv of the patch")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--write-gate", default="u_regs.u_write_gate", help="the write clock gate's instance")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    log = []

    base = next(iter(netlists.read_netlist(arguments.base).values()))
    places = read_places(arguments.base_def)
    patch_modules = netlists.read_netlist(arguments.patch)
    if len(patch_modules) != 1:
        raise SystemExit(f"{arguments.patch}: one module expected")
    patch = next(iter(patch_modules.values()))

    # SPARES
    spare_lines = Path(arguments.spares).read_text().splitlines()
    free = defaultdict(list)
    tie_of = {}
    cluster_tie = {}
    for line in spare_lines:
        fields = line.split()
        if fields and fields[0] == "cluster":
            cluster_tie[fields[1]] = fields[5]
        elif fields and fields[0] == "spare":
            free[fields[2]].append(fields[1])
            tie_of[fields[1]] = cluster_tie[fields[3]]
    for master in free:
        for name in free[master]:
            if name not in places:
                raise SystemExit(f"spare {name} is not placed in {arguments.base_def}")

    # BASE CONNECTIONS
    driver = {}
    loads = defaultdict(list)
    by_name = {}
    for inst in base.instances:
        by_name[inst.name] = inst
        for pin, nets in inst.pins.items():
            for net in nets:
                if pin in ("Y", "QN", "Q", "GCLK", "L", "H") or pin in netlists.OUTPUT_PINS.get(inst.cell, []):
                    driver[net] = inst
                else:
                    loads[net].append((inst, pin))

    # NEW REGISTER
    # Leaves of the write clock gate: nets on the way down its tree that reach flop clock pins.
    gate = [inst for inst in base.instances if inst.name.startswith(arguments.write_gate + ".")
            and netlists.CLOCK_GATE.match(inst.cell)]
    if len(gate) != 1:
        raise SystemExit(f"expected one clock gate under {arguments.write_gate}, found {len(gate)}")
    pending = [gate[0].pins["GCLK"][0]]
    leaf_flops = []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if REPEATER.match(inst.cell):
                pending.append(inst.pins["Y"][0])
            elif netlists.FLOP.match(inst.cell) and pin == "CLK":
                leaf_flops.append(inst)
    if not leaf_flops:
        raise SystemExit("the write clock gate reaches no flop")
    chain_lines = Path(arguments.chains).read_text().splitlines()
    position = {}
    chain_flops = defaultdict(dict)
    for line in chain_lines:
        fields = line.split()
        if fields and fields[0] == "flop":
            position[fields[3]] = (int(fields[1]), int(fields[2]))
            chain_flops[int(fields[1])][int(fields[2])] = fields[3]
    best = None
    for flop_name in free.get(next((m for m in free if m.startswith("SDFH")), ""), []):
        fx, fy = places[flop_name]
        for leaf in leaf_flops:
            if leaf.name not in position:
                continue
            chain, index = position[leaf.name]
            if index + 1 not in chain_flops[chain]:
                continue
            lx, ly = places[leaf.name]
            distance = abs(fx - lx) + abs(fy - ly)
            if best is None or distance < best[0]:
                best = (distance, flop_name, leaf)
    if best is None:
        raise SystemExit("no spare flop and leaf flop with a successor in its chain")
    distance, new_flop, neighbour = best
    flop_master = by_name[new_flop].cell
    free[flop_master].remove(new_flop)
    chain, index = position[neighbour.name]
    successor = by_name[chain_flops[chain][index + 1]]
    leaf_net = neighbour.pins["CLK"][0]
    log.append(f"register: {new_flop} on leaf {leaf_net}, {distance:.1f} um from {neighbour.name}, "
               f"after it in chain {chain}")

    # PATCH NETS
    # Ports of the patch are base nets, the new register's pins, or new nets to the cut pins.
    cuts = {}
    for line in Path(arguments.cuts).read_text().splitlines():
        name, kind, target = line.split("\t")
        cuts[name] = (kind, target)
    qn_net = f"{NET_PREFIX}_qn"
    d_net = f"{NET_PREFIX}_d"
    net_of = {}
    anchor = defaultdict(list)
    for name, (kind, target) in cuts.items():
        if kind == "input":
            net_of[name] = target
            source = driver.get(target)
            if source is not None and source.name in places:
                anchor[name].append(places[source.name])
        elif kind == "register QN":
            net_of[name] = qn_net
            anchor[name].append(places[new_flop])
        elif kind == "register D":
            net_of[name] = d_net
            anchor[name].append(places[new_flop])
        elif kind == "output":
            net_of[name] = f"{NET_PREFIX}_{name}"
            for pin in target.split():
                anchor[name].append(places[pin.rsplit("/", 1)[0]])
        else:
            raise SystemExit(f"unknown cut kind {kind}")
    for left, right in patch.assigns:
        raise SystemExit(f"the mapped patch has an assign ({left} = {right}); map it to a buffer")

    gates = patch.instances
    for inst in gates:
        if inst.cell not in free:
            raise SystemExit(f"the patch uses {inst.cell}, which no spare offers")
    internal = 0
    for inst in gates:
        for pin, nets in inst.pins.items():
            net = nets[0]
            if net not in net_of:
                net_of[net] = f"{NET_PREFIX}_{internal}"
                internal += 1

    # PLACES
    # Gates that only touch other patch gates take the mean of those, found over a few passes.
    spot = {}
    for _ in range(4):
        for inst in gates:
            points = []
            for pin, nets in inst.pins.items():
                points += anchor.get(nets[0], [])
                for other in gates:
                    if other is not inst and other.name in spot and nets[0] in [n[0] for n in other.pins.values()]:
                        points.append(spot[other.name])
            if points:
                spot[inst.name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    used = {}
    for inst in sorted(gates, key=lambda g: g.name):
        if inst.name not in spot:
            raise SystemExit(f"patch gate {inst.name} connects to nothing placed")
        x, y = spot[inst.name]
        choice = min(free[inst.cell], key=lambda s: abs(places[s][0] - x) + abs(places[s][1] - y), default=None)
        if choice is None:
            raise SystemExit(f"no free spare {inst.cell} is left")
        free[inst.cell].remove(choice)
        used[inst.name] = choice
        sx, sy = places[choice]
        log.append(f"gate: {inst.name} {inst.cell} on {choice}, {abs(sx - x) + abs(sy - y):.1f} um from its mean place")

    # EDITS
    lines = ["# Generated by eco/metal_edits.py; do not edit."]
    new_nets = sorted({net for name, net in net_of.items() if net.startswith(NET_PREFIX)})
    for net in new_nets:
        lines.append(f"eco_net {tcl_name(net)}")
    for inst in gates:
        spare = used[inst.name]
        for pin, nets in inst.pins.items():
            lines.append(f"eco_connect {tcl_name(spare)} {pin} {tcl_name(net_of[nets[0]])}")
    lines.append(f"eco_connect {tcl_name(new_flop)} CLK {tcl_name(leaf_net)}")
    lines.append(f"eco_connect {tcl_name(new_flop)} D {tcl_name(d_net)}")
    lines.append(f"eco_connect {tcl_name(new_flop)} QN {tcl_name(qn_net)}")
    lines.append(f"eco_connect {tcl_name(new_flop)} SE {tcl_name(neighbour.pins['SE'][0])}")
    lines.append(f"eco_connect {tcl_name(new_flop)} SI {tcl_name(neighbour.pins['QN'][0])}")
    lines.append(f"eco_connect {tcl_name(successor.name)} SI {tcl_name(qn_net)}")
    for name, (kind, target) in cuts.items():
        if kind == "output":
            for pin in target.split():
                inst, pin_name = pin.rsplit("/", 1)
                lines.append(f"eco_connect {tcl_name(inst)} {pin_name} {tcl_name(net_of[name])}")
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")

    # LISTS
    taken = set(used.values()) | {new_flop}
    kept = [line for line in spare_lines if not (line.startswith("spare ") and line.split()[1] in taken)]
    kept[0] = "# Generated by eco/metal_edits.py from the base's list; do not edit."
    (out / "spare_cells.txt").write_text("\n".join(kept) + "\n")
    chain_out = ["# Generated by eco/metal_edits.py from the base's chains; do not edit."]
    for line in chain_lines:
        fields = line.split()
        if not fields or fields[0] == "#" or line.startswith("#"):
            if line.startswith("#") and "Generated" not in line:
                chain_out.append(line)
            continue
        if fields[0] == "chain" and int(fields[1]) == chain:
            length = int(fields[3]) + 1
            chain_out.append(f"chain {fields[1]} {fields[2]} {length} {length % 2}")
        elif fields[0] == "chain":
            chain_out.append(line)
        elif fields[0] == "flop":
            c, p = int(fields[1]), int(fields[2])
            if c == chain and p > index:
                chain_out.append(f"flop {c} {p + 1} {fields[3]}")
            else:
                chain_out.append(line)
            if c == chain and p == index:
                chain_out.append(f"flop {c} {p + 1} {new_flop}")
    (out / "scan_chains.txt").write_text("\n".join(chain_out) + "\n")
    log.append(f"spares: {len(taken)} used, {len(gates)} gates and one flop")
    (out / "placement.txt").write_text("\n".join(log) + "\n")
    print("\n".join(log))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Carry the kept snoop-priority module of the revision's netlist into the routed base.

Every net of both netlists is simulated on the same random patterns, with flops, ports and
macro outputs as the free variables. Each input of the kept module is then matched with a base
net of the same function, in either polarity. An input that has no such net gets the revision's
gates that drive it, until their inputs match. The module's request output takes the place of the
base nets that carry the request after the starvation level.

Writes, into the output folder:
  wrapper.sv   the module and the carried gates, with one port for each base net that they read
  cuts.tsv     each wrapper port with its base net
  rewire.tsv   each base net whose loads move to a request output, with that output
  carry.txt    what was matched, carried and moved
"""
import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

PATTERNS = 8192
SEED = 17
CHECK_SEEDS = (29, 31)
CARRY_LIMIT = 60
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_S?L$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_S?L$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base netlist")
    parser.add_argument("revision", help="revision netlist with the module kept")
    parser.add_argument("--module", default="snoop_priority")
    parser.add_argument("--instance", default="u_arbiter.u_snoop_priority")
    parser.add_argument("--lower", default="req_lower", help="module input that carries the base request")
    parser.add_argument("--output", default="req", help="module output that replaces it")
    parser.add_argument("--rtl-ports", required=True, help="the module's RTL ports as NAME:WIDTH:DIRECTION,...")
    parser.add_argument("--out", required=True)
    parser.add_argument("--synthesize", help="command that synthesizes a trial wrapper, with {out}, {sdc} and {wrapper}")
    parser.add_argument("--period", type=int, default=1111, help="core clock period in ps")
    parser.add_argument("--measure", help="command that writes the base arrival of each net in {nets} to {out}")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    log = []

    functions = netlists.read_functions(netlists.library_files())
    base = netlists.read_netlist(arguments.base)
    if len(base) != 1:
        raise SystemExit("the base netlist must be flat")
    base = next(iter(base.values()))
    revision = netlists.read_netlist(arguments.revision)
    kept = revision.get(arguments.module)
    top = [module for name, module in revision.items() if name != arguments.module]
    if kept is None or len(top) != 1:
        raise SystemExit(f"the revision netlist must hold {arguments.module} and one top")
    top = top[0]
    instance = [inst for inst in top.instances if inst.cell == arguments.module]
    if len(instance) != 1 or instance[0].name != arguments.instance:
        raise SystemExit(f"the revision top must hold {arguments.module} once, as {arguments.instance}")
    instance = instance[0]

    # SIMULATION
    # One run of each netlist finds the candidates, and runs on other seeds must agree on every
    # cut, since a net that differs only on rare patterns can look equal on one set.
    constants = {"scan_en": 0}
    output_ports = sorted({re.sub(r"\[\d+\]$", "", name) for name in kept.outputs})

    def simulate(seed):
        base_run = netlists.Simulation(functions, PATTERNS, seed, constants)
        base_run.run(base.instances, base.inputs, base.assigns)
        revision_run = netlists.Simulation(functions, PATTERNS, seed, constants)
        revision_run.output_pins[arguments.module] = output_ports
        revision_run.run(top.instances, top.inputs, top.assigns)
        return base_run, revision_run

    base_run, revision_run = simulate(SEED)
    checks = [simulate(seed) for seed in CHECK_SEEDS]
    mask = base_run.mask

    def agrees(net, base_net, polarity):
        for check_base, check_revision in checks:
            value = check_revision.value[net]
            if polarity:
                value = ~value & check_base.mask
            if check_base.value.get(base_net) != value:
                return False
        return True

    # BASE NETS BY FUNCTION
    drivers = {}
    loads = {}
    for inst in base.instances:
        inputs, outputs = functions.get(inst.cell, ([], {}))
        for pin, nets in inst.pins.items():
            for net in nets:
                if pin in outputs or pin in ("Q", "QN") or pin in netlists.OUTPUT_PINS.get(inst.cell, []):
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
    for port in base.inputs:
        drivers.setdefault(port, (None, port))
    by_value = {}
    for net, value in base_run.value.items():
        if net in drivers:
            by_value.setdefault(value, []).append(net)

    def rank(net):
        inst, pin = drivers[net]
        if inst is None:
            return (1, net)
        if netlists.FLOP.match(inst.cell):
            return (0, net)
        if BUFFER.match(inst.cell) or INVERTER.match(inst.cell):
            return (2, net)
        return (3, net)

    def base_match(value):
        same = sorted(by_value.get(value, []), key=rank)
        inverted = sorted(by_value.get(~value & mask, []), key=rank)
        return same, inverted

    # REVISION DRIVERS
    revision_drivers = {}
    for inst in top.instances:
        inputs, outputs = functions.get(inst.cell, ([], {}))
        for pin, nets in inst.pins.items():
            if pin in outputs:
                revision_drivers[nets[0]] = inst

    # CUTS
    cuts = {}
    options = {}
    rejected = []
    carried = []
    carried_names = set()

    def resolve(net, depth=0):
        if net in ("1'b0", "1'b1") or net in cuts:
            return
        value = revision_run.value.get(net)
        if value is None:
            raise SystemExit(f"revision net {net} has no value")
        if value == 0 or value == mask:
            raise SystemExit(f"revision net {net} is constant on every pattern; the patterns are too weak")
        same, inverted = base_match(value)
        found = {}
        for candidates, polarity in ((same, 0), (inverted, 1)):
            for candidate in candidates:
                if agrees(net, candidate, polarity):
                    found[polarity] = candidate
                    break
                rejected.append(f"{net}: {candidate} agrees on seed {SEED} only")
        if found:
            options[net] = found
            polarity = 0 if 0 in found else 1
            cuts[net] = (found[polarity], polarity)
            return
        driver = revision_drivers.get(net)
        if driver is None:
            raise SystemExit(f"revision net {net} has no base match and no gate to carry")
        if driver.name not in carried_names:
            carried.append(driver)
            carried_names.add(driver.name)
            if len(carried) > CARRY_LIMIT:
                raise SystemExit(f"more than {CARRY_LIMIT} gates to carry; the cut is wrong")
        inputs, outputs = functions[driver.cell]
        cuts[net] = None
        for pin in inputs:
            resolve(driver.pins[pin][0], depth + 1)
        del cuts[net]

    module_inputs = {}
    for pin, nets in instance.pins.items():
        if pin == "clk" or pin in output_ports:
            continue
        module_inputs[pin] = nets
    for pin, nets in module_inputs.items():
        for net in nets:
            resolve(net)

    # REQUEST NETS OF THE BASE
    # The base nets that carry each request bit, in either polarity. A net driven by a buffer or an
    # inverter of another such net follows it, so only the others, the roots, have their loads moved.
    lower_nets = instance.pins[arguments.lower]
    output_nets = instance.pins[arguments.output]
    width = len(lower_nets)
    rewire = []
    for position, net in enumerate(lower_nets):
        bit = width - 1 - position
        value = revision_run.value[net]
        same, inverted = base_match(value)
        members = {name: 0 for name in same if agrees(net, name, 0)}
        members.update({name: 1 for name in inverted if agrees(net, name, 1)})
        roots = []
        for name, polarity in members.items():
            inst, pin = drivers[name]
            if inst is not None and (BUFFER.match(inst.cell) or INVERTER.match(inst.cell)):
                source = inst.pins.get("A", [None])[0]
                if source in members:
                    continue
            roots.append((name, polarity))
        if not roots:
            raise SystemExit(f"no base net carries {arguments.lower}[{bit}]")
        cut = cuts.get(net)
        if cut is None or cut[0] not in [name for name, _ in roots]:
            rooted = sorted(roots, key=lambda item: (item[1], rank(item[0])))[0]
            cuts[net] = rooted
        for name, polarity in roots:
            rewire.append((name, polarity, bit, len(loads.get(name, []))))
        log.append(f"{arguments.lower}[{bit}]: {len(members)} base nets, roots "
                   + ", ".join(f"{name}{'(inverted)' if polarity else ''}" for name, polarity in roots))
    inverted_outputs = sorted({bit for _, polarity, bit, _ in rewire if polarity})

    # WRAPPER
    def write(cuts, folder):
        folder.mkdir(parents=True, exist_ok=True)
        port_of = {}
        for net, (base_net, polarity) in sorted(cuts.items(), key=lambda item: item[1][0]):
            port_of.setdefault(base_net, f"cut_{len(port_of)}")

        def wire(net):
            if net in ("1'b0", "1'b1"):
                return net
            return "carried_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

        def source(net):
            if net in ("1'b0", "1'b1"):
                return net
            if net in cuts:
                base_net, polarity = cuts[net]
                return ("~" if polarity else "") + port_of[base_net]
            return wire(net)

        lines = ["module snoop_priority_carry ("]
        ports = ["  input  logic clk"]
        for base_net, port in port_of.items():
            ports.append(f"  input  logic {port}")
        ports.append(f"  output logic [{width - 1}:0] {arguments.output}_out")
        lines.append(",\n".join(ports))
        lines.append(");")
        lines.append("")
        declared = set()
        for inst in carried:
            inputs, outputs = functions[inst.cell]
            for pin in outputs:
                net = inst.pins[pin][0]
                if wire(net) not in declared:
                    lines.append(f"  logic {wire(net)};")
                    declared.add(wire(net))
        lines.append("")
        lines.append(f"  logic [{width - 1}:0] {arguments.output};")
        lines.append("")
        lines.append("  // CARRIED GATES")
        # Written as logic, so that synthesis can fold the inverted base nets into them
        for inst in carried:
            inputs, outputs = functions[inst.cell]
            for pin, expression in outputs.items():
                if pin not in inst.pins:
                    continue
                for input_pin in inputs:
                    expression = re.sub(rf"\b{input_pin}\b", f"({source(inst.pins[input_pin][0])})", expression)
                expression = expression.replace("ONES", "1'b1")
                lines.append(f"  assign {wire(inst.pins[pin][0])} = {expression};  // {inst.cell} {inst.name}")
        lines.append("")
        lines.append("  // KEPT MODULE")
        lines.append(f"  {arguments.module} u_snoop_priority (")
        connections = ["    .clk (clk)"]
        for spec in arguments.rtl_ports.split(","):
            name, bits, direction = spec.split(":")
            bits = int(bits)
            if name == "clk":
                continue
            if direction == "output":
                connections.append(f"    .{name} ({arguments.output})")
                continue
            kept_nets = instance.pins.get(name)
            kept_width = len(kept_nets) if kept_nets else 0
            values = []
            for bit in reversed(range(bits)):
                port_bit = f"{name}[{bit}]" if bits > 1 else name
                if kept_nets is not None and kept_width == bits:
                    values.append(source(kept_nets[kept_width - 1 - bit]))
                elif port_bit in instance.pins:
                    values.append(source(instance.pins[port_bit][0]))
                else:
                    # the revision's synthesis dropped this input, so nothing depends on it
                    values.append("1'b0")
            connections.append(f"    .{name} ({{{', '.join(values)}}})" if bits > 1 else f"    .{name} ({values[0]})")
        lines.append(",\n".join(connections))
        lines.append("  );")
        # Each bit leaves in the polarity of the base net whose loads it takes
        polarity_mask = sum(1 << bit for bit in inverted_outputs)
        lines.append("")
        lines.append(f"  assign {arguments.output}_out = {arguments.output} ^ {width}'h{polarity_mask:0{(width + 3) // 4}x};")
        lines.append("")
        lines.append("endmodule")
        (folder / "wrapper.sv").write_text("// Generated by eco/carry.py; do not edit.\n" + "\n".join(lines) + "\n")

        # CONSTRAINTS
        # Arrivals in the routed base at the slow corner, counted from the clock at the registers: the
        # base request and the starvation flag come about 520 ps into the cycle and leave about 150 ps
        # of slack, and every other input comes from a register. The output may take 60 ps after the
        # late inputs at any period, so that the override stage keeps most of its reserve.
        late = {cuts[net][0] for net in lower_nets if net in cuts}
        late |= {cuts[net][0] for net in instance.pins.get("starve_any", []) if net in cuts}
        # With measured arrivals each input takes its own, and the output is due 60 ps after the
        # latest of the late ones.
        with open(folder / "wrapper.sdc", "w") as stream:
            stream.write(f"create_clock -name clk -period {arguments.period} [get_ports clk]\n")
            if arrivals:
                for base_net, port in sorted(port_of.items(), key=lambda item: item[1]):
                    stream.write(f"set_input_delay {arrivals[base_net]:.0f} -clock clk [get_ports {port}]\n")
                due = max(arrivals[base_net] for base_net in late) + 60
                stream.write(f"set_output_delay {arguments.period - due:.0f} -clock clk [all_outputs]\n")
            else:
                stream.write("set_input_delay 120 -clock clk [delete_from_list [all_inputs] [get_ports clk]]\n")
                for base_net in sorted(late):
                    stream.write(f"set_input_delay 520 -clock clk [get_ports {port_of[base_net]}]\n")
                stream.write(f"set_output_delay {arguments.period - 580} -clock clk [all_outputs]\n")

        with open(folder / "cuts.tsv", "w") as stream:
            for base_net, port in port_of.items():
                stream.write(f"{port}\t{base_net}\n")
        with open(folder / "rewire.tsv", "w") as stream:
            for name, polarity, bit, count in rewire:
                output = f"{arguments.output}_out[{bit}]"
                stream.write(f"{name}\t{output}\t{count}\n")

        return port_of

    # POLARITY
    # Where a base net exists in both polarities, the wrapper can read either. Each module input
    # starts with the net of its own polarity, and each port in turn is tried with the other,
    # kept where synthesis then needs fewer cells.
    group_of = {}
    for pin, nets in module_inputs.items():
        for net in nets:
            group_of.setdefault(net, pin)
    groups = sorted({group_of[net] for net in options
                     if len(options[net]) == 2 and net in group_of and group_of[net] != arguments.lower})

    def choose(inverted_groups):
        chosen = dict(cuts)
        for net, found in options.items():
            if net in lower_nets:
                continue
            polarity = 1 if group_of.get(net) in inverted_groups else 0
            if polarity not in found:
                polarity = 1 - polarity
            chosen[net] = (found[polarity], polarity)
        return chosen

    def cells(folder):
        usage = (folder / "synth" / "cell_usage.txt").read_text()
        found = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells$", usage, re.M)
        if not found:
            raise SystemExit(f"no cell count in {folder}/synth/cell_usage.txt")
        return int(found.group(1))

    # ARRIVALS
    # Every base net that a trial may read is timed in the routed base, both polarities included.
    arrivals = {}
    if arguments.measure:
        nets = sorted({base_net for found in options.values() for base_net in found.values()}
                      | {cut[0] for cut in cuts.values() if cut})
        (out / "arrival_nets.txt").write_text("\n".join(nets) + "\n")
        command = arguments.measure.format(nets=out / "arrival_nets.txt", out=out / "arrivals.tsv")
        with open(out / "arrivals.log", "w") as stream:
            if subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode:
                raise SystemExit(f"the arrival measurement failed, see {out}/arrivals.log")
        for line in (out / "arrivals.tsv").read_text().splitlines():
            net, value = line.split("\t")
            arrivals[net] = float(value)
        missing = [net for net in nets if net not in arrivals]
        if missing:
            raise SystemExit(f"no arrival for {len(missing)} nets, such as {missing[0]}")
        log.append(f"arrivals: {len(arrivals)} base nets timed, latest {max(arrivals.values()):.1f} ps")

    inverted_groups = set()
    trials = []
    if arguments.synthesize:
        def trial(groups_now, name):
            folder = out / "trials" / name
            write(choose(groups_now), folder)
            command = arguments.synthesize.format(out=folder / "synth", sdc=folder / "wrapper.sdc", wrapper=folder / "wrapper.sv")
            with open(folder / "synth.log", "w") as stream:
                if subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT).returncode:
                    raise SystemExit(f"synthesis of trial {name} failed, see {folder}/synth.log")
            return cells(folder)
        best = trial(inverted_groups, "start")
        trials.append(f"start: {best} cells")
        for group in groups:
            count = trial(inverted_groups | {group}, group)
            trials.append(f"{group} inverted: {count} cells")
            if count < best:
                best = count
                inverted_groups.add(group)
        trials.append(f"chosen: {', '.join(sorted(inverted_groups)) or 'none'} inverted, {best} cells")
    cuts = choose(inverted_groups)
    port_of = write(cuts, out)

    summary = [
        f"patterns {PATTERNS}, seed {SEED}, cuts checked on seeds {', '.join(map(str, CHECK_SEEDS))}",
        f"candidates rejected on the check seeds: {len(rejected)}",
        f"module inputs matched: {sum(1 for v in cuts.values() if v)} nets to {len(port_of)} base nets, "
        f"{sum(1 for v in cuts.values() if v and v[1])} of them inverted",
        f"gates carried from the revision: {len(carried)} ({dict(Counter(inst.cell for inst in carried))})",
        f"request nets moved: {len(rewire)} roots, {sum(c for *_, c in rewire)} loads, "
        f"{len(inverted_outputs)} bits also needed inverted",
    ] + trials + log + rejected
    (out / "carry.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    main()

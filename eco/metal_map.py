#!/usr/bin/env python3
"""Find where the merge-off revision's netlist differs from the routed base, and the smallest
patch that makes the base compute the revision's functions.

Both netlists are simulated on the same random patterns, registers, ports and macro outputs being
the free variables. The new register's output is tainted, and so is every revision net that depends
on it. A tainted net whose function, with the new register at 0, equals a base net's can take the
place of that net at some of its load pins: a pin is taken when moving it changes some endpoint that
differs and spoils none that agrees. The revision's gates between the new register and the taken
nets, and back from their other inputs to nets that the base has, form the patch.

Writes, into the output folder:
  patch.v      the patch as one module of expressions, for synthesis onto the spare masters
  cuts.tsv     each patch port with its base net, or with the base pins that it drives
  map.txt      what was compared, taken and carried
"""
import argparse
import heapq
import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlists  # noqa: E402

WIDTH = 8192
SEED = 23
CHECK_SEEDS = (41, 43)
CARRY_LIMIT = 80
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_S?L$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_S?L$")


def state_name(name):
    return re.sub(r"\$_.*$", "", name)


# NETLIST GRAPH
class Design:
    def __init__(self, path, functions, skip=()):
        modules = netlists.read_netlist(path)
        if len(modules) != 1:
            raise SystemExit(f"{path}: the netlist must be flat")
        self.module = next(iter(modules.values()))
        self.functions = functions
        self.flops = {}
        self.gates = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.macros = []
        self.clock_gates = []
        for inst in self.module.instances:
            if inst.name in skip:
                continue
            if netlists.FLOP.match(inst.cell):
                self.flops[state_name(inst.name)] = inst
                for pin in ("Q", "QN"):
                    if pin in inst.pins:
                        self.driver[inst.pins[pin][0]] = (inst, pin)
                if "D" in inst.pins:
                    self.loads[inst.pins["D"][0]].append((inst, "D", 0))
                continue
            if netlists.CLOCK_GATE.match(inst.cell):
                self.clock_gates.append(inst)
                for pin in ("ENA", "SE"):
                    if pin in inst.pins:
                        self.loads[inst.pins[pin][0]].append((inst, pin, 0))
                continue
            inputs, outputs = functions.get(inst.cell, ([], {}))
            if not outputs:
                self.macros.append(inst)
                for pin in netlists.OUTPUT_PINS.get(inst.cell, []):
                    for net in inst.pins.get(pin, []):
                        self.driver[net] = (inst, pin)
                for pin, nets in inst.pins.items():
                    if pin not in netlists.OUTPUT_PINS.get(inst.cell, []):
                        for index, net in enumerate(nets):
                            self.loads[net].append((inst, pin, index))
                continue
            self.gates.append(inst)
            for pin in outputs:
                if pin in inst.pins:
                    self.driver[inst.pins[pin][0]] = (inst, pin)
            for pin in inputs:
                if pin in inst.pins:
                    self.loads[inst.pins[pin][0]].append((inst, pin, 0))
        self.order = self.topological()
        self.users = defaultdict(list)
        for item in self.order:
            for net in self.inputs_of(item):
                self.users[net].append(item)

    def inputs_of(self, item):
        if isinstance(item, tuple):
            return [item[2]]
        inputs = self.functions[item.cell][0]
        return [item.pins[p][0] for p in inputs if p in item.pins]

    def outputs_of(self, item):
        if isinstance(item, tuple):
            return [item[1]]
        outputs = self.functions[item.cell][1]
        return [item.pins[p][0] for p in outputs if p in item.pins]

    def endpoint_of(self, inst, pin, index):
        if netlists.FLOP.match(inst.cell):
            return ("register", state_name(inst.name)) if pin == "D" else None
        if netlists.CLOCK_GATE.match(inst.cell):
            return ("clock gate", inst.name, pin)
        if inst in self.macros:
            return ("macro", inst.name, pin, index)
        return None

    def topological(self):
        items = self.gates + [("assign", left, right) for left, right in self.module.assigns]
        produced = {}
        needs = {}
        for item in items:
            if isinstance(item, tuple):
                outs, ins = [item[1]], [item[2]]
            else:
                inputs, outputs = self.functions[item.cell]
                outs = [item.pins[p][0] for p in outputs if p in item.pins]
                ins = [item.pins[p][0] for p in inputs if p in item.pins]
            for net in outs:
                produced[net] = item
            needs[id(item)] = (item, ins)
        waiting = {}
        users = defaultdict(list)
        ready = deque()
        for key, (item, ins) in needs.items():
            pending = {net for net in ins if net in produced}
            waiting[key] = len(pending)
            for net in pending:
                users[net].append(key)
            if not pending:
                ready.append(item)
        order = []
        while ready:
            item = ready.popleft()
            order.append(item)
            outs = [item[1]] if isinstance(item, tuple) else [
                item.pins[p][0] for p in self.functions[item.cell][1] if p in item.pins]
            for net in outs:
                for key in users.pop(net, []):
                    waiting[key] -= 1
                    if waiting[key] == 0:
                        ready.append(needs[key][0])
        if len(order) != len(items):
            raise SystemExit(f"{len(items) - len(order)} gates are in combinational loops")
        self.index = {id(item): position for position, item in enumerate(order)}
        return order

    # Scan outputs show the chains, which only the base has.
    def endpoints(self):
        points = {}
        for name, inst in self.flops.items():
            if "D" in inst.pins:
                points[("register", name)] = inst.pins["D"][0]
        for inst in self.clock_gates:
            for pin in ("ENA", "SE"):
                if pin in inst.pins:
                    points[("clock gate", inst.name, pin)] = inst.pins[pin][0]
        for inst in self.macros:
            for pin, nets in inst.pins.items():
                if pin not in netlists.OUTPUT_PINS.get(inst.cell, []):
                    for index, net in enumerate(nets):
                        points[("macro", inst.name, pin, index)] = net
        for port in self.module.outputs:
            if not port.startswith("scan_out"):
                points[("port", port)] = port
        return points


# SIMULATION
class Patterns(netlists.Simulation):
    """The shared patterns, with a last fifth in which every bus holds a small number, so that
    register offsets and other short codes are decoded too."""

    def __init__(self, functions, width, seed):
        super().__init__(functions, width, seed)
        self.small = {}

    def variable(self, key):
        value = super().variable(key)
        bit = re.search(r"\[(\d+)\]$", re.sub(r"\$_.*$", "", key))
        if not bit:
            return value
        base, index = re.sub(r"\$_.*$", "", key)[:bit.start()], int(bit.group(1))
        start = self.width - self.width // 5
        if base not in self.small:
            generator = random.Random(f"{self.seed}:small:{base}")
            self.small[base] = [generator.randrange(64) for _ in range(start, self.width)]
        ones = 0
        for offset, number in enumerate(self.small[base]):
            if (number >> index) & 1:
                ones |= 1 << (start + offset)
        keep = (1 << start) - 1
        return (value & keep) | ones


class Values:
    def __init__(self, design, seed, forced=None):
        self.design = design
        self.source = Patterns(design.functions, WIDTH, seed)
        self.mask = self.source.mask
        self.forced = forced or {}
        self.compiled = {}
        self.value = self.run()

    def state(self, name):
        if name in self.forced:
            return self.forced[name] * self.mask
        return self.source.variable("state:" + name)

    def run(self, overrides=None):
        value = {"1'b0": 0, "1'b1": self.mask}
        for port in self.design.module.inputs:
            value[port] = self.source.variable("port:" + port)
        for name, inst in self.design.flops.items():
            state = self.state(name)
            if "QN" in inst.pins:
                value[inst.pins["QN"][0]] = ~state & self.mask
            if "Q" in inst.pins:
                value[inst.pins["Q"][0]] = state
        for inst in self.design.macros:
            for pin in netlists.OUTPUT_PINS.get(inst.cell, []):
                for index, net in enumerate(inst.pins.get(pin, [])):
                    value[net] = self.source.variable(f"macro:{inst.name}/{pin}[{index}]")
        for item in self.design.order:
            self.evaluate(item, value, overrides)
        return value

    def evaluate(self, item, value, overrides=None):
        if isinstance(item, tuple):
            value[item[1]] = value.get(item[2], 0)
            return [item[1]]
        inputs, outputs = self.design.functions[item.cell]
        scope = {"ONES": self.mask}
        for pin in inputs:
            if pin in item.pins:
                scope[pin] = value.get(item.pins[pin][0], 0)
                if overrides and (item.name, pin) in overrides:
                    scope[pin] = overrides[(item.name, pin)]
        produced = []
        for pin, expression in outputs.items():
            if pin in item.pins:
                key = (item.cell, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(expression, item.cell, "eval")
                value[item.pins[pin][0]] = eval(self.compiled[key], {}, scope) & self.mask
                produced.append(item.pins[pin][0])
        return produced

    def changed(self, pins, overrides):
        """Nets whose values change when the given gate pins see the values in overrides."""
        design = self.design
        delta = {}
        view = _Layered(self.value, delta)
        heap = []
        queued = set()
        for inst in pins:
            if id(inst) in design.index and id(inst) not in queued:
                queued.add(id(inst))
                heapq.heappush(heap, (design.index[id(inst)], id(inst), inst))
        while heap:
            _, key, item = heapq.heappop(heap)
            queued.discard(key)
            outs = design.outputs_of(item)
            before = [view[net] for net in outs]
            self.evaluate(item, view, overrides)
            for net, old in zip(outs, before):
                if view[net] != old:
                    for user in design.users.get(net, []):
                        if id(user) not in queued:
                            queued.add(id(user))
                            heapq.heappush(heap, (design.index[id(user)], id(user), user))
        return delta


class _Layered(dict):
    """A value map that reads through to the base values and records writes as changes."""

    def __init__(self, base, delta):
        super().__init__()
        self.base = base
        self.delta = delta

    def __getitem__(self, net):
        if net in self.delta:
            return self.delta[net]
        return self.base.get(net, 0)

    def get(self, net, default=0):
        if net in self.delta:
            return self.delta[net]
        return self.base.get(net, default)

    def __setitem__(self, net, value):
        if self.base.get(net, 0) == value:
            self.delta.pop(net, None)
        else:
            self.delta[net] = value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed base netlist")
    parser.add_argument("revision", help="the revision's synthesized netlist")
    parser.add_argument("--register", default="u_regs.merge_off", help="the new register")
    parser.add_argument("--spares", required=True, help="the base's list of spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    log = []

    functions = netlists.read_functions(netlists.library_files())
    spares = set()
    tie_nets = set()
    for line in Path(arguments.spares).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "spare":
            spares.add(fields[1])
        elif fields and fields[0] == "cluster":
            spares.add(fields[4])
            tie_nets.add(fields[5])
    base = Design(arguments.base, functions, skip=spares)
    revision = Design(arguments.revision, functions)
    register = arguments.register
    if register not in revision.flops:
        raise SystemExit(f"the revision has no register {register}")
    if register in base.flops:
        raise SystemExit(f"the base already has a register {register}")
    new_flop = revision.flops[register]
    new_output = new_flop.pins["QN"][0]

    # ENDPOINTS
    base_values = Values(base, SEED)
    revision_values = Values(revision, SEED)
    revision_zero = Values(revision, SEED, forced={register: 0})
    base_points = base.endpoints()
    revision_points = revision.endpoints()
    missing = sorted(str(k) for k in revision_points if k not in base_points and k != ("register", register))
    extra = sorted(str(k) for k in base_points if k not in revision_points)
    if missing or extra:
        raise SystemExit(f"endpoints differ: only in the revision {missing[:5]}, only in the base {extra[:5]}")
    differ_at_zero = [k for k, net in revision_points.items() if k != ("register", register)
                      and revision_zero.value.get(net, 0) != base_values.value.get(base_points[k], 0)]
    if differ_at_zero:
        raise SystemExit(f"{len(differ_at_zero)} endpoints differ with {register} at 0, such as {differ_at_zero[:5]}")
    changed = {k for k, net in revision_points.items() if k != ("register", register)
               and revision_values.value.get(net, 0) != base_values.value.get(base_points[k], 0)}
    log.append(f"endpoints: {len(revision_points)} compared, {len(changed)} changed by {register}")
    for key in sorted(changed, key=str)[:40]:
        log.append(f"  changed: {' '.join(map(str, key))}")

    # TAINTED NETS
    tainted = {new_output: 0}
    for item in revision.order:
        if isinstance(item, tuple):
            ins, outs = [item[2]], [item[1]]
        else:
            inputs, outputs = functions[item.cell]
            ins = [item.pins[p][0] for p in inputs if p in item.pins]
            outs = [item.pins[p][0] for p in outputs if p in item.pins]
        depth = [tainted[net] for net in ins if net in tainted]
        if depth:
            for net in outs:
                tainted[net] = min(depth) + 1

    unseen = [k for k, net in revision_points.items() if net in tainted and k not in changed
              and k != ("register", register)]
    log.append(f"endpoints: {len(unseen)} in the new register's fan-out never differ in the patterns")
    for key in unseen[:20]:
        log.append(f"  unseen: {' '.join(map(str, key))}")

    # BASE NETS BY FUNCTION
    mask = base_values.mask
    by_value = defaultdict(list)
    for net, word in base_values.value.items():
        if net in tie_nets or word in (0, mask):
            continue
        by_value[word].append(net)

    # CUTS
    # Tainted nets nearest the register first. Each base net of the same function, in either
    # polarity, offers its load pins, followed through buffers and inverters to the first logic.
    current = {}
    direct = {}
    taken = []
    point_of_net = defaultdict(list)
    for key, net in base_points.items():
        point_of_net[net].append(key)
    target = {k: revision_values.value.get(net, 0) for k, net in revision_points.items()}

    def pins_of(net, polarity, seen):
        result = []
        for load, pin, index in base.loads.get(net, []):
            if REPEATER.match(load.cell) and load.name not in seen:
                seen.add(load.name)
                result += pins_of(load.pins["Y"][0], polarity ^ bool(INVERTER.match(load.cell)), seen)
            else:
                result.append((load, pin, index, polarity))
        return result

    def wrong_endpoints(values):
        wrong = set()
        for key in changed:
            word = direct[key] if key in direct else values.get(base_points[key], 0)
            if word != target[key]:
                wrong.add(key)
        return wrong

    def move(fixed, offers):
        """Endpoints spoiled and helped when the offered pins take their values on top of fixed."""
        trial = {(n, p): v for (n, p, _), v in fixed.items()}
        moved = {}
        gates = []
        for load, pin, index, polarity, value in offers:
            endpoint = base.endpoint_of(load, pin, index)
            if endpoint is not None:
                moved[endpoint] = value
            else:
                trial[(load.name, pin)] = value
                gates.append(load)
        for changed_net, changed_word in base_values.changed(gates, trial).items():
            for key in point_of_net.get(changed_net, []):
                moved.setdefault(key, changed_word)
        spoiled = [k for k, w in moved.items() if k not in changed and w != target[k]]
        helped = [k for k in moved if k in changed]
        return spoiled, helped

    wrong = set(changed)
    for net in sorted(tainted, key=lambda n: (tainted[n], n)):
        if not wrong:
            break
        word0 = revision_zero.value.get(net, 0)
        if word0 in (0, mask):
            continue
        word = revision_values.value.get(net, 0)
        offered = [(n, False) for n in by_value.get(word0, [])] + [(n, True) for n in by_value.get(~word0 & mask, [])]
        took = False
        for base_net, inverted in offered:
            offers = []
            for load, pin, index, polarity in pins_of(base_net, inverted, set()):
                if (load.name, pin, index) not in current:
                    offers.append((load, pin, index, polarity, ~word & mask if polarity else word))
            if not offers:
                continue

            # Pins that spoil nothing alone, then the others on top of those, since some moves
            # only agree with the revision together.
            accepted = [offer for offer in offers if not move(current, [offer])[0]]
            refused = [offer for offer in offers if offer not in accepted]
            progress = True
            while refused and progress:
                progress = False
                for offer in list(refused):
                    if not move(current, accepted + [offer])[0]:
                        accepted.append(offer)
                        refused.remove(offer)
                        progress = True
            if not accepted:
                continue
            spoiled, helped = move(current, accepted)
            if spoiled or not helped:
                continue
            for load, pin, index, polarity, value in accepted:
                current[(load.name, pin, index)] = value
                endpoint = base.endpoint_of(load, pin, index)
                if endpoint is not None:
                    direct[endpoint] = value
                taken.append((net, base_net, polarity, load, pin, index))
            for load, pin, index, polarity, value in refused:
                log.append(f"  refused: {load.name}/{pin} on {base_net} for {net}")
            base_values.value = base_values.run({(n, p): v for (n, p, _), v in current.items()})
            took = True
        if took:
            wrong = wrong_endpoints(base_values.value)
            log.append(f"  after {net} (depth {tainted[net]}): {len(wrong)} endpoints still differ, such as {sorted(wrong, key=str)[:3]}")
    if wrong:
        raise SystemExit(f"{len(wrong)} changed endpoints are not reached by any cut, such as {sorted(wrong, key=str)[:5]}")
    overrides = {(n, p): v for (n, p, _), v in current.items()}
    everything = base_values.run(overrides)
    spoiled = [k for k in base_points if k not in changed and k not in direct and
               everything.get(base_points[k], 0) != target[k]]
    if spoiled:
        raise SystemExit(f"the cuts together spoil {len(spoiled)} endpoints, such as {spoiled[:5]}")
    log.append(f"cuts: {len(taken)} base pins take {len({t[0] for t in taken})} revision nets")
    for net, base_net, polarity, load, pin, index in taken:
        log.append(f"  cut: {load.name}/{pin}[{index}] on {base_net} takes {'~' if polarity else ''}{net} "
                   f"(depth {tainted[net]})")

    # PATCH CONE
    # Back from every taken net and from the new register's data, through tainted gates, and through
    # untainted ones until each input has a base net of the same function.
    outputs = {}
    for net, base_net, polarity, load, pin, index in taken:
        outputs.setdefault((net, polarity), []).append((load.name, pin if index == 0 and len(load.pins[pin]) == 1
                                                        else f"{pin}[{index}]"))
    register_data = new_flop.pins["D"][0]
    cone = {}
    inputs = {}
    frontier = deque([net for net, _ in outputs] + [register_data])
    carried = 0
    while frontier:
        net = frontier.popleft()
        if net in inputs or net == new_output:
            continue
        driver = revision.driver.get(net)
        gate = None if driver is None else driver[0]
        if net in ("1'b0", "1'b1"):
            inputs[net] = (net, False)
            continue
        if net not in tainted or gate is None:
            word = revision_values.value.get(net, 0)
            match = by_value.get(word) or []
            inverse = by_value.get(~word & mask) or []
            if net not in tainted and (match or inverse):
                inputs[net] = (match[0], False) if match else (inverse[0], True)
                continue
            if gate is None or isinstance(gate, tuple):
                raise SystemExit(f"revision net {net} has no base net and no gate to carry")
            carried += 1
            if carried > CARRY_LIMIT:
                (out / "map.txt").write_text("\n".join(log) + "\n")
                raise SystemExit(f"more than {CARRY_LIMIT} gates carried, see {out / 'map.txt'}")
        if isinstance(gate, tuple) or netlists.FLOP.match(gate.cell):
            raise SystemExit(f"revision net {net} is driven by a register that the base does not have")
        if gate.name in cone:
            continue
        cone[gate.name] = gate
        for pin in functions[gate.cell][0]:
            if pin in gate.pins:
                frontier.append(gate.pins[pin][0])
    log.append(f"patch: {len(cone)} revision gates, {carried} of them carried for inputs the base lacks, "
               f"{len(inputs)} inputs")

    # CHECK
    # Cuts and inputs again on patterns of other seeds
    for seed in CHECK_SEEDS:
        base_check = Values(base, seed)
        revision_check = Values(revision, seed)
        overrides = {}
        for net, base_net, polarity, load, pin, index in taken:
            word = revision_check.value.get(net, 0)
            overrides[(load.name, pin)] = ~word & mask if polarity else word
        after = base_check.run(overrides)
        for key, base_net in base_points.items():
            word = after.get(base_net, 0)
            for net, cut_net, polarity, load, pin, index in taken:
                if base.endpoint_of(load, pin, index) == key:
                    word = overrides[(load.name, pin)]
            if word != revision_check.value.get(revision_points[key], 0):
                raise SystemExit(f"seed {seed}: endpoint {key} differs after the cuts")
        for net, (base_net, inverted) in inputs.items():
            if base_net.startswith("1'b"):
                continue
            word = base_check.value.get(base_net, 0)
            if (~word & mask if inverted else word) != revision_check.value.get(net, 0):
                raise SystemExit(f"seed {seed}: patch input {net} differs from base net {base_net}")
    log.append(f"check: cuts and inputs hold on seeds {', '.join(map(str, CHECK_SEEDS))}")

    # PATCH MODULE
    names = {}

    def port(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    ports = []
    cuts = []
    for net, (base_net, inverted) in sorted(inputs.items()):
        if base_net.startswith("1'b"):
            lines.append(f"  assign {port(net)} = {base_net};")
            continue
        name = f"i{len(ports)}"
        ports.append(f"  input {name}")
        lines.append(f"  assign {port(net)} = {'~' if inverted else ''}{name};")
        cuts.append((name, "input", base_net))
    ports.append("  input merge_off_qn")
    cuts.append(("merge_off_qn", "register QN", register))
    lines.append(f"  assign {port(new_output)} = merge_off_qn;")
    for gate in sorted(cone.values(), key=lambda g: revision.index[id(g)]):
        gate_inputs, gate_outputs = functions[gate.cell]
        for pin, expression in gate_outputs.items():
            if pin not in gate.pins:
                continue
            text = expression.replace("ONES", "1'b1")
            for input_pin in sorted(gate_inputs, key=len, reverse=True):
                if input_pin in gate.pins:
                    text = re.sub(rf"\b{input_pin}\b", port(gate.pins[input_pin][0]), text)
            lines.append(f"  assign {port(gate.pins[pin][0])} = {text};")
    ports.append("  output merge_off_d")
    lines.append(f"  assign merge_off_d = {port(register_data)};")
    cuts.append(("merge_off_d", "register D", register))
    for index, ((net, polarity), pins) in enumerate(sorted(outputs.items())):
        name = f"o{index}"
        ports.append(f"  output {name}")
        lines.append(f"  assign {name} = {'~' if polarity else ''}{port(net)};")
        cuts.append((name, "output", " ".join(f"{inst}/{pin}" for inst, pin in pins)))
    wires = [f"  wire {name};" for name in names.values()]
    text = "module merge_off_patch (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(wires + lines) + "\nendmodule\n"
    (out / "patch.v").write_text(text)
    with open(out / "cuts.tsv", "w") as stream:
        for row in cuts:
            stream.write("\t".join(row) + "\n")
    (out / "map.txt").write_text("\n".join(log) + "\n")
    print("\n".join(log[:3] + [line for line in log if line.startswith(("cuts:", "patch:"))]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Gate-level netlists of the kit's cells, and their simulation on random words."""
import gzip
import os
import random
import re
from pathlib import Path

LIBRARY_GROUPS = ("SIMPLE", "INVBUF", "AO", "OA", "SEQ")
MACROS = ("fakeregfile_64x64", "fakeregfile_32x46")
OUTPUT_PINS = {}

# SEQUENTIAL AND SPECIAL CELLS
# Flops are read by name: their state is a free variable, and QN is its complement. Clock gates
# drive clocks only, so their outputs take no part in the logic.
FLOP = re.compile(r"^(S?DFFHQNx\d|SDFHx\d|DFFHQNx\d)_ASAP7_75t_S?L$")
CLOCK_GATE = re.compile(r"^ICGx\d+.*_ASAP7_75t_S?L$")


def library_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBRARY_GROUPS:
        for flavour in ("LVT", "SLVT"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"no Liberty for {group} {flavour} in {folder}")
            files.append(found[0])
    for macro in MACROS:
        files.append(folder / f"{macro}.lib")
    return files


def read_functions(files):
    """Output pin functions of every combinational cell, as Python expressions over pin names."""
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            pins = {}
            inputs = []
            outputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin_name)
                if direction and direction.group(1) == "output":
                    outputs.append(pin_name)
                    if function:
                        pins[pin_name] = python_expression(function.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", body, re.S):
                outputs.append(bus.group(1))
            cells[name] = (inputs, pins)
            OUTPUT_PINS[name] = outputs
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    if re.search(r"[^A-Za-z0-9_&|^~() \t]", expression):
        raise SystemExit(f"unreadable cell function: {function}")
    return expression


# NETLIST
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


class Instance:
    __slots__ = ("name", "cell", "pins", "module")

    def __init__(self, name, cell, pins, module):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.module = module


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def split_list(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def expand_bits(expression, widths):
    """Bits of a port expression, most significant first, as net names or constants."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_list(expression.strip()[1:-1]):
            bits += expand_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(width))]
    ranged = re.fullmatch(r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        base = clean(ranged.group(1))
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]
    name = clean(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(clean(body.group(1)))
        widths = {}
        statements = body.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                names = [clean(n) for n in split_list(declaration.group(5))]
                for name in names:
                    if declaration.group(2):
                        widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) == "input":
                        module.inputs += expand_bits(name, widths)
                    elif declaration.group(1) == "output":
                        module.outputs += expand_bits(name, widths)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                left = expand_bits(assign.group(1), widths)
                right = expand_bits(assign.group(2), widths)
                module.assigns += list(zip(left, right))
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = {}
                for connection in split_list(instance.group(3)):
                    pin = re.match(r"\s*\.\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", connection, re.S)
                    if not pin:
                        raise SystemExit(f"{path}: unreadable connection '{connection.strip()}'")
                    pins[clean(pin.group(1))] = expand_bits(pin.group(2), widths)
                module.instances.append(Instance(clean(instance.group(2)), clean(instance.group(1)), pins, module.name))
                continue
            if statement:
                raise SystemExit(f"{path}: unreadable statement '{statement[:80]}'")
        modules[module.name] = module
    return modules


# SIMULATION
class Simulation:
    """Every net of a flat netlist as a word of random patterns. Flop states, macro outputs and
    input ports are the free variables, drawn from a seed by name, so that two netlists whose
    registers have the same names see the same patterns."""

    def __init__(self, functions, width, seed, constants=None):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants or {}
        self.value = {}
        self.compiled = {}
        self.output_pins = {}
        self.flip_cache = {}

    def word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.width)

    def variable(self, key):
        """The patterns come in four quarters. In the first every bit is random. In the others a word
        takes its value, pattern by pattern, from one of four shared words: of random bits, of
        equal bits, and of random bits with one bit of the word turned over. Compares of registers,
        ports and macro outputs then come out true often instead of never, also between fields at
        other bit offsets, and compares that leave out a bit differ from full ones."""
        key = re.sub(r"\$_.*$", "", key)
        bit = re.search(r"\[(\d+)\]$", key)
        if not bit:
            return self.word(key)
        base, index = key[:bit.start()], int(bit.group(1))
        quarter = self.width // 4
        parts = [((1 << quarter) - 1) << (n * quarter) for n in range(4)]
        parts[3] = self.mask & ~(parts[0] | parts[1] | parts[2])
        low, high = self.word("choice0:" + base), self.word("choice1:" + base)
        value = self.word(key) & parts[0]
        for pool, select in enumerate((~low & ~high, low & ~high, ~low & high, low & high)):
            value |= select & parts[1] & self.word(f"pool{pool}:{index}")
            value |= select & parts[2] & self.word(f"pool{pool}")
            value |= select & parts[3] & self.word(f"pool{pool}:{index}")
        return (value ^ (self.flips(base).get(index, 0) & parts[3])) & self.mask

    def flips(self, base):
        """For each bit of a word, the patterns of the last quarter in which it is turned over."""
        if base not in self.flip_cache:
            generator = random.Random(f"{self.seed}:flip:{base}")
            masks = {}
            start = 3 * (self.width // 4)
            for pattern in range(start, self.width):
                index = generator.randrange(64)
                masks[index] = masks.get(index, 0) | (1 << pattern)
            self.flip_cache[base] = masks
        return self.flip_cache[base]

    def run(self, instances, inputs, assigns, state_name=lambda inst: inst.name):
        value = self.value
        value["1'b0"] = 0
        value["1'b1"] = self.mask
        for port in inputs:
            value[port] = self.constants[port] * self.mask if port in self.constants else self.variable("port:" + port)
        drivers = {}
        pending = []
        for instance in instances:
            cell = instance.cell
            if FLOP.match(cell):
                state = self.variable("state:" + state_name(instance))
                for pin, nets in instance.pins.items():
                    if pin in ("QN",):
                        value[nets[0]] = ~state & self.mask
                    elif pin == "Q":
                        value[nets[0]] = state
                continue
            if CLOCK_GATE.match(cell):
                continue
            inputs_of_cell, outputs = self.functions.get(cell, ([], {}))
            if not outputs:
                # macros, kept modules and cells without logic: outputs are free
                for pin in self.output_pins.get(cell, OUTPUT_PINS.get(cell, [])):
                    for index, net in enumerate(instance.pins.get(pin, [])):
                        value[net] = self.variable(f"macro:{instance.name}/{pin}[{index}]")
                continue
            pending.append(instance)
        # assigns and cells in dependency order
        waiting = {}
        ready = []
        for left, right in assigns:
            pending.append(("assign", left, right))
        for item in pending:
            needs = self.needs(item)
            missing = [net for net in needs if net not in value]
            if missing:
                waiting[id(item)] = [item, len(set(missing))]
                for net in set(missing):
                    drivers.setdefault(("wait", net), []).append(id(item))
            else:
                ready.append(item)
        while ready:
            item = ready.pop()
            for net in self.evaluate(item):
                for waiter in drivers.pop(("wait", net), []):
                    entry = waiting[waiter]
                    entry[1] -= 1
                    if entry[1] == 0:
                        ready.append(entry[0])
                        del waiting[waiter]
        return [entry[0] for entry in waiting.values()]

    def needs(self, item):
        if isinstance(item, tuple):
            return [item[2]]
        inputs_of_cell, outputs = self.functions[item.cell]
        return [item.pins[pin][0] for pin in inputs_of_cell if pin in item.pins]

    def evaluate(self, item):
        value = self.value
        if isinstance(item, tuple):
            value[item[1]] = value[item[2]]
            return [item[1]]
        inputs_of_cell, outputs = self.functions[item.cell]
        scope = {pin: value[item.pins[pin][0]] for pin in inputs_of_cell if pin in item.pins}
        scope["ONES"] = self.mask
        produced = []
        for pin, expression in outputs.items():
            if pin not in item.pins:
                continue
            key = (item.cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(expression, key[0], "eval")
            value[item.pins[pin][0]] = eval(self.compiled[key], {}, scope) & self.mask
            produced.append(item.pins[pin][0])
        return produced

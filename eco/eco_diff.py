#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_diff.py: smallest gate change from one netlist to another
# ----------------------------------------------------------------------
"""Usage: eco_diff.py --lib DIR --start DUMP --target NETLIST --module NAME
                   --prefix INST_PREFIX --change OUT --report OUT [--verilog OUT]

The start is the routed database's netlist, as eco/netlist_dump.tcl writes
it. The target is the synthesized netlist of the patched RTL, of which only
module NAME is compared; every other module of it must equal the start in
function, which the sign-off equivalence check proves.
"""

import argparse
import glob
import gzip
import random
import re
import resource
import sys

# ======================================================================
# Liberty functions
# ======================================================================


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def groups(text, kind):
    """Yield (argument, body) of every top-level group KIND (ARG) { ... }."""
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.gating = False
        self.state = None


def read_liberty(directory):
    cells = {}
    paths = sorted(glob.glob(directory + "/asap7sc7p5t_*_SS_nldm_*.lib*"))
    paths = [p for p in paths if "FAKE" not in p]
    if not paths:
        sys.exit(f"eco_diff: no Liberty files in {directory}")
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            cell.gating = "clock_gating_integrated_cell" in body
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function.group(1) if function else None
            for variables, ff_body in groups(body, "ff"):
                cell.sequential = True
                state = [v.strip() for v in variables.split(",")]
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff_body).group(1)
                cell.state = (state, next_state)
            for _, _ in groups(body, "latch"):
                cell.sequential = True
            if cell.gating or name.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
                cell.sequential = True
            cells[name] = cell
    return cells


def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|\d", expression)


def compile_function(expression):
    """Return a function of a dict of bit vectors (Python ints) and a mask."""
    items = tokens(expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values, mask: ~inner(values, mask) & mask
        if token == "(":
            inner = disjunction()
            take()
            result = inner
        elif token == "1":
            result = lambda values, mask: mask
        elif token == "0":
            result = lambda values, mask: 0
        else:
            result = lambda values, mask, name=token: values[name]
        while peek() == "'":
            take()
            inner_result = result
            result = lambda values, mask, inner=inner_result: ~inner(values, mask) & mask
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            left = result
            result = lambda values, mask, a=left, b=right: a(values, mask) & b(values, mask)
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            left = result
            result = lambda values, mask, a=left, b=right: a(values, mask) ^ b(values, mask)
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            left = result
            result = lambda values, mask, a=left, b=right: a(values, mask) | b(values, mask)
        return result

    function = disjunction()
    if position[0] != len(items):
        raise ValueError(f"function not understood: {expression}")
    return function


# ======================================================================
# Netlists
# ======================================================================


class Netlist:
    """Instances with pin-to-net maps, and the cell library."""

    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}

    def add(self, name, master, pins):
        if master not in self.cells:
            sys.exit(f"eco_diff: cell {master} of {name} is not in the library")
        self.instances[name] = (master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cell.outputs:
                    if net in self.driver:
                        sys.exit(f"eco_diff: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def read_dump(path, cells):
    """Netlist of eco/netlist_dump.tcl: 'inst NAME MASTER' then 'pin PIN NET'."""
    netlist = Netlist(cells)
    ports = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "inst" and len(fields) == 3:
                current = (fields[1], fields[2], {})
                netlist.instances[fields[1]] = (fields[2], current[2])
            elif fields[0] == "pin" and len(fields) == 3 and current:
                current[2][fields[1]] = None if fields[2] == "-" else fields[2]
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "end":
                break
            else:
                sys.exit(f"eco_diff: {path} line {number} not understood: {line.strip()}")
        else:
            sys.exit(f"eco_diff: {path} has no end line")
    for name, (master, _) in netlist.instances.items():
        if master not in cells:
            sys.exit(f"eco_diff: cell {master} of {name} is not in the library")
    netlist.index()
    return netlist, ports


def verilog_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def read_module(path, module, cells):
    """One module of a Yosys netlist: its instances, port bits and the
    connections of its instances under the parent module."""
    text = read_text(path)
    bodies = {}
    for match in re.finditer(r"^module\s+(\\\S+|[\w$]+)\s*\(.*?\);\n(.*?)^endmodule", text, re.S | re.M):
        bodies[verilog_name(match.group(1))] = match.group(2)
    names = [name for name in bodies if name == module or name.startswith(module + "$")]
    if len(names) != 1:
        sys.exit(f"eco_diff: {path} holds {len(names)} modules named {module}")
    body = bodies[names[0]]
    widths = {}
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        high = int(match.group(2)) if match.group(2) else None
        low = int(match.group(3)) if match.group(3) else None
        name = verilog_name(match.group(4))
        widths[name] = (high, low)
        directions[name] = match.group(1)
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+);", body, re.M):
        name = verilog_name(match.group(3))
        if match.group(1):
            widths.setdefault(name, (int(match.group(1)), int(match.group(2))))
        else:
            widths.setdefault(name, (None, None))

    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concat(expression[1:-1]):
                result += bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'b([01x]+)", expression)
        if constant:
            return ["1'b" + b for b in constant.group(2)]
        if expression.startswith("\\"):
            name = expression[1:].split()[0]
            rest = expression[1 + len(name):].strip()
        else:
            found = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[.*\])?", expression)
            if not found:
                sys.exit(f"eco_diff: connection {expression} not understood")
            name, rest = found.group(1), found.group(2) or ""
        if rest:
            found = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest)
            high = int(found.group(1))
            low = int(found.group(2)) if found.group(2) else high
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        high, low = widths.get(name, (None, None))
        if high is None:
            return [name]
        return [f"{name}[{i}]" for i in range(high, low - 1, -1)]

    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
        left = bits(match.group(1))
        right = bits(match.group(2))
        if len(left) != len(right):
            sys.exit(f"eco_diff: assign of unequal widths: {match.group(0)}")
        for a, b in zip(left, right):
            aliases[a] = b

    netlist = Netlist(cells)
    children = {}
    pattern = re.compile(r"^[ \t]*(\\\S+[ \t]|\w+)[ \t]+(\\\S+[ \t]|[^\s;]+)[ \t]*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master = verilog_name(match.group(1))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = verilog_name(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", match.group(3), re.S):
            pins[pin.group(1)] = bits(pin.group(2)) if pin.group(2).strip() else [None]
        if master in cells:
            netlist.add(name, master, {pin: connected[0] for pin, connected in pins.items()})
        else:
            children[name] = (master, pins)

    port_bits = {}
    for name, (high, low) in widths.items():
        if name in directions:
            port_bits[name] = (directions[name], bits(name))
    return netlist, port_bits, aliases, children


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        current += character
    parts.append(current)
    return parts


# ======================================================================
# Signatures
# ======================================================================

PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1


def random_vector(generator):
    """Patterns in blocks of different densities, so that conjunctions of
    many signals are sampled as well as their mean."""
    vector = 0
    block = PATTERNS // 8
    for index, density in enumerate((0.5, 0.5, 0.5, 0.5, 0.85, 0.15, 0.95, 0.05)):
        part = 0
        if density == 0.5:
            part = generator.getrandbits(block)
        else:
            for bit in range(block):
                if generator.random() < density:
                    part |= 1 << bit
        vector |= part << (index * block)
    return vector


class Evaluator:
    """Signatures of a netlist's nets over shared variables: register states
    by register name, and the module's inputs by port bit."""

    def __init__(self, netlist, variables, registers, seed_names):
        self.netlist = netlist
        self.variables = variables
        self.registers = registers
        self.values = {}
        self.functions = {}
        self.seed_names = seed_names

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.netlist.cells[master]
            expression = cell.outputs[pin]
            if cell.sequential:
                if pin not in ("Q", "QN"):
                    raise ValueError(f"{master}/{pin} is not a register output")
                self.functions[key] = ("state", pin == "QN", None)
            elif expression is None:
                raise ValueError(f"{master}/{pin} has no function")
            else:
                self.functions[key] = ("logic", compile_function(expression), None)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.variables:
                self.values[current] = self.variables[current]
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.netlist.driver:
                raise KeyError(f"net {current} has no driver and is not a variable")
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            kind, function, extra = self.function(master, pin)
            if kind == "state":
                register = self.registers.get(instance)
                if register is None:
                    raise KeyError(f"register {instance} (net {current}) is not matched")
                state = self.variables[register]
                self.values[current] = (~state & MASK) if function else state
                stack.pop()
                continue
            cell = self.netlist.cells[master]
            missing = [pins[p] for p in cell.inputs if pins.get(p) is not None and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p]] if pins.get(p) is not None else 0 for p in cell.inputs}
            self.values[current] = function(inputs, MASK)
            stack.pop()
        return self.values[net]

    def gate(self, master, inputs):
        kind, function, _ = self.function(master, next(iter(self.netlist.cells[master].outputs)))
        return function(inputs, MASK)


# ======================================================================
# Matching of the two netlists
# ======================================================================


def plain(name):
    return name.replace("\\", "")


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


class Design:
    """The start netlist, the target module and their shared variables."""

    def __init__(self, args):
        self.cells = read_liberty(args.lib)
        self.prefix = args.prefix
        target, ports, aliases, _ = read_module(args.target, args.module, self.cells)
        _, _, top_aliases, children = read_module(args.target, args.top, self.cells)
        for name, (master, pins) in target.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = resolve(aliases, net)
        target.index()
        self.target = target
        self.start, _ = read_dump(args.start, self.cells)
        start_nets = {}
        for net in set(self.start.driver) | set(self.start.loads):
            start_nets.setdefault(plain(net), net)

        # Port bits of the module and the start's nets that carry them
        if args.instance not in children:
            sys.exit(f"eco_diff: the top module has no instance {args.instance}")
        _, connections = children[args.instance]
        self.inputs = {}
        self.outputs = {}
        for port, (direction, bits) in ports.items():
            if port not in connections:
                sys.exit(f"eco_diff: port {port} of {args.instance} is not connected")
            outer = connections[port]
            if len(outer) != len(bits):
                sys.exit(f"eco_diff: port {port} has {len(bits)} bits inside and {len(outer)} outside")
            for inner, top_net in zip(bits, outer):
                found = None
                candidate = top_net
                for _ in range(8):
                    if candidate in start_nets:
                        found = start_nets[candidate]
                        break
                    if candidate not in top_aliases:
                        break
                    candidate = top_aliases[candidate]
                if found is None and direction == "input" and top_net.startswith("1'b"):
                    found = top_net
                if found is None:
                    sys.exit(f"eco_diff: no net of the start carries {port} bit {inner} ({top_net})")
                if direction == "input":
                    self.inputs[inner] = found
                else:
                    self.outputs[resolve(aliases, inner)] = (inner, found)

        # Registers by name, and any unnamed pair by elimination
        def registers(netlist, prefix):
            found = {}
            for name, (master, _) in netlist.instances.items():
                if self.cells[master].sequential and name.startswith(prefix):
                    found[plain(name[len(prefix):])] = name
            return found

        target_registers = registers(target, "")
        start_registers = registers(self.start, self.prefix)
        common = set(target_registers) & set(start_registers)
        only_target = sorted(set(target_registers) - common)
        only_start = sorted(set(start_registers) - common)
        self.pairs = {key: (target_registers[key], start_registers[key]) for key in common}
        if only_target or only_start:
            unnamed = [k for k in only_target if re.fullmatch(r"_\d+_", k)]
            unnamed_start = [k for k in only_start if re.fullmatch(r"_\d+_", k)]
            if len(unnamed) != 1 or len(unnamed_start) != 1 or len(only_target) != 1 or len(only_start) != 1:
                sys.exit(f"eco_diff: registers not matched: target {only_target}, start {only_start}")
            self.pairs["unnamed " + unnamed[0]] = (target_registers[unnamed[0]], start_registers[unnamed_start[0]])
        self.registers_target = {t: key for key, (t, s) in self.pairs.items()}
        self.registers_start = {s: key for key, (t, s) in self.pairs.items()}

    def evaluators(self, seed, start):
        generator = random.Random(seed)
        variables_target = {}
        variables_start = {}
        for inner in sorted(self.inputs):
            outer = self.inputs[inner]
            if outer.startswith("1'b"):
                vector = MASK if outer == "1'b1" else 0
            else:
                vector = random_vector(generator)
            variables_target[inner] = vector
            variables_start[outer] = vector
        for key in sorted(self.pairs):
            vector = random_vector(generator)
            variables_target[key] = vector
            variables_start[key] = vector
        return (Evaluator(self.target, variables_target, self.registers_target, None),
                Evaluator(start, variables_start, self.registers_start, None))

    def sinks(self, start):
        """Each compared point: (label, target net, start instance or None, pin or net)."""
        points = []
        for key, (target_name, start_name) in sorted(self.pairs.items()):
            master, pins = self.target.instances[target_name]
            _, start_pins = start.instances[start_name]
            inputs = ["ENA", "SE"] if self.cells[master].gating else ["D"]
            for pin in inputs:
                if pin not in pins or pin not in start_pins:
                    sys.exit(f"eco_diff: register {key} has no pin {pin}")
                points.append((f"{key}/{pin}", pins[pin], start_name, pin))
        for net, (inner, outer) in sorted(self.outputs.items()):
            points.append((f"port {inner}", net, None, outer))
        return points


def start_net(start, instance, pin):
    if instance is None:
        return pin
    return start.instances[instance][1][pin]


# ======================================================================
# Sequencer signals
# ======================================================================

# The change's own signals, as gates on nets of the start that carry the
# release 1.1 sequencer's signals. Each operand is a signal of
# release_signals below, with ~ for its complement, or an earlier entry.
POOL = [
    ("held_n0",     "OR2x2_ASAP7_75t_L",   {"A": "~bank_busy[0]", "B": "dropping[0]"}),
    ("held_n1",     "OR2x2_ASAP7_75t_L",   {"A": "~bank_busy[1]", "B": "dropping[1]"}),
    ("held0",       "NOR2x1_ASAP7_75t_L",  {"A": "~bank_busy[0]", "B": "dropping[0]"}),
    ("held1",       "NOR2x1_ASAP7_75t_L",  {"A": "~bank_busy[1]", "B": "dropping[1]"}),
    ("take_n",      "MAJx2_ASAP7_75t_L",   {"A": "held_n0", "B": "held1", "C": "~next_parity"}),
    ("take",        "INVx1_ASAP7_75t_L",   {"A": "take_n"}),
    ("overrun",     "NOR3x1_ASAP7_75t_L",  {"A": "~opening", "B": "held_n0", "C": "held_n1"}),
    ("overrun_n",   "OR3x1_ASAP7_75t_L",   {"A": "~opening", "B": "held_n0", "C": "held_n1"}),
    # An opening is accepted unless both bank sets are held. The frees that
    # can meet an opening are a closing restart and an incomplete drop, never
    # a timeout, so the opening's own path leaves out the timeout's counter
    # compare, which is 60 ps slower at the slow corner (R24). These gates
    # are SLVT, as the start's gates on that path are.
    ("busy_both",   "NOR2x1_ASAP7_75t_SL",  {"A": "~bank_busy[0]", "B": "~bank_busy[1]"}),
    ("restart_n",   "NAND3x1_ASAP7_75t_SL", {"A": "pair_pending", "B": "restart_tuser", "C": "~pair_drop"}),
    ("blocked_n",   "NAND3x1_ASAP7_75t_SL", {"A": "busy_both", "B": "~incomplete_drop", "C": "restart_n"}),
    ("accept",      "AND2x2_ASAP7_75t_SL",  {"A": "opening", "B": "blocked_n"}),
    ("accept_n",    "NAND2x1_ASAP7_75t_L", {"A": "opening", "B": "blocked_n"}),
    ("accept_p0",   "AND2x2_ASAP7_75t_L",  {"A": "accept", "B": "take_n"}),
    ("accept_p0_n", "NAND2x1_ASAP7_75t_L", {"A": "accept", "B": "take_n"}),
    ("accept_p1",   "AND2x2_ASAP7_75t_L",  {"A": "accept", "B": "take"}),
    ("accept_p1_n", "NAND2x1_ASAP7_75t_L", {"A": "accept", "B": "take"}),
    ("next",        "INVx1_ASAP7_75t_L",   {"A": "~next_parity"}),
    ("next_free",   "AO22x1_ASAP7_75t_L",  {"A1": "next", "A2": "held_n1", "B1": "~next_parity", "B2": "held_n0"}),
    ("flip",        "AND2x2_ASAP7_75t_L",  {"A": "opening", "B": "next_free"}),
    ("flip_n",      "NAND2x1_ASAP7_75t_L", {"A": "opening", "B": "next_free"}),
]


def release_signals(register, port):
    """Release 1.1's pairing and bank signals (rtl/ddce_sequencer.sv), and
    release 1.2's bank choice, as vectors over the shared variables."""
    n = lambda x: ~x & MASK
    select = lambda s, one, zero: (s & one) | (n(s) & zero)
    equal = lambda x, y: n(x ^ y)
    taken = [port("tuser_event[0]") & port("active_valid"), port("tuser_event[1]") & port("active_valid")]
    pending = register("pair_pending")
    antenna = register("pair_antenna")
    next_parity = register("next_parity")
    pair_parity = register("pair_parity")
    elapsed = [register(f"pair_elapsed[{i}]") for i in range(5)]
    busy = [register("bank_busy[0]"), register("bank_busy[1]")]
    live = [register("capture_live[0]"), register("capture_live[1]")]
    capture_parity = [register("capture_parity[0]"), register("capture_parity[1]")]
    capturing = [port("capturing[0]"), port("capturing[1]")]

    retrigger = pending & select(antenna, taken[1], taken[0])
    partner = pending & select(antenna, taken[0], taken[1]) & n(retrigger)
    window_over = elapsed[4] & n(elapsed[3]) & n(elapsed[2]) & n(elapsed[1]) & n(elapsed[0])
    timeout = pending & window_over & n(partner) & n(retrigger)
    opening = (taken[0] | taken[1]) & (n(pending) | retrigger)
    release = n(register("pair_drop")) & (timeout | retrigger)
    incomplete = [taken[a] & capturing[a] & live[a] & n(retrigger & (antenna if a else n(antenna))) for a in (0, 1)]
    incomplete_drop = incomplete[0] | incomplete[1]
    incomplete_parity = select(incomplete[0], capture_parity[0], capture_parity[1])
    dropping = [(release & n(pair_parity)) | (incomplete_drop & n(incomplete_parity)),
                (release & pair_parity) | (incomplete_drop & incomplete_parity)]
    held = [busy[0] & n(dropping[0]), busy[1] & n(dropping[1])]
    take_other = select(next_parity, held[1], held[0]) & n(select(next_parity, held[0], held[1]))
    take = next_parity ^ take_other
    overrun = opening & held[0] & held[1]
    accept = opening & n(overrun)
    return {
        "pair_pending": pending,
        "pair_drop": register("pair_drop"),
        "restart_tuser": select(antenna, taken[1], taken[0]),
        "incomplete_drop": incomplete_drop,
        "bank_busy[0]": busy[0],
        "bank_busy[1]": busy[1],
        "dropping[0]": dropping[0],
        "dropping[1]": dropping[1],
        "next_parity": next_parity,
        "opening": opening,
        "check take": take,
        "check overrun": overrun,
        "check accept": accept,
    }


# ======================================================================
# Rectification
# ======================================================================


class Patch:
    def __init__(self, design, start, seed):
        self.design = design
        self.start = start
        self.seed = seed
        self.added = []
        self.cells_made = 0
        self.new_nets = []
        self.pool_nets = {}
        self.target_eval, _ = design.evaluators(seed, start)
        self.target_values = {}
        for net in list(design.target.driver) + list(design.target.loads):
            try:
                self.target_values[net] = self.target_eval.value(net)
            except (KeyError, ValueError):
                pass
        self.refresh()

    def refresh(self):
        self.start.index()
        _, self.start_eval = self.design.evaluators(self.seed, self.start)
        self.points = self.design.sinks(self.start)
        for label, target_net, instance, pin in self.points:
            self.start_eval.value(start_net(self.start, instance, pin))

    def differing(self):
        found = []
        for label, target_net, instance, pin in self.points:
            wanted = self.target_values[target_net]
            have = self.start_eval.value(start_net(self.start, instance, pin))
            if wanted != have:
                found.append((label, target_net, instance, pin))
        return found

    # Signals of the change
    def signal_nets(self):
        variables = self.start_eval.variables
        inputs = self.design.inputs

        def register(name):
            keys = [k for k in self.design.pairs if k == name or k.startswith(name + "$")]
            if len(keys) != 1:
                sys.exit(f"eco_diff: register {name} of the sequencer is missing")
            return variables[keys[0]]

        def port(name):
            if name not in inputs:
                sys.exit(f"eco_diff: input {name} of the sequencer is missing")
            return variables[inputs[name]]

        signals = release_signals(register, port)
        by_value = {}
        for net, value in sorted(self.start_eval.values.items()):
            if not net.startswith("1'b"):
                by_value.setdefault(value, net)
        found = {}
        for name, value in signals.items():
            if name.startswith("check"):
                continue
            for polarity, wanted in (("", value), ("~", ~value & MASK)):
                if wanted in by_value:
                    found[polarity + name] = (by_value[wanted], wanted)
        return signals, found

    def pool(self):
        signals, found = self.signal_nets()
        values = {}
        for name, master, pins in POOL:
            inputs = {}
            for pin, operand in pins.items():
                if operand in values:
                    inputs[pin] = values[operand]
                elif operand in found:
                    inputs[pin] = found[operand][1]
                else:
                    sys.exit(f"eco_diff: no net of the start carries {operand}")
            values[name] = self.start_eval.gate(master, inputs)
        for name in ("take", "overrun", "accept"):
            if values[name] != signals["check " + name]:
                sys.exit(f"eco_diff: the change's {name} is not release 1.2's")
        for name, (net, value) in found.items():
            values["=" + name] = value
        return values, found

    def instantiate(self, name, found):
        if name.startswith("="):
            return found[name[1:]][0]
        if name in self.pool_nets:
            return self.pool_nets[name]
        entry = [e for e in POOL if e[0] == name][0]
        pins = {}
        for pin, operand in entry[2].items():
            pins[pin] = self.instantiate(operand, found) if operand in self.pool_nets or operand in [e[0] for e in POOL] else found[operand][0]
        output = self.new_net()
        pins["Y"] = output
        self.new_cell(entry[1], pins)
        self.pool_nets[name] = output
        return output

    def cost(self, name):
        if name in self.pool_nets or name.startswith("="):
            return 0
        entry = [e for e in POOL if e[0] == name][0]
        return 1 + sum(self.cost(o) for o in entry[2].values() if o in [e[0] for e in POOL])

    def levels(self):
        """Gates from a register or input to each compared point."""
        depth = {}

        def level(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                driver = self.start.driver.get(current)
                if driver is None or self.design.cells[self.start.instances[driver[0]][0]].sequential:
                    depth[current] = 0
                    stack.pop()
                    continue
                master, pins = self.start.instances[driver[0]]
                inputs = [pins[p] for p in self.design.cells[master].inputs if pins.get(p)]
                missing = [n for n in inputs if n not in depth]
                if missing:
                    stack.extend(missing)
                    continue
                depth[current] = 1 + max([depth[n] for n in inputs], default=0)
                stack.pop()
            return depth[net]

        return max(level(start_net(self.start, i, p)) for _, _, i, p in self.points)

    # Substitution search
    def search(self, values, order_key):
        evaluator = self.start_eval
        order = []
        index = {}
        for net in evaluator.values:
            driver = self.start.driver.get(net)
            if driver is None:
                continue
            master, pins = self.start.instances[driver[0]]
            if self.design.cells[master].sequential:
                continue
            order.append(driver[0])
        order = list(dict.fromkeys(order))
        depth = {}

        def level(instance):
            stack = [instance]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                master, pins = self.start.instances[current]
                pending = []
                best = 0
                for pin in self.design.cells[master].inputs:
                    net = pins.get(pin)
                    driver = self.start.driver.get(net) if net else None
                    if driver and driver[0] in set_order:
                        if driver[0] not in depth:
                            pending.append(driver[0])
                        else:
                            best = max(best, depth[driver[0]] + 1)
                if pending:
                    stack.extend(pending)
                    continue
                depth[current] = best
                stack.pop()

        set_order = set(order)
        for instance in order:
            level(instance)
        order.sort(key=lambda i: (depth[i], i))
        for position, instance in enumerate(order):
            index[instance] = position

        loads = {}
        for instance in order:
            master, pins = self.start.instances[instance]
            for pin in self.design.cells[master].inputs:
                if pins.get(pin):
                    loads.setdefault(pins[pin], []).append((instance, pin))
        sink_nets = {}
        targets = []
        for number, (label, target_net, instance, pin) in enumerate(self.points):
            net = start_net(self.start, instance, pin)
            sink_nets.setdefault(net, []).append(number)
            targets.append(self.target_values[target_net])
        current = [evaluator.values[start_net(self.start, i, p)] for _, _, i, p in self.points]
        distance = [bin(c ^ t).count("1") for c, t in zip(current, targets)]

        def propagate(overrides, pin_override):
            changed = dict(overrides)
            queue = set()
            for net in overrides:
                for instance, _ in loads.get(net, []):
                    queue.add(index[instance])
            if pin_override:
                queue.add(index[pin_override[0]])
            while queue:
                position = min(queue)
                queue.remove(position)
                instance = order[position]
                master, pins = self.start.instances[instance]
                inputs = {}
                for pin in self.design.cells[master].inputs:
                    net = pins.get(pin)
                    if pin_override and pin_override[0] == instance and pin_override[1] == pin:
                        inputs[pin] = pin_override[2]
                    elif net is None:
                        inputs[pin] = 0
                    else:
                        inputs[pin] = changed.get(net, evaluator.values.get(net, 0))
                output_pin = next(iter(self.design.cells[master].outputs))
                output = pins.get(output_pin)
                value = evaluator.gate(master, inputs)
                if value != changed.get(output, evaluator.values.get(output)):
                    changed[output] = value
                    for load, _ in loads.get(output, []):
                        queue.add(index[load])
            return changed

        def score(changed, direct=None):
            gain = 0
            fixed = 0
            for net, numbers in sink_nets.items():
                if net not in changed:
                    continue
                for number in numbers:
                    new = bin(changed[net] ^ targets[number]).count("1")
                    if distance[number] == 0 and new:
                        return None
                    gain += distance[number] - new
                    fixed += distance[number] > 0 and new == 0
            if direct is not None:
                number, value = direct
                new = bin(value ^ targets[number]).count("1")
                if distance[number] == 0 and new:
                    return None
                gain += distance[number] - new
                fixed += distance[number] > 0 and new == 0
            return gain, fixed

        best = None
        for name in sorted(values):
            value = values[name]
            cost = self.cost(name)
            # Whole nets
            for net in loads:
                driver = self.start.driver.get(net)
                if net in self.design.inputs.values() or driver is None:
                    continue
                if self.design.cells[self.start.instances[driver[0]][0]].sequential:
                    continue
                if value == evaluator.values.get(net):
                    continue
                result = score(propagate({net: value}, None))
                if result and result[0] > 0:
                    key = order_key(result[0], result[1], cost, 1, depth.get(driver[0], 0))
                    if best is None or key > best[0]:
                        best = (key, ("net", net, name))
            for net, numbers in sink_nets.items():
                if net in loads:
                    continue
                driver = self.start.driver.get(net)
                if driver is None or self.design.cells[self.start.instances[driver[0]][0]].sequential:
                    continue
                result = score({net: value})
                if result and result[0] > 0:
                    key = order_key(result[0], result[1], cost, 1, depth.get(driver[0], 0) + 1)
                    if best is None or key > best[0]:
                        best = (key, ("net", net, name))
            # Single pins
            for instance in order:
                master, pins = self.start.instances[instance]
                for pin in self.design.cells[master].inputs:
                    if pins.get(pin) is None or evaluator.values.get(pins[pin]) == value:
                        continue
                    result = score(propagate({}, (instance, pin, value)))
                    if result and result[0] > 0:
                        key = order_key(result[0], result[1], cost, 0, depth[instance])
                        if best is None or key > best[0]:
                            best = (key, ("pin", instance, pin, name))
            for number, (label, target_net, instance, pin) in enumerate(self.points):
                if instance is None:
                    continue
                result = score({}, (number, value))
                if result and result[0] > 0:
                    key = order_key(result[0], result[1], cost, 0, 1000)
                    if best is None or key > best[0]:
                        best = (key, ("pin", instance, pin, name))
        return best

    def apply(self, action, found):
        if action[0] == "net":
            _, net, name = action
            replacement = self.instantiate(name, found)
            for instance, (master, pins) in self.start.instances.items():
                for pin, connected in pins.items():
                    if connected == net and pin not in self.design.cells[master].outputs:
                        pins[pin] = replacement
        else:
            _, instance, pin, name = action
            self.start.instances[instance][1][pin] = self.instantiate(name, found)
        self.refresh()

    # Edits
    def new_net(self):
        name = f"{self.design.prefix}eco_net_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def new_cell(self, master, pins):
        name = f"{self.design.prefix}eco_cell_{self.cells_made}"
        self.cells_made += 1
        self.added.append(name)
        self.start.instances[name] = (master, pins)
        return name

    def merge(self):
        """An AOI21 of the start whose input B a new AND2 drives becomes an
        AOI22 on the AND2's inputs, a gate level less on the path."""
        merged = []
        self.start.index()
        for name in list(self.added):
            master, pins = self.start.instances[name]
            if not master.startswith("AND2x2_"):
                continue
            for gate, pin in list(self.start.loads.get(pins["Y"], [])):
                gate_master, gate_pins = self.start.instances[gate]
                if pin != "B" or gate in self.added or not gate_master.startswith("AOI21x1_"):
                    continue
                threshold = gate_master[len("AOI21x1_"):]
                self.new_cell("AOI22x1_" + threshold, {"A1": gate_pins["A1"], "A2": gate_pins["A2"],
                                                       "B1": pins["A"], "B2": pins["B"], "Y": gate_pins["Y"]})
                del self.start.instances[gate]
                merged.append(gate)
        self.start.index()
        for name in list(self.added):
            if not self.start.loads.get(self.start.instances[name][1]["Y"]):
                del self.start.instances[name]
                self.added.remove(name)
        self.refresh()
        return merged

    def remove_dead(self, original_loads):
        removed = []
        ports = {outer for _, outer in self.design.outputs.values()}
        while True:
            self.start.index()
            dead = []
            for name, (master, pins) in self.start.instances.items():
                cell = self.design.cells[master]
                if cell.sequential or not cell.outputs:
                    continue
                outputs = [pins.get(p) for p in cell.outputs]
                if any(n is not None and (self.start.loads.get(n) or n in ports) for n in outputs):
                    continue
                if name in self.added or any(original_loads.get(n) for n in outputs if n):
                    dead.append(name)
            if not dead:
                return removed
            for name in dead:
                del self.start.instances[name]
                if name in self.added:
                    self.added.remove(name)
                else:
                    removed.append(name)


# Orders of the candidate substitutions: the largest step toward the target
# first, or the steps that fix the most points, taken as near the points as
# they can be. The result with the fewest gate levels on its deepest point
# is kept, then the smallest. On release 1.1's netlist both orders give the
# same change (R24).
STRATEGIES = [
    ("nearest", lambda gain, fixed, cost, whole, level: (gain, fixed, -cost, whole, level)),
    ("latest", lambda gain, fixed, cost, whole, level: (fixed, level, gain, -cost, whole)),
]


# ======================================================================
# Change file and report
# ======================================================================


def copy_netlist(netlist):
    copy = Netlist(netlist.cells)
    copy.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    copy.index()
    return copy


def write_change(path, original, patched, added, new_nets):
    lines = ["# Gate change of the ECO, written by eco/eco_diff.py"]
    used = set()
    for name in added:
        used.update(n for n in patched.instances[name][1].values() if n)
    for net in new_nets:
        if net in used:
            lines.append(f"net {net}")
    for name in added:
        lines.append(f"cell {name} {patched.instances[name][0]}")
    for name in added:
        for pin, net in sorted(patched.instances[name][1].items()):
            if net:
                lines.append(f"pin {name} {pin} {net}")
    removed = []
    for name, (master, pins) in sorted(original.instances.items()):
        if name not in patched.instances:
            removed.append(name)
            continue
        new_pins = patched.instances[name][1]
        for pin in sorted(pins):
            if pins[pin] != new_pins.get(pin):
                lines.append(f"pin {name} {pin} {new_pins.get(pin) or '-'}")
    for name in removed:
        lines.append(f"remove {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return removed


def main():
    # The flow's router needs most of the machine, so a search that runs
    # away fails here instead of taking memory from it.
    resource.setrlimit(resource.RLIMIT_AS, (6 << 30, 6 << 30))
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args)
    results = []
    for strategy, order_key in STRATEGIES:
        start = copy_netlist(design.start)
        patch = Patch(design, start, seed=1)
        report = [f"strategy: {strategy}"]
        first = patch.differing()
        values, found = patch.pool()
        for step in range(200):
            if not patch.differing():
                break
            best = patch.search(values, order_key)
            if best is None:
                left = ", ".join(label for label, _, _, _ in patch.differing())
                sys.exit(f"eco_diff: no substitution brings these points nearer: {left}")
            key, action = best
            report.append(f"step {step + 1}: {' '.join(action[1:])}")
            print(report[-1], flush=True)
            patch.apply(action, found)
            values, found = patch.pool()
        else:
            sys.exit("eco_diff: the change did not converge in 200 steps")
        removed_cells = patch.remove_dead(design.start.loads)
        removed_cells += patch.merge()
        patch.refresh()
        if patch.differing():
            sys.exit("eco_diff: points differ after the dead gates were removed")
        deepest = patch.levels()
        size = (deepest, len(patch.added) + len(removed_cells), len(report))
        report.append(f"deepest point: {deepest} levels")
        print(f"strategy {strategy}: {len(patch.added)} cells added, {len(removed_cells)} removed, "
              f"{deepest} levels", flush=True)
        results.append((size, strategy, start, patch, report, removed_cells, first, found))

    size, strategy, start, patch, steps, removed_cells, first, found = min(results, key=lambda r: r[0])
    original = Patch(design, copy_netlist(design.start), seed=1)
    report = [f"compared points: {len(design.sinks(start))}, differing before the change: {len(first)}",
              f"deepest point before the change: {original.levels()} levels"]
    for label, _, _, _ in first:
        report.append(f"  differs: {label}")
    for name in sorted(found):
        report.append(f"  {name} is carried by {found[name][0]}")
    for other in results:
        report.append(f"strategy {other[1]}: {len(other[3].added)} cells added, {len(other[5])} removed, "
                      f"{other[0][0]} levels")
    report += steps

    # Fresh patterns, so that a match that rests on the first draw's
    # don't-care set alone fails here.
    check = Patch(design, start, seed=2)
    late = check.differing()
    if late:
        sys.exit(f"eco_diff: {len(late)} points differ on a second draw of patterns: {late[0][0]}")

    removed = write_change(args.change, design.start, start, patch.added, patch.new_nets)
    if sorted(removed) != sorted(removed_cells):
        sys.exit("eco_diff: removed cells disagree")
    report.append(f"cells added: {len(patch.added)}")
    masters = {}
    for name in patch.added:
        masters[start.instances[name][0]] = masters.get(start.instances[name][0], 0) + 1
    for master in sorted(masters):
        report.append(f"  {masters[master]:3d} {master}")
    report.append(f"cells removed: {len(removed)}")
    for name in removed:
        report.append(f"  {name} {design.start.instances[name][0]}")
    report.append(f"points equal on both draws of {PATTERNS} patterns: {len(design.sinks(start))}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Logic cones of a functional ECO"""

import argparse
import fnmatch
import glob
import gzip
import heapq
import os
import random
import re
import sys
import time
import traceback
from collections import Counter, defaultdict

# Cones that the ECO is planned to replace, by the names of their endpoints
PLANNED_CONES = [
    ("register decode", ["u_register_file.write_*", "u_register_file.ahb_hresp*", "u_register_file.ahb_hreadyout*",
                         "u_register_file.u_*_gate.u_cell"]),
    ("read mux", ["u_register_file.ahb_hrdata*"]),
    ("staging bits", ["u_register_file.staging*"]),
    ("commit and configuration shadow bits", ["u_register_file.commit_*", "u_config_shadow.*",
                                              "u_phase_sequencer.*config*"]),
    ("search-space dividend", ["u_candidate_combiner.u_search_space.quotient*",
                               "u_candidate_combiner.u_search_space.remainder*"]),
    ("first-ECCE adder", ["u_candidate_combiner.slot_first*", "u_candidate_combiner.epdcch_candidate_ecce*"]),
    ("combiner size select", ["u_candidate_combiner.u_llr_gather.length*", "u_candidate_combiner.u_llr_gather.segment_left*",
                              "u_candidate_combiner.*length*"]),
]
OTHER_CONE = "other (not a planned cone)"

# The database's flops have scan pins and the chains end on scan ports; the
# function leaves both out
SCAN_PINS = {"SI", "SE"}
SCAN_PORTS = ["scan_out*"]

INVERTER_MASTER = "INVx1_ASAP7_75t_L"
NEW_CELL = "eco1_cell_{}"
NEW_NET = "eco1_net_{}"
CONSTANTS = {"1'b0": 0, "1'b1": 1}

# A net whose value is the same in all but RARE patterns is rare; the
# solver then looks for patterns that set it to the other value
RANDOM_PATTERNS = 16384
RARE = 32
CUBES = 16
SAMPLES = 4
CONFLICT_LIMIT = 2000
DERIVATIONS = 3


class ConeError(Exception):
    pass


def fail(message):
    raise ConeError(message)


def progress(message):
    print(f"eco cones: {message}", flush=True)


def describe(key):
    if key[0] == "port":
        return f"port {key[1]}"
    return f"{key[1]}/{key[2]}"


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.expressions = {}
        self.kind = "logic"
        self.clock_pins = set()
        self.next_state = None
        self.trees = {}
        self.functions = {}
        self.inputs = []
        self.outputs = []

    def settle(self):
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction == "output")
        if self.kind == "logic" and any(pin not in self.expressions for pin in self.outputs):
            self.kind = "macro"
        if self.kind in ("clock_gate", "macro"):
            self.clock_pins = {pin for pin in self.inputs if pin.lower() == "clk"}

    def tree(self, pin):
        if pin not in self.trees:
            self.trees[pin] = parse_function(self.expressions[pin], self.inputs)
        return self.trees[pin]

    def function(self, pin):
        """The output as a function of the inputs on bit-parallel integers."""
        if pin not in self.functions:
            body = python_expression(self.tree(pin))
            self.functions[pin] = eval(f"lambda {', '.join(self.inputs + ['mask'])}: {body}")
        return self.functions[pin]


LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus|direction|function|next_state|clocked_on|ff|latch|statetable|clock_gating_integrated_cell)'
    r'\s*([:(])\s*(?:"([^"]*)"|([^";)]*))', re.M)


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        master = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            key = match.group(1)
            value = (match.group(3) if match.group(3) is not None else match.group(4)).strip()
            if key == "cell":
                master = masters.setdefault(value, Master(value))
                pin = None
            elif master is None:
                continue
            elif key in ("pin", "bus"):
                pin = value
            elif key == "direction" and pin is not None:
                master.directions[pin] = value
            elif key == "function" and pin is not None:
                master.expressions[pin] = value
            elif key == "ff":
                master.kind = "register"
            elif key in ("latch", "statetable") and master.kind == "logic":
                master.kind = "latch"
            elif key == "clock_gating_integrated_cell":
                master.kind = "clock_gate"
            elif key == "next_state":
                master.next_state = value
            elif key == "clocked_on":
                master.clock_pins = set(re.findall(r"[A-Za-z_]\w*", value))
    for master in masters.values():
        master.settle()
    return masters


def library_paths(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for flavour in ("LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*")))
    paths += [os.path.join(folder, "fakeram7_256x256.lib"), os.path.join(folder, "fakeram_256x128.lib")]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or len(paths) < 10:
        fail(f"Liberty files missing under {folder}: {missing}")
    return paths


def parse_function(text, pins):
    """A Liberty function as a tree of ("and", ...), ("or", ...), ("xor", a, b),
    ("not", a), ("pin", name) and ("constant", bit)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"Liberty function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = disjunction()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            result = ("constant", int(token))
        elif token in pins:
            result = ("pin", token)
        else:
            fail(f"Liberty function {text!r} names {token!r}, which is no input pin")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if position != len(tokens):
        fail(f"unparsed Liberty function {text!r}")
    return tree


def python_expression(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "constant":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"({python_expression(tree[1])} ^ mask)"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(part) for part in tree[1:]) + ")"


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)", re.S)


def def_name(escaped):
    """The DEF spelling of an escaped Verilog identifier."""
    return re.sub(r"([\[\]/])", r"\\\1", escaped[1:])


class Netlist:
    """A flat netlist. Nets and instances go by their DEF names, port bits
    as name[index], constants as 1'b0 and 1'b1."""

    def __init__(self, path=None):
        self.path = path
        self.masters = {}
        self.connections = {}
        self.inputs = []
        self.outputs = []
        self.port_nets = {}
        if path:
            self._read(path)

    def copy(self):
        duplicate = Netlist()
        duplicate.path = self.path
        duplicate.masters = dict(self.masters)
        duplicate.connections = {cell: dict(pins) for cell, pins in self.connections.items()}
        duplicate.inputs = list(self.inputs)
        duplicate.outputs = list(self.outputs)
        duplicate.port_nets = dict(self.port_nets)
        return duplicate

    def nets(self):
        found = set(self.port_nets.values())
        for pins in self.connections.values():
            found.update(pins.values())
        return found

    def _read(self, path):
        if not os.path.isfile(path):
            fail(f"netlist {path} not found")
        with open(path) as handle:
            text = handle.read()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, constant, name, number, other = match.groups()
            if escaped:
                self.tokens.append(("name", def_name(escaped)))
            elif constant:
                self.tokens.append(("constant", constant))
            elif name:
                self.tokens.append(("name", name))
            elif number:
                self.tokens.append(("number", number))
            elif other:
                self.tokens.append(("symbol", other))
        self.position = 0
        self.widths = {}
        aliases = {}
        modules = 0
        while self.position < len(self.tokens):
            kind, word = self._take()
            if word == "module":
                modules += 1
                self._take("name")
                self._skip_past(";")
            elif word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                left = self._expression()
                self._take("symbol", "=")
                right = self._expression()
                self._take("symbol", ";")
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                aliases.update(zip(left, right))
            elif word == "endmodule":
                continue
            elif kind == "name":
                self._instance(word)
            else:
                fail(f"{path}: unparsed text at {word!r} ({self._where()})")
        if modules != 1:
            fail(f"{path}: {modules} modules, where one flat module is expected")
        del self.tokens

        # Resolve assigned nets to their sources
        def resolve(net):
            seen = set()
            while net in aliases:
                if net in seen:
                    fail(f"{path}: assign loop through {net}")
                seen.add(net)
                net = aliases[net]
            return net

        for pins in self.connections.values():
            for pin, net in pins.items():
                pins[pin] = resolve(net)
        self.port_nets = {port: resolve(port) for port in self.inputs + self.outputs}

    def _where(self):
        context = " ".join(word for _, word in self.tokens[max(0, self.position - 6):self.position + 4])
        return f"near '{context}'"

    def _take(self, kind=None, word=None):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (word and token[1] != word):
            fail(f"{self.path}: unparsed text at {token[1]!r} ({self._where()})")
        self.position += 1
        return token

    def _peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def _skip_past(self, symbol):
        while self._take()[1] != symbol:
            pass

    def _bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _declaration(self, direction):
        bounds = None
        if self._peek() == "[":
            self._take()
            high = int(self._take("number")[1])
            self._take("symbol", ":")
            low = int(self._take("number")[1])
            self._take("symbol", "]")
            bounds = (high, low)
        while True:
            name = self._take("name")[1]
            bits = [name]
            if bounds:
                bits = self.widths[name] = self._bits(name, *bounds)
            if direction == "input":
                self.inputs += bits
            elif direction == "output":
                self.outputs += bits
            elif direction == "inout":
                fail(f"{self.path}: inout port {name}")
            if self._take("symbol")[1] == ";":
                return

    def _expression(self):
        """Bits of an expression, most significant first."""
        kind, word = self._take()
        if word == "{":
            bits = []
            while True:
                bits += self._expression()
                if self._take("symbol")[1] == "}":
                    return bits
        if kind == "constant":
            width, value = word.split("'")
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"{self.path}: unknown bits in constant {word}")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if kind != "name":
            fail(f"{self.path}: unparsed expression at {word!r} ({self._where()})")
        if self._peek() == "[":
            self._take()
            high = low = int(self._take("number")[1])
            if self._peek() == ":":
                self._take()
                low = int(self._take("number")[1])
            self._take("symbol", "]")
            return self._bits(word, high, low)
        return self.widths.get(word, [word])

    def _instance(self, master):
        name = self._take("name")[1]
        if name in self.connections:
            fail(f"{self.path}: instance {name} twice")
        self._take("symbol", "(")
        pins = {}
        while self._peek() != ")":
            self._take("symbol", ".")
            pin = self._take("name")[1]
            self._take("symbol", "(")
            bits = self._expression() if self._peek() != ")" else []
            self._take("symbol", ")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if self._peek() == ",":
                self._take()
        self._take("symbol", ")")
        self._take("symbol", ";")
        self.masters[name] = master
        self.connections[name] = pins


# Connectivity, boundary and endpoints of one netlist

class Design:
    def __init__(self, netlist, library, label):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.masters = netlist.masters
        self.connections = netlist.connections
        unknown = sorted({master for master in self.masters.values() if master not in library})
        if unknown:
            fail(f"{label}: unknown cells {', '.join(unknown[:5])}")
        latches = sorted({master for master in self.masters.values() if library[master].kind == "latch"})
        if latches:
            fail(f"{label}: latches are not supported ({', '.join(latches)})")
        self.connect()
        self.boundary = self.find_boundary()
        self.endpoints = self.find_endpoints()

    def master(self, cell):
        return self.library[self.masters[cell]]

    def kind(self, cell):
        return self.master(cell).kind

    def connect(self):
        """Find every net's driver and loads, and order the logic cells."""
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.netlist.inputs:
            self.driver[self.netlist.port_nets[port]] = ("port", port)
        for cell, pins in self.connections.items():
            master = self.master(cell)
            for pin, net in pins.items():
                direction = master.directions.get(pin.split("[")[0])
                if direction == "output":
                    if net in CONSTANTS:
                        fail(f"{self.label}: output {cell}/{pin} drives a constant")
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers, {cell}/{pin} and {'/'.join(self.driver[net])}")
                    self.driver[net] = (cell, pin)
                elif direction == "input":
                    self.loads[net].append((cell, pin))
                else:
                    fail(f"{self.label}: pin {pin} of {cell} is not in the Liberty of {master.name}")
        for port in self.netlist.outputs:
            net = self.netlist.port_nets[port]
            if net not in self.driver and net not in CONSTANTS:
                fail(f"{self.label}: output port {port} has no driver")
        undriven = sorted(net for net in self.loads if net not in self.driver and net not in CONSTANTS)
        if undriven:
            cell, pin = self.loads[undriven[0]][0]
            fail(f"{self.label}: {len(undriven)} nets have loads but no driver, such as {undriven[0]} at {cell}/{pin}")
        self.order_logic()

    def order_logic(self):
        waiting = {}
        ready = []
        for cell, pins in self.connections.items():
            master = self.master(cell)
            if master.kind != "logic":
                continue
            missing = [pin for pin in master.inputs if pin not in pins]
            if missing:
                fail(f"{self.label}: input {missing[0]} of {cell} is not connected")
            waiting[cell] = sum(1 for pin in master.inputs if self.logic_driver(pins[pin]))
            if waiting[cell] == 0:
                ready.append(cell)
        self.order = []
        while ready:
            cell = ready.pop()
            self.order.append(cell)
            for pin in self.master(cell).outputs:
                for load, _ in self.loads.get(self.connections[cell].get(pin), ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.order) != len(waiting):
            stuck = sorted(cell for cell, count in waiting.items() if count > 0)
            fail(f"{self.label}: combinational loop through {stuck[0]} and {len(stuck) - 1} more cells")
        self.position = {cell: index for index, cell in enumerate(self.order)}

    def logic_driver(self, net):
        source = self.driver.get(net)
        if source is None:
            if net not in CONSTANTS:
                fail(f"{self.label}: net {net} has loads but no driver")
            return None
        cell = source[0]
        return cell if cell != "port" and self.kind(cell) == "logic" else None

    def find_boundary(self):
        """Input ports and the outputs of registers, clock gates and macros."""
        signals = {}
        for port in self.netlist.inputs:
            signals[("port", port)] = self.netlist.port_nets[port]
        for cell, pins in self.connections.items():
            master = self.master(cell)
            if master.kind == "logic":
                continue
            for pin, net in pins.items():
                if master.directions[pin.split("[")[0]] == "output":
                    signals[(master.kind, cell, pin)] = net
        return signals

    def find_endpoints(self):
        """Register data and clock pins, clock gate and macro inputs, output ports."""
        points = {}
        for port in self.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in SCAN_PORTS):
                points[("port", port)] = self.netlist.port_nets[port]
        for cell, pins in self.connections.items():
            master = self.master(cell)
            if master.kind == "logic":
                continue
            for pin in master.inputs:
                if master.kind == "register" and pin in SCAN_PINS:
                    continue
                role = "clock" if pin in master.clock_pins else master.kind
                bits = [name for name in pins if name.split("[")[0] == pin] or [pin]
                for bit in bits:
                    if bit not in pins:
                        fail(f"{self.label}: input {bit} of {cell} is not connected")
                    points[(role, cell, bit)] = pins[bit]
        return points

    def registers(self):
        return sorted(cell for cell in self.connections if self.kind(cell) == "register")

    def simulate(self, boundary_values, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for key, net in self.boundary.items():
            if key not in boundary_values:
                fail(f"{self.label}: boundary signal {describe(key)} has no value")
            values[net] = boundary_values[key]
        for cell in self.order:
            master = self.master(cell)
            pins = self.connections[cell]
            arguments = [values[pins[pin]] for pin in master.inputs]
            for pin in master.outputs:
                if pin in pins:
                    values[pins[pin]] = master.function(pin)(*arguments, mask)
        return values


# Structural identities: two nets with the same identity compute the same
# function of the boundary, whatever the buffers, sizes and pin order

class Structure:
    def __init__(self):
        self.identities = {}
        self.complement = {}
        self.projections = {}
        self.zero = self.intern(("constant", 0))
        self.one = self.intern(("constant", 1))
        self.complement[self.zero] = self.one
        self.complement[self.one] = self.zero

    def intern(self, key):
        identity = self.identities.get(key)
        if identity is None:
            identity = self.identities[key] = len(self.identities)
        return identity

    def negate(self, identity):
        negated = self.complement.get(identity)
        if negated is None:
            negated = self.intern(("not", identity))
            self.complement[identity] = negated
            self.complement[negated] = identity
        return negated

    def label(self, design):
        labels = {"1'b0": self.zero, "1'b1": self.one}
        for key, net in design.boundary.items():
            labels[net] = self.intern(key)
        for cell in design.order:
            master = design.master(cell)
            pins = design.connections[cell]
            inputs = [labels[pins[pin]] for pin in master.inputs]
            for pin in master.outputs:
                if pin in pins:
                    labels[pins[pin]] = self.gate(master, pin, inputs)
        return labels

    def gate(self, master, pin, inputs):
        variables = sorted(set(inputs))
        count = len(variables)
        mask = (1 << (1 << count)) - 1
        if count not in self.projections:
            self.projections[count] = [sum(1 << row for row in range(1 << count) if (row >> index) & 1)
                                       for index in range(count)]
        position = {identity: index for index, identity in enumerate(variables)}
        table = master.function(pin)(*[self.projections[count][position[identity]] for identity in inputs], mask)
        if table == 0:
            return self.zero
        if table == mask:
            return self.one
        if count == 1:
            return variables[0] if table == 0b10 else self.negate(variables[0])
        return self.intern(("gate", table, tuple(variables)))


# A small CDCL solver for finding patterns

class Solver:
    def __init__(self, seed):
        self.value = [0]
        self.level = [0]
        self.reason = [None]
        self.activity = [0.0]
        self.watches = defaultdict(list)
        self.trail = []
        self.limits = []
        self.head = 0
        self.heap = []
        self.bump = 1.0
        self.random = random.Random(seed)
        self.broken = False

    def variable(self):
        self.value.append(0)
        self.level.append(0)
        self.reason.append(None)
        self.activity.append(0.0)
        return len(self.value) - 1

    def literal_value(self, literal):
        value = self.value[abs(literal)]
        return value if literal > 0 else -value

    def assign(self, literal, reason):
        variable = abs(literal)
        self.value[variable] = 1 if literal > 0 else -1
        self.level[variable] = len(self.limits)
        self.reason[variable] = reason
        self.trail.append(literal)

    def add_clause(self, literals):
        clause = []
        for literal in dict.fromkeys(literals):
            if -literal in clause:
                return
            value = self.literal_value(literal)
            if value == 1 and self.level[abs(literal)] == 0:
                return
            if not (value == -1 and self.level[abs(literal)] == 0):
                clause.append(literal)
        if not clause:
            self.broken = True
        elif len(clause) == 1:
            self.assign(clause[0], None)
            if self.propagate() is not None:
                self.broken = True
        else:
            self.watches[clause[0]].append(clause)
            self.watches[clause[1]].append(clause)

    def propagate(self):
        value = self.value
        watches = self.watches
        trail = self.trail
        while self.head < len(trail):
            false_literal = -trail[self.head]
            self.head += 1
            watching = watches[false_literal]
            kept = []
            index = 0
            count = len(watching)
            while index < count:
                clause = watching[index]
                index += 1
                if clause[0] == false_literal:
                    clause[0], clause[1] = clause[1], false_literal
                first = clause[0]
                if (value[first] if first > 0 else -value[-first]) == 1:
                    kept.append(clause)
                    continue
                for position in range(2, len(clause)):
                    other = clause[position]
                    if (value[other] if other > 0 else -value[-other]) != -1:
                        clause[1], clause[position] = other, false_literal
                        watches[other].append(clause)
                        break
                else:
                    kept.append(clause)
                    if (value[first] if first > 0 else -value[-first]) == -1:
                        kept.extend(watching[index:])
                        watches[false_literal] = kept
                        return clause
                    variable = first if first > 0 else -first
                    value[variable] = 1 if first > 0 else -1
                    self.level[variable] = len(self.limits)
                    self.reason[variable] = clause
                    trail.append(first)
            watches[false_literal] = kept
        return None

    def analyze(self, conflict):
        seen = set()
        learned = [0]
        pending = 0
        current = len(self.limits)
        index = len(self.trail) - 1
        clause = conflict
        literal = None
        while True:
            for other in clause if literal is None else clause[1:]:
                variable = abs(other)
                if variable not in seen and self.level[variable] > 0:
                    seen.add(variable)
                    self.activity[variable] += self.bump
                    heapq.heappush(self.heap, (-self.activity[variable], variable))
                    if self.level[variable] == current:
                        pending += 1
                    else:
                        learned.append(other)
            while abs(self.trail[index]) not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            seen.discard(abs(literal))
            pending -= 1
            if pending == 0:
                break
            clause = self.reason[abs(literal)]
        learned[0] = -literal
        back = 0
        if len(learned) > 1:
            deepest = max(range(1, len(learned)), key=lambda position: self.level[abs(learned[position])])
            learned[1], learned[deepest] = learned[deepest], learned[1]
            back = self.level[abs(learned[1])]
        self.bump *= 1.05
        return learned, back

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = abs(literal)
            self.value[variable] = 0
            self.reason[variable] = None
        del self.trail[start:]
        del self.limits[level:]
        self.head = min(self.head, start)

    def solve(self, assumptions, decisions):
        """A model under the assumptions, deciding only the given variables:
        True with the values set, False if none, None past the limit."""
        if self.broken:
            return False
        self.backtrack(0)
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                conflicts += 1
                if not self.limits or conflicts > CONFLICT_LIMIT:
                    if not self.limits:
                        self.broken = True
                    self.backtrack(0)
                    return False if self.broken else None
                learned, back = self.analyze(conflict)
                self.backtrack(back)
                if len(learned) == 1:
                    self.assign(learned[0], None)
                else:
                    self.watches[learned[0]].append(learned)
                    self.watches[learned[1]].append(learned)
                    self.assign(learned[0], learned)
                continue
            if len(self.limits) < len(assumptions):
                assumption = assumptions[len(self.limits)]
                value = self.literal_value(assumption)
                if value == -1:
                    self.backtrack(0)
                    return False
                self.limits.append(len(self.trail))
                if value == 0:
                    self.assign(assumption, None)
                continue
            choice = self.pick(decisions)
            if choice is None:
                return True
            self.limits.append(len(self.trail))
            self.assign(choice if self.random.random() < 0.5 else -choice, None)

    def pick(self, decisions):
        while self.heap:
            _, variable = heapq.heappop(self.heap)
            if self.value[variable] == 0 and variable in decisions:
                return variable
        free = [variable for variable in decisions if self.value[variable] == 0]
        if not free:
            return None
        for variable in free:
            heapq.heappush(self.heap, (-self.activity[variable], variable))
        return self.random.choice(free)


class Encoder:
    """Clauses of a design's cones, added to a solver as they are needed."""

    def __init__(self, design, seed):
        self.design = design
        self.solver = Solver(seed)
        self.literals = {}
        self.inputs = {}
        true = self.solver.variable()
        self.solver.add_clause([true])
        self.literals["1'b1"] = true
        self.literals["1'b0"] = -true
        self.signal = {net: key for key, net in design.boundary.items()}

    def cone(self, net):
        """The literal of a net, and the input variables of its cone."""
        cells = []
        support = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            if current in CONSTANTS:
                continue
            cell = self.design.logic_driver(current)
            if cell is None:
                support.add(current)
                continue
            cells.append(cell)
            for pin in self.design.master(cell).inputs:
                source = self.design.connections[cell][pin]
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        for source in support:
            if source not in self.literals:
                self.literals[source] = self.solver.variable()
                self.inputs[self.literals[source]] = source
        for cell in sorted(cells, key=self.design.position.get):
            self.encode(cell)
        return self.literals[net], {self.literals[source] for source in support}

    def encode(self, cell):
        master = self.design.master(cell)
        pins = self.design.connections[cell]
        if all(pins.get(pin) in self.literals for pin in master.outputs if pin in pins):
            return
        for pin in master.outputs:
            if pin in pins:
                self.literals[pins[pin]] = self.tree(master.tree(pin), pins)

    def tree(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return self.literals[pins[node[1]]]
        if kind == "constant":
            return self.literals["1'b1"] if node[1] else self.literals["1'b0"]
        if kind == "not":
            return -self.tree(node[1], pins)
        parts = [self.tree(part, pins) for part in node[1:]]
        output = self.solver.variable()
        if kind == "and":
            for part in parts:
                self.solver.add_clause([-output, part])
            self.solver.add_clause([output] + [-part for part in parts])
        elif kind == "or":
            for part in parts:
                self.solver.add_clause([output, -part])
            self.solver.add_clause([-output] + parts)
        else:
            first, second = parts
            self.solver.add_clause([-output, first, second])
            self.solver.add_clause([-output, -first, -second])
            self.solver.add_clause([output, -first, second])
            self.solver.add_clause([output, first, -second])
        return output

    def cube(self, target, support):
        """Boundary values that force the target, once the solver has a model:
        the model's inputs are set in random order until propagation implies
        the target, and the cube keeps those that the implication used."""
        solver = self.solver
        model = {variable: solver.value[variable] for variable in support}
        solver.backtrack(0)
        solver.propagate()
        order = sorted(support)
        solver.random.shuffle(order)
        for variable in order:
            if solver.literal_value(target) == 1:
                break
            if solver.value[variable] != 0:
                continue
            solver.limits.append(len(solver.trail))
            solver.assign(variable if model[variable] > 0 else -variable, None)
            if solver.propagate() is not None:
                break
        if solver.literal_value(target) != 1:
            solver.backtrack(0)
            return model
        used = {}
        stack = [abs(target)]
        seen = set(stack)
        while stack:
            variable = stack.pop()
            reason = solver.reason[variable]
            if reason is None:
                if solver.level[variable] > 0:
                    used[variable] = solver.value[variable]
                continue
            for literal in reason[1:]:
                if abs(literal) not in seen:
                    seen.add(abs(literal))
                    stack.append(abs(literal))
        solver.backtrack(0)
        return used

    def key(self, variable):
        return self.signal[self.inputs[variable]]


# Patterns: random boundary values, then patterns that set each rare net to
# its rare value

class Patterns:
    def __init__(self, keys, count, seed):
        self.random = random.Random(seed)
        self.keys = sorted(keys)
        self.count = count
        self.random_count = count
        self.values = {key: self.random.getrandbits(count) for key in self.keys}

    @property
    def mask(self):
        return (1 << self.count) - 1

    def merge(self, other):
        for key in self.keys:
            self.values[key] |= other.values[key] << self.count
        self.count += other.count
        self.random_count += other.random_count

    def add(self, cubes):
        """Append SAMPLES patterns for every cube, random where it sets nothing."""
        count = len(cubes) * SAMPLES
        fixed = defaultdict(int)
        ones = defaultdict(int)
        block = (1 << SAMPLES) - 1
        for index, cube in enumerate(cubes):
            for key, bit in cube.items():
                fixed[key] |= block << (index * SAMPLES)
                if bit:
                    ones[key] |= block << (index * SAMPLES)
        for key in self.keys:
            values = (self.random.getrandbits(count) & ~fixed[key]) | ones[key]
            self.values[key] |= values << self.count
        self.count += count


def minority(value, count):
    ones = value.bit_count()
    return min(ones, count - ones)


class Justifier:
    def __init__(self, design, labels, shared, structure, seed):
        self.design = design
        self.labels = labels
        self.shared = shared
        self.constant = {structure.zero, structure.one}
        self.encoder = Encoder(design, seed)
        self.tried = set()
        self.impossible = set()
        self.undecided = set()

    def cubes(self, values, count):
        """Cubes for the rare nets not tried before. A rare net that the other
        netlist lacks gets up to CUBES of them, each excluded once found, so
        that a decode added or removed beside others gets its own patterns."""
        solver = self.encoder.solver
        found = []
        for net, value in values.items():
            if net in self.tried or self.labels.get(net) in self.constant or self.design.logic_driver(net) is None:
                continue
            if minority(value, count) >= RARE:
                continue
            self.tried.add(net)
            literal, support = self.encoder.cone(net)
            target = -literal if value.bit_count() * 2 > count else literal
            switch = solver.variable()
            for attempt in range(1 if self.labels[net] in self.shared else CUBES):
                result = solver.solve([switch, target], support)
                if result is None and attempt == 0:
                    self.undecided.add(net)
                if result is False and attempt == 0:
                    self.impossible.add(net)
                if result is not True:
                    break
                cube = self.encoder.cube(target, support)
                found.append({self.encoder.key(variable): int(bit > 0) for variable, bit in cube.items()})
                solver.add_clause([-switch] + [-variable if bit > 0 else variable for variable, bit in cube.items()])
            solver.add_clause([-switch])
        return found


def make_patterns(designs, labels, structure, seed, rounds=6):
    """Random patterns, then rounds of patterns for the rare nets of each design."""
    keys = set()
    for design in designs:
        keys.update(design.boundary)
    patterns = Patterns(keys, RANDOM_PATTERNS, seed)
    identities = [set(labels[design.label].values()) for design in designs]
    shared = identities[0] & identities[1]
    justifiers = [Justifier(design, labels[design.label], shared, structure, seed + index + 1)
                  for index, design in enumerate(designs)]
    values = [design.simulate(patterns.values, patterns.mask) for design in designs]
    for _ in range(rounds):
        cubes = []
        for justifier, design_values in zip(justifiers, values):
            cubes += justifier.cubes(design_values, patterns.count)
        if not cubes:
            break
        patterns.add(cubes)
        values = [design.simulate(patterns.values, patterns.mask) for design in designs]
    return patterns, values, justifiers


# Endpoint groups and register words

def endpoint_name(key):
    return key[1]


def cone_group(name):
    for group, patterns in PLANNED_CONES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return OTHER_CONE


GROUP_ORDER = [group for group, _ in PLANNED_CONES] + [OTHER_CONE]

REGISTER_NAME = re.compile(r"^(.*?)(?:\\\[(\d+)\\\])?(\$.*)?$")


def register_word(name):
    base, index, _ = REGISTER_NAME.match(name).groups()
    return base, int(index) if index is not None else -1


# The patch: new cells copied from the synthesis, endpoints reconnected

class Patch:
    def __init__(self, database, synthesis, labels, values, structure, count):
        self.database = database
        self.synthesis = synthesis
        self.structure = structure
        self.synthesis_labels = labels[synthesis.label]
        self.synthesis_values = values[synthesis.label]
        self.count = count
        self.mask = (1 << count) - 1
        self.realized = {}
        self.copies = {}
        self.nets = []
        self.cells = []
        self.registers = []
        self.disconnects = []
        self.connects = []
        self.group = None
        self.cell_group = {}
        self.seeds = defaultdict(list)
        self.index_database(labels[database.label], values[database.label])

    def index_database(self, labels, values):
        """Database nets by identity and by value, the sources before buffered copies."""
        def rank(net):
            source = self.database.driver.get(net)
            copy = source is not None and source[0] != "port" and self.database.kind(source[0]) == "logic" \
                and len(set(self.database.connections[source[0]][pin]
                            for pin in self.database.master(source[0]).inputs)) == 1
            return (copy, len(self.database.loads.get(net, ())), net)

        self.by_identity = {}
        self.by_value = {}
        for net in sorted(values, key=rank):
            if net in CONSTANTS or (net not in self.database.driver):
                continue
            self.by_identity.setdefault(labels[net], net)
            if minority(values[net], self.count) >= RARE:
                self.by_value.setdefault(values[net], net)

    def existing(self, net, complement=False):
        """A database net equal to a synthesis net (or to its complement)."""
        identity = self.synthesis_labels[net]
        if complement:
            identity = self.structure.complement.get(identity)
        found = self.by_identity.get(identity)
        if found is None:
            value = self.synthesis_values[net]
            if minority(value, self.count) >= RARE:
                found = self.by_value.get(value ^ self.mask if complement else value)
        return found

    def new_net(self):
        net = NEW_NET.format(len(self.nets) + 1)
        self.nets.append(net)
        return net

    def new_cell(self, master):
        cell = NEW_CELL.format(len(self.cells) + 1)
        self.cells.append((cell, master))
        self.cell_group[cell] = self.group
        return cell

    def lookup(self, net):
        if net not in self.realized:
            found = self.existing(net)
            if found is not None:
                self.realized[net] = found
        return self.realized.get(net)

    def realize(self, root):
        """A database net for a synthesis net, copying its cone down to nets
        that the database already has."""
        stack = [root]
        while stack:
            net = stack[-1]
            if self.lookup(net) is not None:
                stack.pop()
                continue
            cell = self.synthesis.logic_driver(net)
            if cell is None:
                fail(f"synthesis net {net} is a boundary signal without a database net")
            master = self.synthesis.master(cell)
            pins = self.synthesis.connections[cell]
            missing = [pins[pin] for pin in master.inputs if self.lookup(pins[pin]) is None]
            complement = self.existing(net, complement=True)
            if missing and complement is not None:
                inverter = self.new_cell(INVERTER_MASTER)
                self.connects.append((inverter, "A", complement))
                self.realized[net] = self.new_net()
                self.connects.append((inverter, "Y", self.realized[net]))
                stack.pop()
                continue
            if missing:
                stack.extend(missing)
                continue
            copy = self.copies.get(cell)
            if copy is None:
                copy = self.copies[cell] = self.new_cell(master.name)
                for pin in master.inputs:
                    self.connects.append((copy, pin, self.realized[pins[pin]]))
            output = next(pin for pin in master.outputs if pins.get(pin) == net)
            self.realized[net] = self.new_net()
            self.connects.append((copy, output, self.realized[net]))
            stack.pop()
        return self.realized[root]

    def add_registers(self, names):
        for name in names:
            self.group = cone_group(name)
            master = self.synthesis.master(name)
            self.registers.append([name, master.name, None])
            for pin in master.outputs:
                net = self.synthesis.connections[name].get(pin)
                if net is not None:
                    self.realized[net] = self.new_net()
                    self.connects.append((name, pin, self.realized[net]))
        for name in names:
            self.group = cone_group(name)
            master = self.synthesis.master(name)
            for pin in master.inputs:
                if pin not in master.clock_pins:
                    self.connects.append((name, pin, self.realize(self.synthesis.connections[name][pin])))

    def reconnect(self, key):
        """Move a changed endpoint onto its new function. An output port is
        moved by the input of the buffer that drives it."""
        self.group = cone_group(endpoint_name(key))
        target = self.realize(self.synthesis.endpoints[key])
        if key[0] == "port":
            source = self.database.driver.get(self.database.endpoints[key])
            master = self.database.master(source[0]) if source and source[0] != "port" else None
            if master is None or master.kind != "logic" or master.inputs != ["A"] or master.tree(source[1]) != ("pin", "A"):
                fail(f"output port {key[1]} changes, and no buffer drives it")
            cell, pin = source[0], "A"
        else:
            cell, pin = key[1], key[2]
        self.disconnects.append((cell, pin))
        self.connects.append((cell, pin, target))
        self.seeds[self.group].append(self.database.connections[cell][pin])

    def commands(self, removed):
        lines = [("eco_net", net) for net in self.nets]
        lines += [("eco_cell", cell, master) for cell, master in self.cells]
        lines += [("eco_register", name, master, sibling) for name, master, sibling in self.registers]
        lines += [("eco_disconnect", cell, pin) for cell, pin in self.disconnects]
        lines += [("eco_connect", cell, pin, net) for cell, pin, net in self.connects]
        lines += [("eco_remove", cell) for cell in removed]
        return lines


# The change list applied to a copy of the database netlist

def apply_changes(netlist, library, commands):
    edited = netlist.copy()
    existing_nets = edited.nets()
    new_nets = set()
    registers = set()
    for command in commands:
        verb, name = command[0], command[1]
        if verb == "eco_net":
            if name in existing_nets or name in new_nets:
                fail(f"eco_net {name}: the net exists")
            new_nets.add(name)
        elif verb in ("eco_cell", "eco_register"):
            master = library.get(command[2])
            wanted = "logic" if verb == "eco_cell" else "register"
            if name in edited.masters or master is None or master.kind != wanted:
                fail(f"{verb} {name} {command[2]}: the instance exists or the master is no {wanted} cell")
            edited.masters[name] = command[2]
            edited.connections[name] = {}
            if verb == "eco_register":
                registers.add(name)
                sibling = command[3]
                if sibling is None:
                    continue
                if sibling not in netlist.masters or library[netlist.masters[sibling]].kind != "register":
                    fail(f"eco_register {name}: sibling {sibling} is no register of the database")
                clock = next(iter(library[netlist.masters[sibling]].clock_pins))
                edited.connections[name][next(iter(master.clock_pins))] = netlist.connections[sibling][clock]
        elif verb == "eco_disconnect":
            if command[2] not in edited.connections.get(name, {}):
                fail(f"eco_disconnect {name} {command[2]}: no such connection")
            del edited.connections[name][command[2]]
        elif verb == "eco_connect":
            pin, net = command[2], command[3]
            if name not in edited.connections:
                fail(f"eco_connect {name} {pin}: no such instance")
            master = library[edited.masters[name]]
            if pin.split("[")[0] not in master.directions or pin in edited.connections[name]:
                fail(f"eco_connect {name} {pin}: no such pin, or it is connected")
            if name in registers and (pin in master.clock_pins or pin in SCAN_PINS):
                fail(f"eco_connect {name} {pin}: the layout clocks and stitches new registers")
            if net not in existing_nets and net not in new_nets:
                fail(f"eco_connect {name} {pin} {net}: no such net")
            edited.connections[name][pin] = net
        elif verb == "eco_remove":
            if name not in netlist.masters or library[netlist.masters[name]].kind != "logic":
                fail(f"eco_remove {name}: no logic cell of the database")
            del edited.masters[name]
            del edited.connections[name]
        else:
            fail(f"unknown change {verb}")
    return edited


def dead_cells(netlist, library, seeds):
    """Cells of the database whose every load is gone, by group, transitively."""
    loads = Counter()
    driver = {}
    for cell, pins in netlist.connections.items():
        master = library[netlist.masters[cell]]
        for pin, net in pins.items():
            if master.directions[pin.split("[")[0]] == "output":
                driver[net] = cell
            else:
                loads[net] += 1
    for port in netlist.outputs:
        loads[netlist.port_nets[port]] += 1
    removed = {}
    for group in GROUP_ORDER:
        stack = list(seeds.get(group, ()))
        while stack:
            net = stack.pop()
            cell = driver.get(net)
            if loads[net] > 0 or cell is None or cell in removed or cell.startswith(NEW_CELL.format("")):
                continue
            master = library[netlist.masters[cell]]
            pins = netlist.connections[cell]
            if master.kind != "logic" or any(loads[pins[pin]] > 0 for pin in master.outputs if pin in pins):
                continue
            removed[cell] = group
            for pin in master.inputs:
                loads[pins[pin]] -= 1
                stack.append(pins[pin])
    return removed


# Siblings: an existing register of the same word below the same clock gate,
# the one whose nets lie closest to the new register's

def neighbourhood(netlist, library, loads, cell, radius=2, fanout_limit=32):
    nets = set()
    cells = {cell}
    frontier = [cell]
    for _ in range(radius):
        following = []
        for current in frontier:
            master = library[netlist.masters[current]]
            for pin, net in netlist.connections[current].items():
                if pin in master.clock_pins or pin in SCAN_PINS or len(loads.get(net, ())) > fanout_limit:
                    continue
                nets.add(net)
                for other in loads.get(net, ()):
                    if other not in cells:
                        cells.add(other)
                        following.append(other)
        frontier = following
    return nets


def choose_siblings(patch, netlist, library, database_labels, synthesis_labels):
    loads = defaultdict(list)
    for cell, pins in netlist.connections.items():
        for net in pins.values():
            loads[net].append(cell)
    registers = patch.database.registers()
    by_word = defaultdict(list)
    for cell in registers:
        by_word[register_word(cell)[0]].append(cell)
    notes = {}
    def clock(design, labels, cell):
        return labels[design.endpoints[("clock", cell, next(iter(design.master(cell).clock_pins)))]]

    for entry in patch.registers:
        name = entry[0]
        source = clock(patch.synthesis, synthesis_labels, name)
        below = [cell for cell in registers if clock(patch.database, database_labels, cell) == source]
        if not below:
            fail(f"new register {name}: no register of the database shares its clock")
        word = register_word(name)[0]
        candidates = [cell for cell in by_word.get(word, ()) if cell in below]
        if not candidates:
            notes[name] = "a new word: no register of its own word below its clock gate"
            candidates = below
        near = neighbourhood(netlist, library, loads, name)

        def closeness(cell):
            shared = len(near & neighbourhood(netlist, library, loads, cell))
            return (-shared, register_word(cell)[1], cell)

        entry[2] = min(candidates, key=closeness)
    return notes


# Boundary matching and comparison

def register_behaviour(master):
    data = [pin for pin in master.inputs if pin not in master.clock_pins and pin not in SCAN_PINS]
    if len(data) != 1 or master.next_state is None:
        fail(f"register {master.name} has no single data pin")
    body = python_expression(parse_function(master.next_state, master.inputs))
    next_state = eval(f"lambda {', '.join(master.inputs + ['mask'])}: {body}")
    table = tuple(next_state(**{pin: 0 for pin in master.inputs if pin != data[0]}, **{data[0]: bit}, mask=1) & 1
                  for bit in (0, 1))
    outputs = tuple((pin, master.expressions.get(pin)) for pin in master.outputs)
    return data[0], table, outputs


def match_boundaries(database, synthesis):
    """The new registers; every other boundary signal must match by name."""
    only_database = sorted(set(database.boundary) - set(synthesis.boundary))
    only_synthesis = sorted(set(synthesis.boundary) - set(database.boundary))
    new_registers = sorted({key[1] for key in only_synthesis if key[0] == "register"})
    unmatched = [key for key in only_synthesis if key[0] != "register"] + only_database
    if unmatched:
        fail(f"{len(unmatched)} unmatched boundary signals, such as {', '.join(describe(key) for key in unmatched[:4])}")
    for cell in database.registers():
        if register_behaviour(database.master(cell)) != register_behaviour(synthesis.master(cell)):
            fail(f"register {cell} is a {database.masters[cell]} in the database and a "
                 f"{synthesis.masters[cell]} in the synthesis, which behave differently")
    for cell in new_registers:
        register_behaviour(synthesis.master(cell))
    return new_registers


def compare(database, synthesis, labels, values, new_registers):
    """Changed endpoints, and counts of those proved equal by structure or
    found equal by simulation."""
    database_labels, synthesis_labels = labels[database.label], labels[synthesis.label]
    database_values, synthesis_values = values[database.label], values[synthesis.label]
    new = set(new_registers)
    extra = [key for key in synthesis.endpoints if key not in database.endpoints and key[1] not in new]
    missing = [key for key in database.endpoints if key not in synthesis.endpoints]
    if extra or missing:
        fail(f"endpoints differ beyond the new registers: {', '.join(describe(key) for key in (extra + missing)[:4])}")
    changed = []
    structural = simulated = 0
    for key, net in database.endpoints.items():
        other = synthesis.endpoints[key]
        if database_labels[net] == synthesis_labels[other]:
            structural += 1
        elif database_values[net] == synthesis_values[other]:
            simulated += 1
        else:
            changed.append(key)
    clocks = [key for key in changed if key[0] == "clock"]
    if clocks:
        fail(f"{len(clocks)} registers or gates change their clock, such as {describe(clocks[0])}")
    changed.sort(key=lambda key: (GROUP_ORDER.index(cone_group(endpoint_name(key))), key))
    return changed, structural, simulated


def verify(database, synthesis, library, commands, seed):
    """Apply the changes to the database netlist and compare every endpoint
    with the synthesis, on patterns of their own."""
    edited = Design(apply_changes(database.netlist, library, commands), library, "edited database")
    for what, ours, theirs in (("boundary signals", edited.boundary, synthesis.boundary),
                               ("endpoints", edited.endpoints, synthesis.endpoints)):
        differ = sorted(set(ours) ^ set(theirs))
        if differ:
            fail(f"the edited netlist and the synthesis differ in {len(differ)} {what}, such as {describe(differ[0])}")
    structure = Structure()
    labels = {design.label: structure.label(design) for design in (synthesis, edited)}
    patterns, (synthesis_values, edited_values), _ = make_patterns([synthesis, edited], labels, structure, seed)
    mismatches = [key for key, net in sorted(synthesis.endpoints.items())
                  if synthesis_values[net] != edited_values[edited.endpoints[key]]]
    return mismatches, edited, patterns


# Outputs

def read_def_names(path):
    """Instance and net names of a DEF."""
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    instances, nets = set(), set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = instances
            elif line.startswith("NETS"):
                section = nets
            elif line.startswith("END "):
                section = None
            elif section is not None and line.startswith("    - "):
                section.add(line.split()[1])
    if not instances or not nets:
        fail(f"DEF {path} has no components or no nets")
    return instances, nets


def check_def_names(path, commands):
    """Every database name in the changes, as the DEF spells it."""
    instances, nets = read_def_names(path)
    new = {command[1] for command in commands if command[0] in ("eco_net", "eco_cell", "eco_register")}
    named = []
    for command in commands:
        if command[0] == "eco_register":
            named.append((command[3], instances))
        elif command[0] in ("eco_disconnect", "eco_remove"):
            named.append((command[1], instances))
        elif command[0] == "eco_connect":
            named += [(command[1], instances), (command[3], nets)]
    missing = [name for name, known in named if name not in new and name not in known]
    if missing:
        fail(f"{len(missing)} names of the changes are not in {path}, such as {missing[0]}")


def tcl_word(name):
    if re.search(r"[{}\s]", name):
        fail(f"name {name!r} cannot be braced as one Tcl word")
    return "{" + name + "}"


def write_changes(path, commands):
    with open(path, "w") as handle:
        for command in commands:
            if any(part is None for part in command):
                fail(f"incomplete change {command}")
            handle.write(" ".join([command[0]] + [tcl_word(part) for part in command[1:]]) + "\n")


def bit_ranges(indices):
    indices = sorted(set(indices))
    ranges = []
    for index in indices:
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(str(low) if low == high else f"{low}-{high}" for low, high in ranges)


def describe_words(keys):
    """Endpoints by register word and pin, such as u_a.b[0-3,7] D."""
    words = defaultdict(list)
    for key in keys:
        if key[0] == "port":
            base, index = REGISTER_NAME.match(key[1].replace("[", "\\[").replace("]", "\\]")).groups()[:2]
            words[(base, "port")].append(int(index) if index else -1)
        else:
            base, index = register_word(key[1])
            words[(base, key[2])].append(index)
    lines = []
    for (base, pin), indices in sorted(words.items()):
        bits = [index for index in indices if index >= 0]
        name = base.replace("\\", "") + (f"[{bit_ranges(bits)}]" if bits else "")
        lines.append(f"{name} {pin}")
    return lines


def write_report(path, facts):
    lines = ["Logic cones of the ECO", ""]
    lines += [f"Database netlist    {facts['database']}", f"Patched synthesis   {facts['synthesis']}", ""]
    lines += ["Comparison",
              f"  patterns                {facts['random']:,} random, {facts['solved']:,} from the solver, "
              f"{facts['patterns']:,} in all"]
    if facts["derivations"] > 1:
        lines.append(f"  derivations             {facts['derivations']}, the later ones with the self-check's patterns added")
    for label, justifier in facts["justifiers"]:
        lines.append(f"  rare nets, {label:<12} {len(justifier.tried):,} tried: {len(justifier.impossible):,} constant, "
                     f"{len(justifier.undecided):,} undecided within {CONFLICT_LIMIT} conflicts")
    lines += [f"  endpoints               {facts['endpoints']:,} matched",
              f"    equal by structure    {facts['structural']:,}",
              f"    equal in simulation   {facts['simulated']:,}, a match that sign-off's equivalence check proves",
              f"    changed               {len(facts['changed']):,}",
              f"  new registers           {len(facts['registers']):,}", ""]

    lines += ["Changed endpoints by cone", ""]
    lines.append(f"  {'cone':<40} {'endpoints':>9} {'added':>6} {'removed':>8}")
    totals = Counter()
    for group in GROUP_ORDER:
        keys = [key for key in facts["changed"] if cone_group(endpoint_name(key)) == group]
        registers = [entry for entry in facts["registers"] if cone_group(entry[0]) == group]
        added = sum(1 for cell, cell_group in facts["cell_group"].items() if cell_group == group) + len(registers)
        removed = sum(1 for cell_group in facts["removed"].values() if cell_group == group)
        if not keys and not registers and not added and not removed:
            continue
        totals.update({"endpoints": len(keys), "added": added, "removed": removed})
        lines.append(f"  {group:<40} {len(keys):>9} {added:>6} {removed:>8}")
        for line in describe_words(keys):
            lines.append(f"      {line}")
        if registers:
            lines.append(f"      new: {', '.join(describe_words([('register', entry[0], 'D') for entry in registers]))}")
    lines.append(f"  {'total':<40} {totals['endpoints']:>9} {totals['added']:>6} {totals['removed']:>8}")
    if any(cone_group(endpoint_name(key)) == OTHER_CONE for key in facts["changed"]):
        lines.append("  Endpoints outside the planned cones change, and each needs its reason in the run record.")
    lines.append("")

    lines += ["Masters of the added cells", ""]
    masters = Counter(master for _, master in facts["cells"]) + Counter(entry[1] for entry in facts["registers"])
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {count:>5}  {master}")
    lines.append("")

    lines += ["New registers", ""]
    lines.append(f"  {'register':<48} {'sibling':<48}")
    for name, master, sibling in facts["registers"]:
        lines.append(f"  {name:<48} {sibling:<48}")
        if name in facts["notes"]:
            lines.append(f"      {facts['notes'][name]}")
    lines.append("")

    lines += ["Totals",
              f"  cells added         {len(facts['cells']) + len(facts['registers']):,} "
              f"({len(facts['cells']):,} logic cells, {len(facts['registers']):,} registers)",
              f"  cells removed       {len(facts['removed']):,}",
              f"  nets added          {len(facts['nets']):,}", ""]
    lines += ["Self-check",
              f"  The changes applied to the database netlist give {facts['edited_cells']:,} cells, and all "
              f"{facts['checked']:,} endpoints equal the patched synthesis on {facts['check_patterns']:,} patterns "
              f"of their own ({facts['check_solved']:,} from the solver).", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database, to check the names against")
    parser.add_argument("--synthesis", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--out", required=True, help="folder for changes.tcl and cones.txt")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    # Clear an earlier result, so that a failed run leaves none behind
    for name in ("changes.tcl", "cones.txt"):
        if os.path.exists(os.path.join(arguments.out, name)):
            os.remove(os.path.join(arguments.out, name))

    # Read the libraries and both netlists
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the Liberty files cannot be found")
    library = read_liberty(library_paths(flow_home))
    database = Design(Netlist(arguments.database), library, "database")
    synthesis = Design(Netlist(arguments.synthesis), library, "synthesis")
    progress(f"database {len(database.masters):,} cells, synthesis {len(synthesis.masters):,} cells")

    # Match the boundaries and simulate both netlists on them
    new_registers = match_boundaries(database, synthesis)
    structure = Structure()
    labels = {design.label: structure.label(design) for design in (database, synthesis)}
    patterns, simulated, justifiers = make_patterns([database, synthesis], labels, structure, arguments.seed)
    progress(f"{patterns.count:,} patterns, {patterns.count - patterns.random_count:,} of them from the solver")

    # Derive the changes and check them on patterns of their own. Where the
    # check finds an endpoint that the derivation missed, its patterns join
    # the derivation's and the changes are derived again.
    for derivation in range(1, DERIVATIONS + 1):
        values = {database.label: simulated[0], synthesis.label: simulated[1]}
        changed, structural, equal = compare(database, synthesis, labels, values, new_registers)
        progress(f"{len(changed)} changed endpoints and {len(new_registers)} new registers")

        # Copy the new cones and sweep the old ones
        patch = Patch(database, synthesis, labels, values, structure, patterns.count)
        patch.add_registers(new_registers)
        for key in changed:
            patch.reconnect(key)
        draft = apply_changes(database.netlist, library, patch.commands([]))
        removed = dead_cells(draft, library, patch.seeds)
        notes = choose_siblings(patch, draft, library, labels[database.label], labels[synthesis.label])
        changes = patch.commands(list(removed))
        progress(f"{len(patch.cells)} cells and {len(patch.registers)} registers added, {len(removed)} cells removed")

        # Check the result before writing it
        mismatches, edited, check_patterns = verify(database, synthesis, library, changes,
                                                    arguments.seed + 100 * derivation)
        if not mismatches:
            break
        progress(f"self-check: {len(mismatches)} endpoints differ, such as {describe(mismatches[0])}")
        if derivation == DERIVATIONS:
            fail(f"{len(mismatches)} endpoints of the edited netlist differ from the synthesis, "
                 f"such as {', '.join(describe(key) for key in mismatches[:4])}")
        patterns.merge(check_patterns)
        simulated = [design.simulate(patterns.values, patterns.mask) for design in (database, synthesis)]
    progress(f"self-check passed on {check_patterns.count:,} patterns")
    if arguments.def_file:
        check_def_names(arguments.def_file, changes)
        progress(f"every database name of the changes is in {arguments.def_file}")

    os.makedirs(arguments.out, exist_ok=True)
    write_changes(os.path.join(arguments.out, "changes.tcl"), changes)
    write_report(os.path.join(arguments.out, "cones.txt"), {
        "database": arguments.database, "synthesis": arguments.synthesis,
        "random": patterns.random_count, "solved": patterns.count - patterns.random_count, "patterns": patterns.count,
        "justifiers": [(justifier.design.label, justifier) for justifier in justifiers],
        "endpoints": len(database.endpoints), "structural": structural, "simulated": equal, "changed": changed,
        "registers": patch.registers, "cells": patch.cells, "nets": patch.nets, "cell_group": patch.cell_group,
        "removed": removed, "notes": notes, "edited_cells": len(edited.masters), "checked": len(edited.endpoints),
        "check_patterns": check_patterns.count, "check_solved": check_patterns.count - check_patterns.random_count,
        "derivations": derivation})
    progress(f"wrote {arguments.out}/changes.tcl and cones.txt in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ConeError as error:
        print(f"ECO CONES FAILED: {error}", flush=True)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("ECO CONES FAILED: the script crashed", flush=True)
        sys.exit(1)

"""Gate-level netlist reader for the own sign-off scripts."""

import glob
import os
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "FILLERxp", "DECAP")
MACRO_PREFIXES = ("fakeram",)


class NetlistError(Exception):
    pass


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the cell LEF files cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(folder, "fakeram7_256x256.lef"), os.path.join(folder, "fakeram_256x128.lef")]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing or len(lefs) < 3:
        raise NetlistError(f"cell LEF files missing: {missing or folder}")
    return lefs


def read_pin_directions(lefs):
    """Return {master: {pin: direction}} from LEF macros."""
    directions = {}
    for path in lefs:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif master and words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions


class Netlist:
    """Flat netlist: instances, their pin nets, and the top ports."""

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.net_loads = defaultdict(list)
        self.net_drivers = defaultdict(list)
        self.port_nets = defaultdict(list)

    def connect(self, directions):
        """Sort every pin into drivers and loads, from the LEF directions."""
        unknown = set()
        for instance, pins in self.pins.items():
            master = self.masters[instance]
            known = directions.get(master)
            if known is None:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                direction = known.get(pin)
                if direction is None:
                    unknown.add(f"{master}/{pin}")
                elif direction == "OUTPUT":
                    self.net_drivers[net].append((instance, pin))
                else:
                    self.net_loads[net].append((instance, pin))
        if unknown:
            raise NetlistError(f"no LEF direction for {len(unknown)} masters or pins, e.g. {sorted(unknown)[:5]}")
        for port, direction in self.ports.items():
            for net in self.port_nets[port]:
                if direction == "INPUT":
                    self.net_drivers[net].append(("PIN", port))
                else:
                    self.net_loads[net].append(("PIN", port))

    def cells(self):
        """Instances that are logic cells (no macro, no physical-only cell)."""
        return {name: master for name, master in self.masters.items()
                if not master.startswith(PHYSICAL_ONLY) and not master.startswith(MACRO_PREFIXES)}


def _unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def _split_top(text, separator):
    """Split at separators outside braces and parentheses."""
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def _expand(expression, vectors):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation: {expression[:80]}")
        bits = []
        for part in _split_top(expression[1:-1], ","):
            bits.extend(_expand(part, vectors))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        return ["'constant"] * width
    if expression.startswith("\\"):
        return [_unescape(expression)]
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    bit = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if bit:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        if expression in vectors:
            high, low = vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{i}]" for i in range(high, low + step, step)]
        return [expression]
    raise NetlistError(f"unparsed connection: {expression[:80]}")


def read_verilog(path, pin_widths):
    """Read one flat module of cell instances (synthesis or layout output)."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    netlist = Netlist()
    vectors = {}
    aliases = []
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
    body = text[text.index("module"):]
    header_end = body.index(";")
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [_unescape(n) for n in declaration.group(5).split(",") if n.strip()]
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    vectors[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                else:
                    bits = [name]
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = kind.upper()
                        netlist.port_nets[bit].append(bit)
            continue
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            left = _expand(assignment.group(1), vectors)
            right = _expand(assignment.group(2), vectors)
            if len(left) != len(right):
                raise NetlistError(f"unparsed assign: {statement[:80]}")
            aliases.extend(zip(left, right))
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError(f"unparsed statement: {statement[:100]}")
        master = instance.group(1)
        name = _unescape(instance.group(2))
        netlist.masters[name] = master
        for connection in _split_top(instance.group(3), ","):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.fullmatch(r"\.([A-Za-z_][\w$]*)\s*\((.*)\)", connection, re.S)
            if not pin_match:
                raise NetlistError(f"unparsed pin of {name}: {connection[:80]}")
            pin = pin_match.group(1)
            bits = _expand(pin_match.group(2), vectors)
            if not bits:
                continue
            width = pin_widths.get((master, pin))
            if len(bits) == 1 and width is None:
                netlist.pins[name][pin] = bits[0]
            else:
                if width is not None and len(bits) != width:
                    raise NetlistError(f"{name}.{pin}: {len(bits)} bits, LEF has {width}")
                for index, bit in enumerate(reversed(bits)):
                    netlist.pins[name][f"{pin}[{index}]"] = bit

    # Merge assigned nets into one name
    if aliases:
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            root_left, root_right = find(left), find(right)
            if root_left != root_right:
                parent[root_left] = root_right
        for pins in netlist.pins.values():
            for pin, net in pins.items():
                pins[pin] = find(net)
        for port in netlist.port_nets:
            netlist.port_nets[port] = [find(net) for net in netlist.port_nets[port]]
    return netlist


def _def_statements(text, section):
    body = re.search(r"^%s\b.*?$(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        raise NetlistError(f"DEF has no {section} section")
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def _def_name(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    for statement in _def_statements(text, "COMPONENTS"):
        words = statement.split()
        netlist.masters[_def_name(words[1])] = words[2]
    for statement in _def_statements(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        netlist.ports[_def_name(words[1])] = direction.group(1).upper() if direction else "INPUT"
    for statement in _def_statements(text, "NETS"):
        head = statement.split("(", 1)[0].split()
        net = _def_name(head[1])
        # Connections come before the first option; routed points follow it
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance == "PIN":
                netlist.port_nets[_def_name(pin)].append(net)
            else:
                netlist.pins[_def_name(instance)][pin] = net
    return netlist


def pin_widths(directions):
    """Bus widths of macro pins, from LEF pin names such as rd_out[5]."""
    widths = {}
    for master, pins in directions.items():
        for pin in pins:
            match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
            if match:
                key = (master, match.group(1))
                widths[key] = max(widths.get(key, 0), int(match.group(2)) + 1)
    return widths


def load(path):
    """Read a .v or .def netlist and connect it; exits with a message on failure."""
    if not os.path.isfile(path):
        raise NetlistError(f"{path} does not exist")
    directions = read_pin_directions(platform_lefs())
    if path.endswith(".def"):
        netlist = read_def(path)
    elif path.endswith((".v", ".sv")):
        netlist = read_verilog(path, pin_widths(directions))
    else:
        raise NetlistError(f"{path}: expected a .v or .def file")
    if not netlist.masters:
        raise NetlistError(f"{path}: no instances")
    netlist.connect(directions)
    return netlist


def fail(message):
    print(f"ERROR  {message}", flush=True)
    sys.exit(2)

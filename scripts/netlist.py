# ============================================================================
# netlist.py : reader for flat gate-level Verilog netlists
# ============================================================================

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)                     |
    (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*)      |
    (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\]) |
    (?P<punct>[().,;={}])                  |
    (?P<comment>//[^\n]*|/\*.*?\*/)        |
    (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)

# Output pins of the kit's cells and of the slice's scan ports
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                 # bit name -> direction
        self.cells = {}                 # instance -> cell
        self.pins = {}                  # instance -> {pin: net}
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.drivers = {}               # net -> (instance, pin)
        self.aliases = {}               # net -> net of an assign

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        elif kind == "select":
            yield "select", re.sub(r"\s+", "", match.group("select"))
        else:
            yield kind, match.group(kind)


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "punct" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        yield statement


def expand(name, select):
    """Bit names of a declaration range or a single bit."""
    if not select:
        return [name]
    bounds = [int(value) for value in select.strip("[]").split(":")]
    if len(bounds) == 1:
        return [f"{name}[{bounds[0]}]"]
    high, low = max(bounds), min(bounds)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def net_name(parts):
    """Joins a net reference of name and bit select; constants keep their text."""
    if not parts:
        return None
    if parts[0][0] == "number":
        return parts[0][1]
    name = parts[0][1]
    if len(parts) > 1 and parts[1][0] == "select":
        name += parts[1][1]
    return name


def parse_module(body_statements, name, output_pins):
    module = Module(name)
    widths = {}
    for statement in body_statements:
        if not statement:
            continue
        head = statement[0][1]
        if head in ("input", "output", "inout"):
            select = statement[1][1] if len(statement) > 1 and statement[1][0] == "select" else ""
            names = [value for kind, value in statement[1:] if kind == "name"]
            for port in names:
                widths[port] = select
                for bit in expand(port, select):
                    module.ports[bit] = head
            continue
        if head in ("wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            equals = [i for i, (kind, value) in enumerate(statement) if value == "="][0]
            left = net_name(statement[1:equals])
            right = net_name(statement[equals + 1:])
            module.aliases[left] = right
            continue
        cell = head
        instance = statement[1][1]
        pins = {}
        index = 2
        while index < len(statement):
            kind, value = statement[index]
            if value == "." and index + 1 < len(statement):
                pin = statement[index + 1][1]
                depth = 0
                parts = []
                index += 2
                while index < len(statement):
                    kind, value = statement[index]
                    if value == "(":
                        depth += 1
                    elif value == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif depth >= 1:
                        parts.append((kind, value))
                    index += 1
                if parts and parts[0][1] == "{":
                    items = [[]]
                    for part in parts[1:-1]:
                        if part[1] == ",":
                            items.append([])
                        else:
                            items[-1].append(part)
                    for bit, item in enumerate(reversed(items)):
                        pins[f"{pin}[{bit}]"] = net_name(item)
                elif parts:
                    pins[pin] = net_name(parts)
            index += 1
        module.cells[instance] = cell
        module.pins[instance] = pins

    for instance, pins in module.pins.items():
        for pin, net in pins.items():
            if net is None:
                continue
            net = module.net(net)
            pins[pin] = net
            if pin in output_pins.get(module.cells[instance], OUTPUT_PINS):
                module.drivers[net] = (instance, pin)
            else:
                module.loads[net].append((instance, pin))
    return module


def read(path, output_pins=None):
    """Modules of a netlist by name. output_pins maps a cell to its outputs
    where they are not the kit's usual names."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\(.*?\);(.*?)\bendmodule\b", text, re.DOTALL):
        name = match.group(1).lstrip("\\")
        modules[name] = parse_module(statements(match.group(2)), name, output_pins or {})
    return modules

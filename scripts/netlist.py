# ===========================================================================
# netlist.py : reader for the flow's structural Verilog netlists
# ===========================================================================
import re

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[{}()\[\]:,.=]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # most significant bit first, as a concatenation lists them
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def read(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            module = read_module(body, path)
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {' '.join(paths)}")
    return modules


def read_module(body, path):
    statements = split_statements(body)
    header = TOKEN.findall(statements[0])
    module = Module(header[0])
    module.ports = [token for token in header[1:] if token not in "(),"]

    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire", "reg"):
            declare(module, keyword, tokens[1:])
        elif keyword == "assign":
            assign(module, tokens[1:], statement, path)
        elif len(tokens) >= 3 and tokens[2] == "(":
            pins = connections(module, tokens[3:], statement, path)
            module.instances.append(Instance(keyword, unescape(tokens[1]), pins))
        elif keyword not in ("supply0", "supply1", "tri"):
            raise NetlistError(f"{path}: cannot read '{statement.strip()[:80]}'")
    return module


def split_statements(body):
    statements = []
    current = []
    for token in re.split(r"(\\\S+|;)", body):
        if token == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(token)
    return statements


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def declare(module, keyword, tokens):
    width = None
    if tokens and tokens[0] == "[":
        width = (int(tokens[1]), int(tokens[3]))
        tokens = tokens[5:]
    for name in tokens:
        if name == ",":
            continue
        if width:
            module.widths[name] = width
        if keyword != "wire" and keyword != "reg":
            module.directions[name] = keyword


# A connection is a list of bit names, most significant first. An escaped
# name keeps its backslash, so that \a[3] never meets bit 3 of a bus a.
def expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = expression(tokens, position, module)
            bits.extend(more)
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0]]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        high = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{high}]"], position + 4
    if token.startswith("\\"):
        return [token], position + 1
    return module.bits(token), position + 1


def connections(module, tokens, statement, path):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
                position += 1
                continue
            bits, position = expression(tokens, position, module)
            pins[pin] = bits
            if tokens[position] != ")":
                raise NetlistError(f"{path}: cannot read connection of {pin} in '{statement.strip()[:80]}'")
        position += 1
    return pins


def assign(module, tokens, statement, path):
    split = tokens.index("=")
    left, _ = expression(tokens[:split], 0, module)
    right, _ = expression(tokens[split + 1:], 0, module)
    if len(left) != len(right):
        raise NetlistError(f"{path}: widths differ in '{statement.strip()[:80]}'")
    module.assigns.extend(zip(left, right))



# ---------------------------------------------------------------------------
# LEF pins
# ---------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.directions = {}
        self.supplies = set()

    def outputs(self):
        return {pin.split("[")[0] for pin, direction in self.directions.items() if direction == "OUTPUT"}

    def signal_pins(self):
        return [pin for pin in self.directions if pin not in self.supplies]


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as file:
                lines = file.readlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        master = None
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                master.directions[pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                master.directions[pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master.supplies.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


# ---------------------------------------------------------------------------
# connectivity of one module
# ---------------------------------------------------------------------------
class Connectivity:
    """Drivers and loads of each bit, with assigns resolved to one name."""

    def __init__(self, module, masters, modules=None):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for instance in module.instances:
            outputs = self.outputs_of(instance, masters, modules or {})
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    entry = (instance, pin, position)
                    if pin in outputs:
                        self.drivers.setdefault(net, []).append(entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    @staticmethod
    def outputs_of(instance, masters, modules):
        if instance.cell in masters:
            return masters[instance.cell].outputs()
        if instance.cell in modules:
            child = modules[instance.cell]
            return {port for port, direction in child.directions.items() if direction == "output"}
        raise NetlistError(f"no LEF or netlist for cell {instance.cell} of {instance.name}")

    def driver(self, bit):
        entries = self.drivers.get(self.find(bit), [])
        if len(entries) > 1:
            names = ", ".join(f"{instance.name} ({instance.cell})" for instance, _, _ in entries)
            raise NetlistError(f"{self.module.name}: net {bit} has {len(entries)} drivers, {names}")
        return entries[0] if entries else None


# ---------------------------------------------------------------------------
# clock roots
# ---------------------------------------------------------------------------
BUFFERS = {"BUF", "HB"}
INVERTERS = {"INV", "CKINVDC"}
CLOCK_INPUTS = {**{family: "A" for family in BUFFERS | INVERTERS}, "ICG": "CLK"}


def cell_family(cell):
    match = re.match(r"[A-Z]+", cell)
    return match.group(0) if match else ""


def clock_root(connectivity, bit, limit=64):
    """The input port that drives bit through buffers, inverters and clock
    gates, and the clock gates on the way, nearest first."""
    gates = []
    net = connectivity.find(bit)
    for _ in range(limit):
        entry = connectivity.driver(net)
        if entry is None:
            name = net.split("[")[0]
            if connectivity.module.directions.get(name) == "input":
                return net, gates
            return None, gates
        instance, pin, _ = entry
        family = cell_family(instance.cell)
        if family not in CLOCK_INPUTS:
            return None, gates
        if family == "ICG":
            gates.append(instance.name)
        net = connectivity.find(instance.pins[CLOCK_INPUTS[family]][0])
    return None, gates

# ============================================================================
# netlist.py : gate netlist, cell functions and random simulation
# ============================================================================

import gzip
import random
import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
LIBERTY_OPERATORS = [("!", "~"), ("*", "&"), ("+", "|")]


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Output functions and pin directions of every cell in the files."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match and depth == 1:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin is not None:
                    cell["outputs"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("-1" if text.strip() == "1" else "0", text, "eval")
    expression = text
    for old, new in LIBERTY_OPERATORS:
        expression = expression.replace(old, new)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """Instances with their pin nets, read from a flat structural netlist."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.instances = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if match:
                name = clean(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
                continue
            if statement.startswith(("wire", "assign")):
                if statement.startswith("assign"):
                    raise ValueError(f"unexpected assign: {statement[:80]}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:80]}")
            master, instance, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if value.startswith("{"):
                    # A bus, most significant bit first
                    nets = [clean(net) for net in re.findall(r"\\\S+\s|[^,\s{}]+", value)]
                    for index, net in enumerate(reversed(nets)):
                        if not net.startswith(("1'b", "0'b")):
                            connections[f"{pin}[{index}]"] = net
                    continue
                net = clean(value)
                if net:
                    connections[pin] = net
            self.instances[instance] = (master, connections)

    def register_names(self):
        """Register name without the synthesis suffix, to instance name."""
        names = {}
        for instance in self.instances:
            names[instance.split("$")[0]] = instance
        return names


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
class Simulation:
    """Values of every net over random patterns, one bit per pattern.

    Register outputs, latch outputs, macro outputs, clock gate outputs and
    inputs take random values; tie cells their constant; every other cell
    its Liberty function.
    """

    def __init__(self, netlist, cells, patterns=2048, seed=1, forced=(), block=256):
        self.netlist = netlist
        self.cells = cells
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.value = {}
        self.drivers = {}
        self.loads = {}
        functions = {}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell and pin in cell["outputs"]:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.value[port] = self.fresh()

        # Cells without a model, such as macros, drive the nets that no
        # modelled cell or input drives
        for instance, (master, pins) in netlist.instances.items():
            if master not in cells:
                for pin, net in pins.items():
                    if net not in self.drivers and net not in self.value:
                        self.drivers[net] = (instance, pin)
                        self.value[net] = self.fresh()
        pending = []
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            if cell["sequential"] or any(f is None for f in cell["outputs"].values()):
                for pin, net in pins.items():
                    if pin in cell["outputs"] and self.drivers.get(net, (None,))[0] == instance:
                        self.value[net] = self.fresh()
                continue
            pending.append(instance)
            for pin, text in cell["outputs"].items():
                if text not in functions:
                    functions[text] = compile_function(text)
        self.functions = functions
        self.force(forced, block)
        self.order = self.sort(pending)
        for instance in self.order:
            self.evaluate(instance)

    def force(self, forced, block):
        """Holds sources at given values in one block of patterns each.

        Functions that are rarely true, such as a decoded address, are then
        exercised well enough to tell nets apart.
        """
        for index, values in enumerate(forced):
            ones = ((1 << block) - 1) << (index * block)
            if (index + 1) * block > self.patterns:
                raise ValueError("too few patterns for the forced blocks")
            for net, bit in values.items():
                if net not in self.value:
                    raise KeyError(f"forced source {net} is not a source of the netlist")
                self.value[net] = (self.value[net] | ones) if bit else (self.value[net] & ~ones)

    def fresh(self):
        return self.random.getrandbits(self.patterns)

    def sort(self, pending):
        waiting = {}
        users = {}
        ready = []
        for instance in pending:
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            count = 0
            for pin in cell["inputs"]:
                net = pins.get(pin)
                if net is not None and net not in self.value and net in self.drivers:
                    count += 1
                    users.setdefault(net, []).append(instance)
            waiting[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            master, pins = self.netlist.instances[instance]
            for pin in self.cells[master]["outputs"]:
                net = pins.get(pin)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(pending):
            raise ValueError(f"combinational loop: {len(pending) - len(order)} cells unordered")
        return order

    def evaluate(self, instance):
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        values = {}
        for pin in cell["inputs"]:
            net = pins.get(pin)
            values[pin] = self.value.get(net, 0) if net is not None else 0
        for pin, text in cell["outputs"].items():
            net = pins.get(pin)
            if net is not None:
                self.value[net] = eval(self.functions[text], {}, {"v": values}) & self.mask

    def nets_with(self, value):
        value &= self.mask
        return [net for net, net_value in self.value.items() if net_value == value]

#!/usr/bin/env python3
# ============================================================================
# plan.py : maps a gate-level patch onto spare cells
# ============================================================================

import argparse
import importlib.util
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, Simulation, read_liberty  # noqa: E402

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------
# Function of each kind on its input pins, in pin order, and its output pin
KINDS = {
    "nand2": (["A", "B"], "Y", lambda a, b: ~(a & b)),
    "nor2":  (["A", "B"], "Y", lambda a, b: ~(a | b)),
    "and2":  (["A", "B"], "Y", lambda a, b: a & b),
    "or2":   (["A", "B"], "Y", lambda a, b: a | b),
    "inv":   (["A"], "Y", lambda a: ~a),
    "buf":   (["A"], "Y", lambda a: a),
    "xor2":  (["A", "B"], "Y", lambda a, b: a ^ b),
    "ao21":  (["A1", "A2", "B"], "Y", lambda a1, a2, b: (a1 & a2) | b),
    "oa21":  (["A1", "A2", "B"], "Y", lambda a1, a2, b: (a1 | a2) & b),
    "mux2":  (["A1", "A2", "B1", "B2"], "Y", lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
}

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_locations(def_path):
    """Centre of every placed component, in um."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, _, x, y = match.groups()
        locations[plain(name)] = (int(x) / units, int(y) / units)
    return locations


class Signal:
    """A net of the patched design and its value over the patterns."""

    def __init__(self, net, value, gate=None):
        self.net = net
        self.value = value
        self.gate = gate


class Gate:
    def __init__(self, name, kind, inputs, near_source=False):
        self.name = name
        self.kind = kind
        self.inputs = inputs
        self.near_source = near_source
        self.spare = None
        self.output = None


class Flop:
    def __init__(self, name, clock, value, register):
        self.name = name
        self.clock = clock
        self.register = register
        self.spare = None
        self.data = None
        self.qn = None
        self.value = value


# ----------------------------------------------------------------------------
# Patch under construction
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, netlist, simulation, locations):
        self.netlist = netlist
        self.sim = simulation
        self.mask = simulation.mask
        self.locations = locations
        self.registers = netlist.register_names()
        self.gates = []
        self.flops = []
        self.rewires = []
        self.checks = []
        self.notes = []
        self.new_nets = []

    # base signals
    def instance(self, name):
        if name in self.netlist.instances:
            return name
        if name in self.registers:
            return self.registers[name]
        raise KeyError(f"no instance or register named {name}")

    def net(self, instance, pin):
        master, pins = self.netlist.instances[self.instance(instance)]
        net = pins.get(pin)
        if net is None:
            raise KeyError(f"{instance}/{pin} is not connected")
        return Signal(net, self.sim.value[net])

    def register(self, name):
        """Value of a register of the base, from its inverting output."""
        return ~self.net(name, "QN").value & self.mask

    def register_qn(self, name):
        return self.net(name, "QN")

    def port(self, name):
        """An input port, after the buffer that the layout put on it."""
        loads = self.sim.loads.get(name, [])
        if len(loads) == 1:
            instance, pin = loads[0]
            master, pins = self.netlist.instances[instance]
            cell = self.sim.cells.get(master)
            output = next(iter(cell["outputs"].items()), (None, None)) if cell else (None, None)
            if output[1] is not None and output[1].strip("() ") == pin and output[0] in pins:
                return Signal(pins[output[0]], self.sim.value[pins[output[0]]])
        return Signal(name, self.sim.value[name])

    def find(self, value, what, near=None):
        """An existing net with exactly this value, the nearest one first."""
        value &= self.mask
        nets = [net for net in self.sim.nets_with(value) if net in self.sim.drivers or net in self.netlist.ports]
        if not nets:
            self.notes.append(f"no net of the base carries {what}")
            return None
        if near is not None:
            nets.sort(key=lambda net: self.distance(self.driver_location(net), near))
        self.notes.append(f"{what}: net {nets[0]} of the base ({len(nets)} carry it)")
        return Signal(nets[0], value)

    def driver_location(self, net):
        if net in self.sim.drivers:
            return self.locations.get(plain(self.sim.drivers[net][0]))
        return None

    @staticmethod
    def distance(a, b):
        if a is None or b is None:
            return 1e9
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # new logic
    def gate(self, kind, *inputs, name=None, near_source=False):
        """A new gate. One near its source drives a long wire for a weak
        driver of the base."""
        pins, _, function = KINDS[kind]
        if len(inputs) != len(pins):
            raise ValueError(f"{kind} takes {len(pins)} inputs")
        name = name or f"{kind}_{len(self.gates)}"
        gate = Gate(name, kind, list(inputs), near_source)
        value = function(*[signal.value for signal in inputs]) & self.mask
        gate.output = Signal(f"eco_{name}", value, gate)
        self.gates.append(gate)
        return gate.output

    def flop(self, clock, name, register):
        """A spare flop of the clock's domain that holds a register of the new
        RTL; its state is a fresh variable."""
        value = self.sim.fresh()
        flop = Flop(name, clock, value, register)
        flop.qn = Signal(f"eco_{name}_qn", ~value & self.mask)
        self.flops.append(flop)
        return flop

    def drive(self, flop, data):
        flop.data = data

    def driver(self, net):
        if net not in self.sim.drivers:
            raise KeyError(f"net {net} has no driving cell")
        return self.sim.drivers[net][0]

    def find_and_pair(self, value, what):
        """Two input pins of one cell whose AND carries the value, and whose
        cell output is that AND ORed with the rest of its inputs."""
        value &= self.mask
        found = []
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.sim.cells.get(master)
            if cell is None or cell["sequential"] or len(cell["outputs"]) != 1:
                continue
            inputs = [pin for pin in cell["inputs"] if pin in pins and pins[pin] in self.sim.value]
            for first in range(len(inputs)):
                a = self.sim.value[pins[inputs[first]]]
                if a & value != value:
                    continue
                for second in range(first + 1, len(inputs)):
                    if a & self.sim.value[pins[inputs[second]]] == value:
                        found.append((instance, inputs[first], inputs[second]))
        if len(found) != 1:
            raise RuntimeError(f"{what}: {len(found)} pin pairs carry it, one expected")
        instance, first, second = found[0]
        self.notes.append(f"{what}: pins {first} and {second} of {instance}")
        return found[0]

    def cell_output(self, instance, values):
        master, pins = self.netlist.instances[instance]
        cell = self.sim.cells[master]
        (pin, text), = cell["outputs"].items()
        inputs = {name: values.get(name, self.sim.value.get(pins.get(name), 0)) for name in cell["inputs"]}
        return eval(self.sim.functions[text], {}, {"v": inputs}) & self.mask

    def replace_and_pair(self, pair, signal):
        """Both pins of the pair take the signal, which replaces their AND."""
        instance, first, second = pair
        without = self.cell_output(instance, {first: 0, second: 0})
        with_signal = self.cell_output(instance, {first: signal.value, second: signal.value})
        self.check(with_signal, without | signal.value, f"{instance} ORs the new term with its other inputs")
        old_pair = self.cell_output(instance, {})
        pins = self.netlist.instances[instance][1]
        self.check(old_pair, without | (self.sim.value[pins[first]] & self.sim.value[pins[second]]),
                   f"{instance} ORs the pair with its other inputs")
        self.rewire(instance, first, signal)
        self.rewire(instance, second, signal)

    def move_loads(self, source, source_pin, target, target_pin):
        """Every load of one cell's output moves to another cell's output."""
        source_net = self.net(source, source_pin).net
        loads = self.sim.loads.get(source_net, [])
        if not loads:
            raise RuntimeError(f"{source}/{source_pin} drives no load")
        pins = self.netlist.instances[self.instance(target)][1]
        if target_pin in pins:
            signal = Signal(pins[target_pin], self.sim.value[pins[target_pin]])
        else:
            signal = Signal(f"eco_{plain(target).replace('.', '_').replace('[', '_').replace(']', '')}", 0)
            self.new_nets.append((self.instance(target), target_pin, signal.net))
        for instance, pin in loads:
            self.rewire(instance, pin, signal)
        self.notes.append(f"{len(loads)} loads of {source}/{source_pin} move to {target}/{target_pin}")

    def rewire(self, instance, pin, signal):
        self.rewires.append((self.instance(instance), pin, signal))

    def check(self, got, expected, what):
        equal = (got & self.mask) == (expected & self.mask)
        self.checks.append((what, equal))
        if not equal:
            raise AssertionError(f"patch check failed: {what}")


# ----------------------------------------------------------------------------
# Spare inventory and choice
# ----------------------------------------------------------------------------
def spare_inventory(netlist, locations):
    """Free spare cells by kind: inputs on their group's tie, output open."""
    spares = {}
    for instance, (master, pins) in netlist.instances.items():
        match = SPARE_NAME.match(plain(instance))
        if not match or match.group(2) == "tie":
            continue
        group = int(match.group(1))
        kind = match.group(2)
        tie = f"spare_g{group:02d}_tie_low"
        inputs = [net for pin, net in pins.items() if pin not in ("Y", "QN", "CLK", "SE", "SI")]
        output = pins.get("Y") or None
        if kind == "flop":
            free = pins.get("D") == tie
            clock = pins.get("CLK")
        else:
            free = all(net == tie for net in inputs) and output is None
            clock = None
        if free:
            spares.setdefault(kind, []).append({
                "instance": instance, "group": group, "clock": clock,
                "location": locations[plain(instance)],
            })
    return spares


def clock_root(netlist, simulation, net):
    """The clock port behind a clock net, through buffers and gates."""
    for _ in range(64):
        if net in netlist.ports:
            return net
        if net not in simulation.drivers:
            return None
        instance, _ = simulation.drivers[net]
        pins = netlist.instances[instance][1]
        net = pins.get("A", pins.get("CLK"))
    return None


def place(patch, spares, clock_roots, passes=12):
    """Nearest free spare for every gate and flop, refined a few times."""
    items = patch.gates + patch.flops

    def pins_of(item):
        points = []
        if isinstance(item, Gate):
            signals = item.inputs
            output = item.output.net
        else:
            signals = [item.data]
            output = item.qn.net
        for signal in signals:
            if signal.gate is not None and signal.gate.spare is not None:
                points.append(signal.gate.spare["location"])
            elif signal.gate is None:
                source = next((f for f in patch.flops if f.qn.net == signal.net), None)
                if source is not None and source.spare is not None:
                    points.append(source.spare["location"])
                else:
                    location = patch.driver_location(signal.net)
                    if location is not None:
                        points.append(location)
        for other in patch.gates:
            if any(signal.net == output for signal in other.inputs) and other.spare is not None:
                points.append(other.spare["location"])
        for flop in patch.flops:
            if flop.data is not None and flop.data.net == output and flop.spare is not None:
                points.append(flop.spare["location"])
        for instance, pin, signal in patch.rewires:
            if signal.net == output:
                points.append(patch.locations.get(plain(instance)))
        for instance, pin in patch.sim.loads.get(output, []):
            points.append(patch.locations.get(plain(instance)))
        points = [point for point in points if point is not None]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    taken = set()
    for sweep in range(passes):
        for item in items:
            if item.spare is not None:
                taken.discard(item.spare["instance"])
                item.spare = None
            target = pins_of(item)
            if isinstance(item, Gate) and item.near_source:
                target = patch.driver_location(item.inputs[0].net) or target
            kind = item.kind if isinstance(item, Gate) else "flop"
            candidates = [spare for spare in spares.get(kind, []) if spare["instance"] not in taken]
            if isinstance(item, Flop):
                candidates = [spare for spare in candidates if spare["clock"] in clock_roots[item.clock]]
            if not candidates:
                raise RuntimeError(f"no free spare of kind {kind} for {item.name}")
            if target is None:
                target = candidates[0]["location"]
            best = min(candidates, key=lambda spare: Patch.distance(spare["location"], target))
            item.spare = best
            taken.add(best["instance"])
    return taken


# ----------------------------------------------------------------------------
# Database edits
# ----------------------------------------------------------------------------
def edits(patch, netlist, spares_used):
    """Tcl lines for the layout stage: procs eco_connect and eco_new_net."""
    lines = []

    def net_name(signal):
        if signal.gate is not None:
            return signal.net
        flop = next((f for f in patch.flops if f.qn.net == signal.net), None)
        if flop is not None:
            master, pins = netlist.instances[flop.spare["instance"]]
            return pins["QN"]
        return signal.net

    for instance, pin, net in patch.new_nets:
        lines.append(f"eco_new_net {{{net}}}")
        lines.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
    for gate in patch.gates:
        lines.append(f"eco_new_net {{{gate.output.net}}}")
    for gate in patch.gates:
        instance = gate.spare["instance"]
        pins, output, _ = KINDS[gate.kind]
        for pin, signal in zip(pins, gate.inputs):
            lines.append(f"eco_connect {{{instance}}} {pin} {{{net_name(signal)}}}")
        lines.append(f"eco_connect {{{instance}}} {output} {{{gate.output.net}}}")
    for flop in patch.flops:
        lines.append(f"eco_connect {{{flop.spare['instance']}}} D {{{net_name(flop.data)}}}")
    for instance, pin, signal in patch.rewires:
        lines.append(f"eco_connect {{{instance}}} {pin} {{{net_name(signal)}}}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True, help="file for the spare flop of each new register")
    parser.add_argument("--patterns", type=int, default=4096)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    missing = sorted({master for master, _ in netlist.instances.values() if master not in cells})
    # The change's description gives CLOCK_NETS, the clock port of each
    # domain that its registers name, and build(patch), which writes the
    # change with the calls of Patch. An optional forced(register_qn) returns
    # source values to hold in blocks of patterns, for rare conditions.
    spec = importlib.util.spec_from_file_location("patch", arguments.patch)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in ("CLOCK_NETS", "build"):
        if not hasattr(module, name):
            sys.exit(f"plan: {arguments.patch} does not define {name}")

    registers = netlist.register_names()
    blocks = []
    if hasattr(module, "forced"):
        blocks = module.forced(lambda name: netlist.instances[registers[name]][1]["QN"])
    simulation = Simulation(netlist, cells, patterns=arguments.patterns, forced=blocks)
    locations = read_locations(arguments.def_path)
    patch = Patch(netlist, simulation, locations)
    module.build(patch)

    spares = spare_inventory(netlist, locations)
    for items in spares.values():
        for spare in items:
            if spare["clock"] is not None:
                spare["clock"] = clock_root(netlist, simulation, spare["clock"])
    clock_roots = {domain: {root} for domain, root in module.CLOCK_NETS.items()}
    used = place(patch, spares, clock_roots)

    Path(arguments.edits).write_text("\n".join(edits(patch, netlist, used)) + "\n")
    Path(arguments.registers).write_text("".join(f"{plain(flop.spare['instance'])} {flop.register}\n" for flop in patch.flops))

    report = [f"patch {Path(arguments.patch).name} on {arguments.netlist}",
              f"cells without a function model (taken as macros): {', '.join(missing) or 'none'}",
              f"random patterns: {arguments.patterns}", ""]
    report += [f"base net  {note}" for note in patch.notes]
    report.append("")
    for what, equal in patch.checks:
        report.append(f"check     {'pass' if equal else 'FAIL'}  {what}")
    report.append("")
    free = {kind: len(items) for kind, items in spares.items()}
    for item in patch.gates + patch.flops:
        kind = item.kind if isinstance(item, Gate) else "flop"
        report.append(f"spare     {item.name:<16} {kind:<6} {plain(item.spare['instance']):<22} at {item.spare['location'][0]:7.2f} {item.spare['location'][1]:7.2f}")
    report.append("")
    for kind in sorted(free):
        taken = sum(1 for item in patch.gates + patch.flops if (item.kind if isinstance(item, Gate) else "flop") == kind)
        report.append(f"kind      {kind:<6} free before {free[kind]:4d}  used {taken:3d}  left {free[kind] - taken:4d}")
    report.append("")
    report.append(f"summary   {len(patch.gates)} gates and {len(patch.flops)} flops on spares, {len(patch.rewires)} pins rewired, {len(patch.checks)} checks passed")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[-1:]))


if __name__ == "__main__":
    main()

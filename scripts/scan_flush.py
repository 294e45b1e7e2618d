#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : trace the scan chains of a stitched netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLLx")
FLOP = re.compile(r"^(DFF|SDF)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        self.cells = []
        self.names = []
        self.pins = []
        self.ports = {}
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        found = False
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
            if module.group(1) == top:
                self._read_module(module.group(2))
                found = True
        if not found:
            raise ValueError(f"module {top} not found in {path}")

    def _read_module(self, body):
        for statement in body.split(";")[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout"):
                self._read_ports(head, tokens[1:])
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign" and "=" in tokens:
                equals = tokens.index("=")
                self.aliases.append((self._net(tokens[1:equals]), self._net(tokens[equals + 1:])))
            elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
                self._read_instance(tokens)
            else:
                raise ValueError(f"unparsed statement: {statement.strip()[:120]}")

    def _read_ports(self, direction, tokens):
        width = 1
        if tokens and tokens[0] == "[":
            width = abs(int(tokens[1]) - int(tokens[3])) + 1
            tokens = tokens[5:]
        for name in tokens:
            if name != ",":
                self.ports[name] = (direction, width)

    def _read_instance(self, tokens):
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"unparsed connection of {name}: {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            close = tokens.index(")", position + 3)
            connection = tokens[position + 3:close]
            if connection and connection[0] == "{" and connection[-1] == "}":
                bits = " ".join(connection[1:-1]).split(" , ")
                pins[pin] = [self._net(bit.split()) for bit in bits]
            else:
                pins[pin] = self._net(connection)
            position = close + 1
            if tokens[position] == ",":
                position += 1
        self.cells.append(cell)
        self.names.append(name)
        self.pins.append(pins)

    @staticmethod
    def _net(tokens):
        if not tokens:
            return None
        if len(tokens) == 1 or (len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]"):
            return "".join(tokens)
        raise ValueError(f"unparsed net: {' '.join(tokens)}")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sinks = defaultdict(list)
        for index, pins in enumerate(netlist.pins):
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets if isinstance(nets, list) else [nets]:
                    if net is not None:
                        self.sinks[net].append((index, pin))
        for target, source in netlist.aliases:
            self.sinks[source].append((None, target))

    def endpoints(self, net):
        """Scan inputs, lockup latches and scan outputs that a net reaches
        through buffers and inverters, with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = PORT_BIT.match(current)
            if port and port.group(1) == "scan_out":
                found.append(("out", int(port.group(2)), inversions))
            for index, pin in self.sinks.get(current, []):
                if index is None:
                    pending.append((pin, inversions))
                    continue
                cell = self.netlist.cells[index]
                output = self.netlist.pins[index].get("Y")
                if BUFFER.match(cell) and pin == "A" and output:
                    pending.append((output, inversions))
                elif INVERTER.match(cell) and pin == "A" and output:
                    pending.append((output, inversions + 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif LOCKUP_LATCH.match(cell) and pin == "D":
                    found.append(("latch", index, inversions))
        return found

    def chain(self, number):
        """Flops and latches from scan_in[number] on, the inversions along
        the chain, and what is wrong with it, if anything."""
        members = []
        latches = []
        visited = set()
        inversions = 0
        net = f"scan_in[{number}]"
        while True:
            found = self.endpoints(net)
            where = self.netlist.names[members[-1]] if members else net
            if not found:
                return members, latches, inversions, f"broken after {len(members)} flops at {where}"
            if len(found) > 1:
                return members, latches, inversions, f"forks after {len(members)} flops at {where}"

            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "out":
                problem = None if target == number else f"ends on scan_out[{target}]"
                return members, latches, inversions, problem
            if target in visited:
                return members, latches, inversions, f"loops at {self.netlist.names[target]}"
            visited.add(target)

            if kind == "latch":
                latches.append(target)
                net = self.netlist.pins[target].get("Q")
            else:
                members.append(target)
                inversions += 1
                net = self.netlist.pins[target].get("QN")
            if net is None:
                return members, latches, inversions, f"{self.netlist.names[target]} has an open output"


# ----------------------------------------------------------------------------
# Report and chain package
# ----------------------------------------------------------------------------
def write_package(path, lengths, inversions):
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py from the stitched netlist\n")
        handle.write("package scan_chains;\n")
        handle.write(f"  localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"  localparam int LONGEST = {max(lengths)};\n")
        handle.write("  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("  localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(value % 2) for value in inversions) + "};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="malaita_rc")
    parser.add_argument("--package", required=True, help="chain package for the testbench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        print("FAIL the netlist has no scan ports")
        return 1
    chains = netlist.ports["scan_in"][1]
    tracer = Tracer(netlist)

    failures = []
    lengths = []
    inversions = []
    chained = set()
    for number in range(chains):
        members, latches, inverted, problem = tracer.chain(number)
        chained.update(members)
        lengths.append(len(members))
        inversions.append(inverted)
        print(f"chain {number:2d}  {len(members):5d} flops  {len(latches)} lockup  "
              f"{'inverting' if inverted % 2 else 'true':9s}  {problem or 'complete'}")
        if problem:
            failures.append(f"chain {number} {problem}")
        if len(latches) > 1:
            failures.append(f"chain {number} has {len(latches)} lockup latches")

    # Every scan flop on exactly one chain
    scan_flops = [index for index, cell in enumerate(netlist.cells) if SCAN_FLOP.match(cell)]
    left_out = [netlist.names[index] for index in scan_flops if index not in chained]
    other_flops = [index for index, cell in enumerate(netlist.cells) if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}, other flops {len(other_flops)}")
    if left_out:
        failures.append(f"{len(left_out)} scan flops on no chain, first {left_out[0]}")

    # Balance
    spread = max(lengths) - min(lengths)
    print(f"lengths {min(lengths)} to {max(lengths)}")
    if spread > 1:
        failures.append(f"chains differ by {spread} flops")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    write_package(arguments.package, lengths, inversions)
    return 0


if __name__ == "__main__":
    sys.exit(main())

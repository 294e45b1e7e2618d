#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : trace the scan chains through the lanes' segments
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from scan_flush import FLOP, LOCKUP_LATCH, SCAN_FLOP, Netlist, Tracer, write_package  # noqa: E402

PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


# ----------------------------------------------------------------------------
# Chain walking
# ----------------------------------------------------------------------------
class LevelTracer(Tracer):
    """Tracer of one level. At the top, a lane instance's scan input ends a
    hop like a scan flop does, and the chain goes on at the net of the
    instance's scan output that the lane's own segment reaches."""

    def __init__(self, netlist, lane_cell=None, segment_in="scan_in"):
        super().__init__(netlist)
        self.lane_cell = lane_cell
        self.segment_in = segment_in

    def endpoints(self, net):
        found = super().endpoints(net)
        if self.lane_cell is None:
            return found
        for index, pin, inversions in self._lane_inputs(net):
            found.append(("lane", (index, pin), inversions))
        return found

    def _lane_inputs(self, net):
        # Buffers and inverters between the net and the lane pin, as the
        # base tracer follows them
        pending = [(net, 0)]
        seen = set()
        hits = []
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in self.sinks.get(current, []):
                if index is None:
                    pending.append((pin, inversions))
                    continue
                cell = self.netlist.cells[index]
                output = self.netlist.pins[index].get("Y")
                if cell == self.lane_cell and pin == self.segment_in:
                    connection = self.netlist.pins[index][pin]
                    bits = connection if isinstance(connection, list) else [connection]
                    for position, bit_net in enumerate(bits):
                        if bit_net == current:
                            hits.append((index, len(bits) - 1 - position, inversions))
                elif re.match(r"^(BUFx|HB\d)", cell) and pin == "A" and output:
                    pending.append((output, inversions))
                elif re.match(r"^(INVx|CKINVDCx)", cell) and pin == "A" and output:
                    pending.append((output, inversions + 1))
        return hits


def walk(tracer, start, out_port, segments=None, out_pin="scan_out"):
    """Flops, latches and inversions from the net start to a port bit of
    out_port, through lane segments where segments is given. Returns the
    members, the lockup latches, the lane hops, the inversions, the port bit
    reached and the fault, if any."""
    members = []
    latches = []
    hops = []
    visited = set()
    inversions = 0
    net = start
    while True:
        found = tracer.endpoints(net)
        netlist = tracer.netlist
        where = netlist.names[members[-1]] if members else net
        if not found:
            return members, latches, hops, inversions, None, f"broken after {len(members)} flops at {where}"
        if len(found) > 1:
            return members, latches, hops, inversions, None, f"forks after {len(members)} flops at {where}"

        kind, target, path_inversions = found[0]
        inversions += path_inversions
        if kind == "out":
            return members, latches, hops, inversions, target, None
        if kind == "lane":
            index, bit = target
            if (index, bit) in visited:
                return members, latches, hops, inversions, None, f"loops at {netlist.names[index]}"
            visited.add((index, bit))
            length, segment_inversions, out_bit, problem = segments[bit]
            if problem:
                return members, latches, hops, inversions, None, f"lane segment {bit} {problem}"
            hops.append((netlist.names[index], bit, length))
            inversions += segment_inversions
            connection = netlist.pins[index].get(out_pin)
            bits = connection if isinstance(connection, list) else [connection]
            if connection is None or out_bit >= len(bits) or bits[len(bits) - 1 - out_bit] is None:
                return members, latches, hops, inversions, None, \
                    f"{netlist.names[index]} has an open {out_pin}[{out_bit}]"
            net = bits[len(bits) - 1 - out_bit]
            continue
        if target in visited:
            return members, latches, hops, inversions, None, f"loops at {netlist.names[target]}"
        visited.add(target)
        if kind == "latch":
            latches.append(target)
            net = netlist.pins[target].get("Q")
        else:
            members.append(target)
            inversions += 1
            net = netlist.pins[target].get("QN")
        if net is None:
            return members, latches, hops, inversions, None, f"{netlist.names[target]} has an open output"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the top through its lanes' segments.")
    parser.add_argument("top_netlist")
    parser.add_argument("lane_netlist")
    parser.add_argument("--top", default="malaita_rc")
    parser.add_argument("--lane", default="propagation_lane")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances expected")
    parser.add_argument("--package", required=True, help="chain package for the testbench")
    arguments = parser.parse_args()

    try:
        top = Netlist(arguments.top_netlist, arguments.top)
        lane = Netlist(arguments.lane_netlist, arguments.lane)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    for level, netlist in (("top", top), ("lane", lane)):
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
            print(f"FAIL the {level} netlist has no scan ports")
            return 1
    failures = []

    # Lane segments
    lane_tracer = LevelTracer(lane)
    segments = {}
    segment_flops = set()
    for bit in range(lane.ports["scan_in"][1]):
        members, latches, hops, inversions, out_bit, problem = walk(lane_tracer, f"scan_in[{bit}]", "scan_out")
        segment_flops.update(members)
        if latches:
            problem = problem or f"has {len(latches)} lockup latches"
        segments[bit] = (len(members), inversions, out_bit, problem)
        print(f"segment {bit}  {len(members):5d} flops  {'inverting' if inversions % 2 else 'true':9s}  "
              f"{'to scan_out[%d]' % out_bit if out_bit is not None else ''}  {problem or 'complete'}")
        if problem:
            failures.append(f"lane segment {bit} {problem}")
    lane_scan = [index for index, cell in enumerate(lane.cells) if SCAN_FLOP.match(cell)]
    lane_left = [lane.names[index] for index in lane_scan if index not in segment_flops]
    print(f"lane scan flops {len(lane_scan)}, on segments {len(segment_flops)}")
    if lane_left:
        failures.append(f"{len(lane_left)} lane scan flops on no segment, first {lane_left[0]}")
    if sorted(segment[2] for segment in segments.values() if segment[2] is not None) != sorted(segments):
        failures.append("lane segments do not each end on a scan output of their own")

    # Chains of the top
    instances = [index for index, cell in enumerate(top.cells) if cell == arguments.lane]
    if len(instances) != arguments.lanes:
        print(f"FAIL {len(instances)} instances of {arguments.lane} in the top, {arguments.lanes} expected")
        return 1
    top_tracer = LevelTracer(top, lane_cell=arguments.lane)
    chains = top.ports["scan_in"][1]
    lengths = []
    inversions_of = []
    chained = set()
    used = {}
    for number in range(chains):
        members, latches, hops, inversions, out_bit, problem = walk(top_tracer, f"scan_in[{number}]", "scan_out",
                                                                    segments)
        if problem is None and out_bit != number:
            problem = f"ends on scan_out[{out_bit}]"
        chained.update(members)
        length = len(members) + sum(hop[2] for hop in hops)
        lengths.append(length)
        inversions_of.append(inversions)
        for hop in hops:
            used.setdefault((hop[0], hop[1]), []).append(number)
        route = ", ".join(f"{name} segment {bit}" for name, bit, flops in hops) or "no lane"
        print(f"chain {number:2d}  {length:5d} flops ({len(members)} top)  {len(latches)} lockup  "
              f"{'inverting' if inversions % 2 else 'true':9s}  {route}  {problem or 'complete'}")
        if problem:
            failures.append(f"chain {number} {problem}")
        if len(latches) > 1:
            failures.append(f"chain {number} has {len(latches)} lockup latches")

    # Every scan flop of the top on exactly one chain, every lane segment
    # on exactly one chain
    top_scan = [index for index, cell in enumerate(top.cells) if SCAN_FLOP.match(cell)]
    top_left = [top.names[index] for index in top_scan if index not in chained]
    other = [index for index, cell in enumerate(top.cells) if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    print(f"top scan flops {len(top_scan)}, on chains {len(chained)}, other flops {len(other)}")
    if top_left:
        failures.append(f"{len(top_left)} top scan flops on no chain, first {top_left[0]}")
    for index in instances:
        for bit in segments:
            owners = used.get((top.names[index], bit), [])
            if len(owners) != 1:
                failures.append(f"{top.names[index]} segment {bit} is on {len(owners)} chains")

    # Balance
    spread = max(lengths) - min(lengths)
    total = len(top_scan) + len(instances) * len(lane_scan)
    print(f"lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops on chains of {total} scan flops")
    if spread > 1:
        failures.append(f"chains differ by {spread} flops")
    if sum(lengths) != total:
        failures.append(f"{sum(lengths)} flops on chains, {total} scan flops in both levels")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    write_package(arguments.package, lengths, inversions_of)
    return 0


if __name__ == "__main__":
    sys.exit(main())

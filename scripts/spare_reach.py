#!/usr/bin/env python3
# ============================================================================
# spare_reach.py : distance from every cell to a complete spare group
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name, master, x, y = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    pins = {}
    for statement in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if instance.startswith("spare_"):
                pins.setdefault(instance, {})[pin] = net
    return cells, pins


def main():
    parser = argparse.ArgumentParser(description="Distance from each cell to the nearest complete spare group")
    parser.add_argument("def_file")
    parser.add_argument("--kinds", required=True, help="kinds of a complete group, space separated")
    limits = parser.add_mutually_exclusive_group(required=True)
    limits.add_argument("--limit", type=float, help="largest distance allowed, um")
    limits.add_argument("--map-only", action="store_true", help="report the groups and distances, judge nothing")
    parser.add_argument("--map", help="file for the list of groups and what each has left")
    arguments = parser.parse_args()

    cells, pins = read_def(arguments.def_file)
    kinds = arguments.kinds.split()

    # Free spares: every input on the group's tie net, output open
    groups = {}
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        group, kind = int(match.group(1)), match.group(2)
        tie = f"spare_g{group:02d}_tie_low"
        entry = groups.setdefault(group, {"points": [], "free": set()})
        entry["points"].append((x, y))
        if kind == "tie":
            continue
        connected = pins.get(name, {})
        inputs = [net for pin, net in connected.items() if pin not in ("Y", "QN", "CLK", "SE", "SI")]
        if kind.startswith("flop"):
            free = connected.get("D") == tie
        else:
            free = bool(inputs) and all(net == tie for net in inputs) and "Y" not in connected
        if free:
            entry["free"].add(kind)
    if not groups:
        print("spare_reach: FAIL, no spare group in the layout")
        return 1

    complete = []
    lines = []
    for group in sorted(groups):
        entry = groups[group]
        x = sum(p[0] for p in entry["points"]) / len(entry["points"])
        y = sum(p[1] for p in entry["points"]) / len(entry["points"])
        missing = [kind for kind in kinds if kind not in entry["free"]]
        if not missing:
            complete.append((x, y))
        lines.append(f"spare_g{group:02d}  {x:7.1f} {y:7.1f}  free {len(entry['free']):2d} of {len(kinds)}"
                     + (f"  used {' '.join(missing)}" if missing else ""))
    if arguments.map:
        Path(arguments.map).write_text("\n".join(lines) + "\n")
    if not complete:
        print("spare_reach: FAIL, no complete spare group")
        return 1

    # Distance from each standard cell to the nearest complete group
    distances = []
    worst = (0.0, "")
    for name, (master, x, y) in cells.items():
        if SPARE.match(name) or SKIP.match(master) or master.startswith("fake"):
            continue
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in complete)
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name)
    distances.sort()
    p99 = distances[int(0.99 * (len(distances) - 1))]
    print(f"spare_reach: {len(groups)} groups, {len(complete)} complete, {len(distances)} cells; "
          f"nearest complete group at most {worst[0]:.1f} um ({worst[1]}), 99th percentile {p99:.1f} um, "
          f"mean {sum(distances) / len(distances):.1f} um"
          + ("" if arguments.map_only else f", limit {arguments.limit:.1f} um"))
    if arguments.map_only:
        return 0
    verdict = "PASS" if worst[0] <= arguments.limit else "FAIL"
    print(f"spare_reach: {verdict}")
    print("complete, verdicts: 1")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare groups of both levels in the top's coordinates
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                     text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in COMPONENT.finditer(components):
        name, master, x, y, orient = match.groups()
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return cells, die


def groups_of(cells):
    """Centre of each spare group and its number of cells."""
    groups = {}
    for name, (master, x, y, orient) in cells.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((x, y))
    return {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), len(points))
            for group, points in groups.items()}


def share(cells):
    spares = sum(1 for name in cells if SPARE.match(name))
    logic = sum(1 for name, entry in cells.items()
                if not SPARE.match(name) and not SKIP.match(entry[0]) and not entry[0].startswith("fake"))
    return spares, logic


def place(x, y, origin, orient, size):
    """A point of the lane's layout in the top's, by the instance's place
    and orientation (DEF names)."""
    width, height = size
    if orient == "N":
        return origin[0] + x, origin[1] + y
    if orient == "FN":
        return origin[0] + width - x, origin[1] + y
    if orient == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orient == "FS":
        return origin[0] + x, origin[1] + height - y
    raise ValueError(f"orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description="Spare groups of the top and of every lane instance")
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("--lane-master", default="propagation_lane")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--share", type=float, nargs=2, default=(0.5, 2.0),
                        help="band of spare cells in percent of the level's cells")
    parser.add_argument("--aim", type=float, required=True,
                        help="spare share of each level aimed at, at most, in percent")
    parser.add_argument("--map", required=True, help="file for the map")
    arguments = parser.parse_args()

    try:
        top, top_die = read_def(arguments.top_def)
        lane, lane_die = read_def(arguments.lane_def)
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare_map: FAIL, {error}")
        return 1
    size = (lane_die[2] - lane_die[0], lane_die[3] - lane_die[1])
    instances = sorted((name, entry) for name, entry in top.items() if entry[0] == arguments.lane_master)
    if len(instances) != arguments.lanes:
        print(f"spare_map: FAIL, {len(instances)} instances of {arguments.lane_master} in the top, "
              f"{arguments.lanes} expected")
        return 1

    lines = [f"{'level':18s} {'group':8s} {'x':>8s} {'y':>8s} {'cells':>6s}"]
    for group, (x, y, count) in sorted(groups_of(top).items()):
        lines.append(f"{'top':18s} spare_g{group:02d} {x:8.1f} {y:8.1f} {count:6d}")
    lane_groups = groups_of(lane)
    for name, (master, x0, y0, orient) in instances:
        for group, (x, y, count) in sorted(lane_groups.items()):
            try:
                px, py = place(x - lane_die[0], y - lane_die[1], (x0, y0), orient, size)
            except ValueError as error:
                print(f"spare_map: FAIL, {name}: {error}")
                return 1
            lines.append(f"{name:18s} spare_g{group:02d} {px:8.1f} {py:8.1f} {count:6d}")
    Path(arguments.map).write_text("\n".join(lines) + "\n")

    failed = 0
    shares = []
    for level, cells in (("top", top), ("lane", lane)):
        spares, logic = share(cells)
        percent = 100.0 * spares / logic if logic else 0.0
        inside = arguments.share[0] <= percent <= arguments.share[1]
        print(f"spare_map: {level} {spares} spare cells in {len(groups_of(cells))} groups, {percent:.2f}% of "
              f"{logic} cells ({'within' if inside else 'outside'} {arguments.share[0]:g}% to {arguments.share[1]:g}%)")
        failed += not inside
        shares.append((level, percent))
    groups = len(groups_of(top)) + len(instances) * len(lane_groups)
    if failed:
        print(f"spare_map: FAIL, spare share outside the band at {failed} level(s); map of {groups} groups in "
              f"{arguments.map}")
    else:
        print(f"spare_map: PASS, {groups} groups of both levels mapped in {arguments.map}")

    # The aim, judged as an item of its own
    over = [f"{level} {percent:.2f}%" for level, percent in shares if percent > arguments.aim]
    figures = ", ".join(f"{level} {percent:.2f}%" for level, percent in shares)
    print(f"spare_share_aim: {'FAIL' if over else 'PASS'}, spares {figures} of each level's cells, "
          f"aim {arguments.aim:g}% or less")
    print("complete, verdicts: 2")
    return 1 if failed or over else 0


if __name__ == "__main__":
    sys.exit(main())

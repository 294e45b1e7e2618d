#!/usr/bin/env python3
# ============================================================================
# bank_reach.py : distance of each bank from the crossbar
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Distance of each bank's register file pins from the crossbar")
    parser.add_argument("def_file")
    parser.add_argument("--crossbar", default="u_crossbar", help="the crossbar's instance name")
    parser.add_argument("--bank-master", default="fakeregfile_128x64")
    parser.add_argument("--bank-size", type=float, nargs=2, default=(8.36, 33.6), help="the macro's size, um")
    parser.add_argument("--pins", default="west", choices=("west", "east"), help="the macro's pin edge unflipped")
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--aim", type=float, required=True, help="farthest distance aimed at, um")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    except (OSError, AttributeError, ValueError) as error:
        print(f"bank_reach_aim: FAIL, {arguments.def_file} unreadable: {error}")
        return 1

    # The crossbar's centre is the mean place of the cells that keep its name
    crossbar = []
    banks = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         re.M)
    for match in pattern.finditer(components):
        name = match.group(1).replace("\\", "")
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if name.startswith(arguments.crossbar + "."):
            crossbar.append((x, y))
        elif match.group(2) == arguments.bank_master:
            # A bank is reached at the middle of its pin edge
            width, height = arguments.bank_size
            flipped = {"N": False, "FS": False, "FN": True, "S": True}.get(match.group(5))
            if flipped is None:
                print(f"bank_reach_aim: FAIL, {name} in orientation {match.group(5)} is not handled")
                return 1
            west = (arguments.pins == "west") != flipped
            banks[name] = (x if west else x + width, y + height / 2)
    if not crossbar or len(banks) != arguments.banks:
        print(f"bank_reach_aim: FAIL, {len(crossbar)} crossbar cells and {len(banks)} banks found, "
              f"{arguments.banks} banks expected")
        return 1
    centre = (sum(x for x, _ in crossbar) / len(crossbar), sum(y for _, y in crossbar) / len(crossbar))

    distances = sorted(((((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5, name)
                        for name, (x, y) in banks.items()), reverse=True)
    print(f"crossbar centre ({centre[0]:.1f}, {centre[1]:.1f}) um from {len(crossbar)} cells")
    for distance, name in distances:
        print(f"  {name:36s} {distance:6.1f} um")
    farthest, name = distances[0]
    verdict = "PASS" if farthest <= arguments.aim else "FAIL"
    print(f"bank_reach_aim: {verdict}, farthest bank {name.split('.')[0]} {farthest:.1f} um from the crossbar's "
          f"centre, aim {arguments.aim:g} um")
    print("complete, verdicts: 1")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

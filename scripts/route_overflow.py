#!/usr/bin/env python3
# ============================================================================
# route_overflow.py : overflowed gcells after global routing's repair
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Overflowed gcells of a level after global routing's repair")
    parser.add_argument("stages", help="the level's stage table")
    parser.add_argument("--stage", default="9_repaired")
    parser.add_argument("--name", default="overflow_aim", help="the item's name in the verdict line")
    parser.add_argument("--level", default="", help="the level, for the verdict line")
    parser.add_argument("--aim", type=int, default=0, help="overflowed gcells aimed at, at most")
    arguments = parser.parse_args()

    found = None
    try:
        for line in open(arguments.stages):
            fields = line.split()
            if fields and fields[0] == arguments.stage:
                figures = dict(zip(fields[1::2], fields[2::2]))
                found = int(figures["congested_gcells"])
    except (OSError, KeyError, ValueError) as error:
        print(f"{arguments.name}: FAIL, {arguments.stages} unreadable: {error}")
        return 1
    if found is None:
        print(f"{arguments.name}: FAIL, no stage {arguments.stage} in {arguments.stages}")
        return 1
    level = f"{arguments.level} " if arguments.level else ""
    verdict = "PASS" if found <= arguments.aim else "FAIL"
    print(f"{arguments.name}: {verdict}, {level}{found} gcells overflowed after global routing's repair, "
          f"aim {arguments.aim}")
    print("complete, verdicts: 1")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

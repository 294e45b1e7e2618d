#!/usr/bin/env python3
# ============================================================================
# timing_agree.py : flat timing against the top's own, port by port
# ============================================================================

import argparse
import sys
from pathlib import Path


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:2] == ["lane", "port"]:
        raise ValueError(f"{path} is no port table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line: {line}")
        lane, port, direction, setup, hold = fields
        rows[(lane, port)] = (direction, setup, hold)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the flat port table with the top's own")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("--optimism", type=float, required=True,
                        help="largest amount by which the top's own slack may exceed the flat one, ps")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="largest amount by which the flat slack may exceed the top's own, ps")
    parser.add_argument("--corner", default="")
    arguments = parser.parse_args()

    try:
        flat = read_table(arguments.flat)
        model = read_table(arguments.model)
    except (OSError, ValueError) as error:
        print(f"timing_agree: FAIL, {error}")
        return 1
    if set(flat) != set(model):
        print(f"timing_agree: FAIL, the tables name other rows: {sorted(set(flat) ^ set(model))[:5]}")
        return 1
    if not any(key[0] == "class" for key in flat):
        print("timing_agree: FAIL, the tables hold no class rows")
        return 1

    # Every port of every lane and the paths of the top alone are judged.
    # The other classes hold each endpoint's worst path, whose endpoints
    # differ between the two (a lane's registers flat, its pins by the
    # Liberty), so they are shown only. A row that is timed on one side
    # only disagrees as much as a wrong one.
    print(f"{'lane':18s} {'port':14s} {'check':6s} {'flat':>8s} {'top':>8s} {'flat-top':>9s}")
    low = (0.0, "")
    high = (0.0, "")
    outside = []
    compared = 0
    for key in sorted(flat):
        judged = key[0] != "class" or key[1] == "top"
        for index, check in ((1, "setup"), (2, "hold")):
            flat_value, model_value = flat[key][index], model[key][index]
            if flat_value == "none" and model_value == "none":
                continue
            label = f"{key[0]} {key[1]} {check}"
            if "none" in (flat_value, model_value):
                mark = "  ONE SIDE" if judged else ""
                print(f"{key[0]:18s} {key[1]:14s} {check:6s} {flat_value:>8s} {model_value:>8s} {'':>9s}{mark}")
                if judged:
                    outside.append(f"{label} timed on one side only ({flat_value} flat, {model_value} top)")
                continue
            difference = float(flat_value) - float(model_value)
            mark = ""
            if judged:
                compared += 1
                if difference < -arguments.optimism:
                    mark = "  OPTIMISTIC"
                elif difference > arguments.pessimism:
                    mark = "  PESSIMISTIC"
                low = min(low, (difference, label))
                high = max(high, (difference, label))
            print(f"{key[0]:18s} {key[1]:14s} {check:6s} {float(flat_value):8.1f} {float(model_value):8.1f} "
                  f"{difference:9.1f}{mark}{'' if judged else '  (shown only)'}")
            if mark:
                outside.append(f"{label}: flat {difference:+.1f} ps against the top's own")

    where = f" at {arguments.corner}" if arguments.corner else ""
    if not compared:
        print(f"timing_agree: FAIL{where}, nothing to compare")
        return 1
    spread = (f"flat from {low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]}) against the top's own, "
              f"allowed -{arguments.optimism:g} to +{arguments.pessimism:g}")
    if outside:
        for line in outside[:20]:
            print(f"  {line}")
        print(f"timing_agree: FAIL{where}, {len(outside)} of {compared} slacks outside; {spread}")
    else:
        print(f"timing_agree: PASS{where}, {compared} slacks; {spread}")
    print("complete, verdicts: 1")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())

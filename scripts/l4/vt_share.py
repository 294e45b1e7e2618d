#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold mix over the top and its lanes
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LABELS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters(path):
    """Master of every placed component in a DEF."""
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    section = text[start:end]
    declared = int(re.match(r"\nCOMPONENTS\s+(\d+)", section).group(1))
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, flags=re.M)
    if len(found) != declared:
        raise ValueError(f"{path} declares {declared} components, {len(found)} read")
    return [master for name, master in found]


def census(found):
    counts = Counter()
    other = Counter()
    for master in found:
        if SKIP.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other[master] += 1
    return counts, other


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of the top and of every lane instance")
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("--lane-master", default="propagation_lane")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances expected in the top")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        top = masters(arguments.top_def)
        lane = masters(arguments.lane_def)
    except (OSError, ValueError, AttributeError) as error:
        print(f"vt_share: FAIL, {error}")
        return 1

    top_counts, top_other = census(top)
    lane_counts, lane_other = census(lane)
    instances = top_other.pop(arguments.lane_master, 0)
    if instances != arguments.lanes:
        print(f"vt_share: FAIL, {instances} instances of {arguments.lane_master} in the top, {arguments.lanes} expected")
        return 1

    # Macros are the only other masters allowed
    strays = [master for master in list(top_other) + list(lane_other) if not master.startswith("fake")]
    if strays:
        print(f"vt_share: FAIL, cells of no known threshold: {', '.join(sorted(set(strays))[:5])}")
        return 1

    total = Counter()
    for flavour in LABELS:
        total[flavour] = top_counts[flavour] + instances * lane_counts[flavour]
    print(f"{'flavour':8s} {'top':>8s} {'lane':>8s} {'all':>8s} {'share':>7s}")
    for flavour, label in LABELS.items():
        share = 100.0 * total[flavour] / sum(total.values())
        print(f"{label:8s} {top_counts[flavour]:8d} {lane_counts[flavour]:8d} {total[flavour]:8d} {share:6.1f}%")
    cells = sum(total.values())
    print(f"{'cells':8s} {sum(top_counts.values()):8d} {sum(lane_counts.values()):8d} {cells:8d}   "
          f"(top + {instances} x lane)")
    lane_share = 100.0 * lane_counts["SL"] / sum(lane_counts.values())
    top_share = 100.0 * top_counts["SL"] / sum(top_counts.values())
    print(f"SLVT in the top alone {top_share:.1f}%, in the lane alone {lane_share:.1f}%")

    share = 100.0 * total["SL"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    relation = "within" if verdict == "PASS" else "over"
    print(f"vt_share: {verdict}, SLVT {share:.1f}% of {cells} cells over both levels, {relation} {arguments.limit:.0f}%")
    print("complete, verdicts: 1")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

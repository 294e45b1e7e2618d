#!/usr/bin/env python3
# ============================================================================
# gds_same.py : two GDS files compared record by record
# ============================================================================
# The write times in BGNLIB and BGNSTR are left out, so a GDS written with
# them and one written without compare equal when the layout is the same.

import hashlib
import sys

STAMPED = {0x0102, 0x0502}


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        yield kind, (b"" if kind in STAMPED else body)
        position += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def digest(path):
    hasher = hashlib.sha256()
    count = 0
    for kind, body in records(path):
        hasher.update(kind.to_bytes(2, "big") + len(body).to_bytes(4, "big") + body)
        count += 1
    return hasher.hexdigest(), count


def main():
    if len(sys.argv) != 3:
        print("gds_same: FAIL, usage: gds_same.py FIRST SECOND")
        return 1
    try:
        (first, first_count), (second, second_count) = digest(sys.argv[1]), digest(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"gds_same: FAIL, {error}")
        return 1
    if first != second:
        print(f"gds_same: FAIL, the layouts differ ({first_count} and {second_count} records, "
              f"{first[:8]} and {second[:8]} without write times)")
        return 1
    print(f"gds_same: PASS, {first_count} records equal without write times ({first[:8]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# name_registers.py : spare flops renamed after the registers they hold
# ============================================================================
# For the project's own equivalence run only, on a copy of the netlist. The
# layout keeps the spares' names.

import re
import sys
from pathlib import Path


def main():
    mapping_file, reference, netlist = sys.argv[1:4]
    reference_names = {}
    for name in re.findall(r"^\s*\S+\s+\\(\S+)\s", Path(reference).read_text(), re.M):
        reference_names[name.split("$")[0]] = name
    text = Path(netlist).read_text()
    for line in Path(mapping_file).read_text().splitlines():
        spare, register = line.split()
        if register not in reference_names:
            sys.exit(f"name_registers: {register} is not a register of {reference}")
        pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s)")
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{reference_names[register]}{match.group(2)}", text)
        if count != 1:
            sys.exit(f"name_registers: {spare} found {count} times in {netlist}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

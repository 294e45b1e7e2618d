#!/usr/bin/env python3
# ============================================================================
# swap_cell.py : give one netlist instance another library cell
# ============================================================================
# Used to see an equivalence proof fail. The new cell must have the pins of
# the old one, or the checker will refuse the netlist rather than find a
# difference.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: swap_cell.py INSTANCE CELL < netlist.v > swapped.v")
instance, new_cell = sys.argv[1].lstrip("\\"), sys.argv[2]
text = sys.stdin.read()

# Cell name, then the plain or escaped instance name
pattern = re.compile(r"^(\s*)(\S+)(\s+\\?" + re.escape(instance) + r"\s*\()", re.M)
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"swap_cell.py: instance {instance} found {len(matches)} times, not once")
old_cell = matches[0][1]
if old_cell == new_cell:
    sys.exit(f"swap_cell.py: {instance} is already a {new_cell}")

text = pattern.sub(lambda match: match.group(1) + new_cell + match.group(3), text, count=1)
sys.stdout.write(text)
print(f"swap_cell.py: {instance} {old_cell} -> {new_cell}", file=sys.stderr)

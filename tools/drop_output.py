#!/usr/bin/env python3
# ============================================================================
# drop_output.py : turn a top output of a netlist into a wire
# ============================================================================
# The equivalence job compares no scan outputs, so the netlist copy loses
# them as ports while the cells that drive them stay.

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
if not declaration.search(text):
    sys.exit(f"drop_output.py: no output {port}")
text = declaration.sub(lambda match: "wire" + match.group(1) + port + ";", text, count=1)

sys.stdout.write(text)

#!/usr/bin/env python3
# ============================================================================
# run_latency.py : run the latency testbench and read its figures
# ============================================================================

import argparse
import re
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE (latency_cycles_[bp]) (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Run the latency testbench and read its figures.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--seconds", type=int, default=300)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no simulator command")

    # Run
    try:
        with open(arguments.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.seconds).returncode
    except subprocess.TimeoutExpired:
        print(f"latency: FAIL, no result within {arguments.seconds} s")
        return 1
    except OSError as error:
        print(f"latency: FAIL, {error}")
        return 1

    # Figures and verdict
    with open(arguments.log) as log:
        lines = log.read().splitlines()
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures.setdefault(match.group(1), []).append(int(match.group(2)))
        if line.startswith(("FIGURE", "FAIL", "B pass", "P pass")):
            print(line)

    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    for name in ("latency_cycles_b", "latency_cycles_p"):
        if len(figures.get(name, [])) != 1:
            problems.append(f"{len(figures.get(name, []))} lines of {name}")
    if "LATENCY PASS" not in lines:
        problems.append("no pass line")
    if problems:
        for line in lines[-10:]:
            print(f"  | {line}")
        print("latency: FAIL, " + ", ".join(problems))
        return 1
    print("latency: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

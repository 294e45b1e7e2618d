#!/usr/bin/env python3
# ============================================================================
# record_excerpts.py : rst excerpts for run records from reports
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

TARGET_PRODUCT = 320000


def fail(message):
    sys.exit(f"record_excerpts: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")
    print(f"wrote {path}")


def table(title, header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for cell, width, side in zip(cells, widths, align):
            parts.append(str(cell).rjust(width) if side == "r" else str(cell).ljust(width))
        return ("   " + " ".join(parts)).rstrip()

    body = [f".. table:: {title}", "", rule, line(header), rule]
    body += [line(row) for row in rows]
    body += [rule]
    return "\n".join(body) + "\n"


def code_block(lines):
    return ".. code-block:: text\n\n" + "\n".join(("   " + line).rstrip() for line in lines) + "\n"


def grouped(number):
    return f"{number:,}"


# Commit of the checkout, marked where the files that a run reads differ
def commit(paths):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", *paths],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"{head} with local changes to {', '.join(paths)}" if dirty else head


# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------
ROW = re.compile(r"^(func|shift)\s+(\S+)\s+(\d+)\s+(-?\d+\.\d)\s+(\d+\.\d)\s+(\d+\.\d)\s+(\S+)\s+(\S+)\s+(\S+)$")
ENDPOINTS = re.compile(r"^(func|shift)\s+(\S+)\s+endpoints (\d+), timed (\d+), untimed (\d+), wrong check (\d+)$")
EXCEPTION = re.compile(r"^(func|shift)\s+(clear|TOUCH)\s+(.+?) \| (.+)$")
VERDICT = re.compile(r"^bank_loop: (PASS|FAIL) at (\w+)")
BANK_PREFIX = re.compile(r"^g_bank\[\d+\]\.u_bank\.")


def parse_loop(path):
    report = {"rows": [], "endpoints": [], "exceptions": [], "exception_lines": [], "path": [],
              "verdict": None}
    lines = read_lines(path)
    for line in lines:
        if match := ROW.match(line):
            report["rows"].append(match.groups())
        elif match := ENDPOINTS.match(line):
            report["endpoints"].append(line)
        elif match := EXCEPTION.match(line):
            report["exceptions"].append(match.groups())
            report["exception_lines"].append(line)
        elif match := VERDICT.match(line):
            report["verdict"] = line
    start = next((index for index, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    end = next((index for index, line in enumerate(lines) if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
    if start is None or end is None or end < start:
        fail(f"{path} holds no worst loop path")
    report["path"] = lines[start:end + 1]
    if report["verdict"] is None:
        fail(f"{path} has no bank_loop verdict")
    if len([row for row in report["rows"] if row[0] == "func"]) != 16:
        fail(f"{path} does not list 16 banks in mode func")
    if len(report["endpoints"]) != 2:
        fail(f"{path} does not give the endpoint counts of both modes")
    return report


def loop_table(report, corner):
    rows = []
    for mode, scene, bank, slack, period, cycle, clocks, start, end in report["rows"]:
        if mode != "func":
            continue
        rows.append([bank, slack, period, cycle, clocks.replace("->", " to "),
                     f"``{BANK_PREFIX.sub('', start)}``", f"``{BANK_PREFIX.sub('', end)}``"])
    return table(f"Loop setup slack by bank, functional mode, {corner}",
                 ["Bank", "Slack (ps)", "Period (ps)", "Cycle (ps)", "Clocks", "Startpoint", "Endpoint"],
                 rows, "rrrrlll")


def loop(arguments):
    slow = parse_loop(arguments.slow)
    fast = parse_loop(arguments.fast)
    write(arguments.out, "loop_table_ss.rst", loop_table(slow, "SS"))
    write(arguments.out, "loop_table_ff.rst", loop_table(fast, "FF"))
    write(arguments.out, "loop_path_ss.rst", code_block(slow["path"]))

    rows = []
    for mode, verdict, exception, reason in slow["exceptions"]:
        rows.append([mode, f"``{exception}``", "touches" if verdict == "TOUCH" else "clear", reason])
    write(arguments.out, "loop_exceptions.rst",
          table("Path exceptions as the timer holds them, SS", ["Mode", "Exception", "Loop", "Judged by"],
                rows, "llll"))

    checks = slow["endpoints"] + fast["endpoints"] + slow["exception_lines"] + [slow["verdict"], fast["verdict"]]
    write(arguments.out, "loop_checks.rst", code_block(checks))

    worst = {}
    for name, report in (("SS", slow), ("FF", fast)):
        banks = [row for row in report["rows"] if row[0] == "func"]
        low = min(banks, key=lambda row: float(row[3]))
        worst[name] = f"bank {low[2]} at {float(low[3]):+.1f} ps"
    print(f"worst loop: SS {worst['SS']}, FF {worst['FF']}")
    if "FAIL" in slow["verdict"] or "FAIL" in fast["verdict"]:
        fail("the bank loop check failed, see its reports")


# ----------------------------------------------------------------------------
# Rerun cycles of the reference workload
# ----------------------------------------------------------------------------
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
RUN_CYCLES = re.compile(r"^NOTE workload: RUN_CYCLES (\d+), measured at the ports (\d+)")
STALL = re.compile(r"^STALL lane \S*g_lane\[(\d+)\]\S* records (\d+) bundle_queue (\d+) offset_queue (\d+) "
                   r"take_slots (\d+) second_load (\d+) almost_full (\d+)$")
ESTIMATE = re.compile(r"^\s+(\d)\s+(no|yes)\s+(\d+)\s+(\d+)\s+(\d+)$")


def workload(arguments):
    lines = read_lines(arguments.log)
    figures = {}
    stalls = []
    run_cycles = None
    for line in lines:
        if match := FIGURE.match(line):
            figures[match.group(1)] = int(match.group(2))
        elif match := RUN_CYCLES.match(line):
            run_cycles = int(match.group(1))
        elif match := STALL.match(line):
            stalls.append([int(value) for value in match.groups()])
    for name in ("rerun_cycles", "lanes", "stall_cycles"):
        if name not in figures:
            fail(f"{arguments.log} has no FIGURE {name}")
    if run_cycles is None:
        fail(f"{arguments.log} has no RUN_CYCLES note")
    lanes = figures["lanes"]
    if len(stalls) != lanes:
        fail(f"{arguments.log} has stall counts of {len(stalls)} lanes, not {lanes}")

    estimates = {}
    for line in read_lines(arguments.estimate):
        if line.startswith("With the first beat"):
            break
        if match := ESTIMATE.match(line):
            estimates[(int(match.group(1)), match.group(2))] = (int(match.group(3)), int(match.group(4)))
    if (lanes, "no") not in estimates:
        fail(f"{arguments.estimate} has no estimate at {lanes} lanes without merging")

    rerun = figures["rerun_cycles"]
    model_rerun, model_stall = estimates[(lanes, "no")]
    target = TARGET_PRODUCT // lanes
    rows = [
        ["rerun cycles (bench_rerun_cycles)", grouped(rerun), grouped(model_rerun), grouped(target)],
        ["lanes (bench_lanes)", lanes, lanes, "--"],
        ["rerun cycles x lanes", grouped(rerun * lanes), grouped(model_rerun * lanes),
         grouped(TARGET_PRODUCT)],
        ["stall cycles (bench_stall_cycles)", grouped(figures["stall_cycles"]), grouped(model_stall), "--"],
        ["RUN_CYCLES register", grouped(run_cycles), "--", "--"],
    ]
    write(arguments.out, "rerun_table.rst",
          table("Rerun cycles of the reference workload", ["Figure", "Testbench", "Model", "Target"],
                rows, "lrrr"))

    figure_lines = [line for line in lines if FIGURE.match(line) or RUN_CYCLES.match(line)
                    or line.startswith("BENCH ")]
    write(arguments.out, "rerun_figures.rst", code_block(figure_lines))

    rows = []
    for lane, records, queue, offset, slots, second, afull in stalls:
        lost = queue + offset + slots + second
        rows.append([lane, grouped(records), grouped(queue), grouped(offset), grouped(slots),
                     grouped(second), grouped(lost), grouped(afull)])
    write(arguments.out, "stall_causes.rst",
          table("Cycles with a record waiting and none taken, by lane",
                ["Lane", "Records", "Bundle queue", "Offset queue", "Take slots", "Second load", "Lost",
                 "Almost full"], rows, "rrrrrrrr"))

    stamp = [f"run: {arguments.run}, commit {commit(['rtl', 'tb', 'tests', 'model', 'design.json'])}",
             f"rerun {rerun} x {lanes} lanes = {rerun * lanes} against {TARGET_PRODUCT}",
             f"model {model_rerun} rerun, {model_stall} stall cycles"]
    write(arguments.out, "rerun_run.txt", "\n".join(stamp))
    print("; ".join(stamp))
    if rerun * lanes > TARGET_PRODUCT:
        fail(f"{rerun} x {lanes} rerun cycles miss the target of {TARGET_PRODUCT}")


def main():
    parser = argparse.ArgumentParser(description="rst excerpts for run records")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("loop")
    command.add_argument("--slow", required=True)
    command.add_argument("--fast", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=loop)
    command = commands.add_parser("workload")
    command.add_argument("--log", required=True)
    command.add_argument("--estimate", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=workload)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    arguments.action(arguments)


if __name__ == "__main__":
    main()

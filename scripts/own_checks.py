#!/usr/bin/env python3
# ============================================================================
# own_checks.py : the project's own checks against signoff/pending
# ============================================================================
# Each check ran as a make target, whose output and exit status stand in
# LOGS/TARGET.log and LOGS/TARGET.status. Its items are the verdict lines
# that it printed, NAME: ... PASS or FAIL, and an item fails if any of its
# lines fails. A target that failed without a failing item fails as a
# whole, and one that passed without a verdict line passes as a whole. The
# key of an item is TARGET.NAME, of a whole target TARGET.
#
# signoff/pending holds one row a miss: the key, then its reason. Rows whose
# key has a colon belong to the sign-off command and are left to it. A
# failing item with a row is open, one without a row fails, and a row under
# which nothing failed fails too. With --scope targets only the rows of the
# targets run are judged, with --scope all every row of the project's own.

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^([a-z][a-z0-9_]*): (?:[^\n]*?\b)?(PASS|FAIL)\b")
SIGNOFF = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


def read_rows(path):
    rows = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        reason = reason.strip()
        if ":" in key:
            continue
        if not reason:
            problems.append(f"row '{key}' (line {number}) gives no reason")
        if key in rows:
            problems.append(f"row '{key}' (line {number}) stands twice")
        rows[key] = reason
    return rows, problems


def read_target(logs, target):
    """Failing items as {key: first failing line} and the count of passed items."""
    log = logs / f"{target}.log"
    status_file = logs / f"{target}.status"
    if not log.is_file() or not status_file.is_file():
        return {target: "did not run: no log or status"}, 0
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        return {target: f"status unreadable: {status_file.read_text().strip()!r}"}, 0
    verdicts = {}
    for line in log.read_text(errors="replace").splitlines():
        match = VERDICT.match(line)
        if match:
            name, verdict = match.groups()
            if verdict == "FAIL" and verdicts.get(name, ("PASS",))[0] != "FAIL":
                verdicts[name] = ("FAIL", line.strip())
            else:
                verdicts.setdefault(name, (verdict, line.strip()))
    failing = {f"{target}.{name}": text for name, (verdict, text) in verdicts.items() if verdict == "FAIL"}
    passed = sum(1 for verdict, _ in verdicts.values() if verdict == "PASS")
    if status != 0 and not failing:
        failing[target] = f"ended with status {status} and no failing item"
    if status == 0 and not verdicts:
        passed += 1
    return failing, passed


def main():
    parser = argparse.ArgumentParser(description="Own checks against the pending list")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--targets", nargs="+", required=True)
    parser.add_argument("--scope", choices=("targets", "all"), default="targets")
    parser.add_argument("--steps", help="file of build steps that failed, one a line")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="NAME=LOG",
                        help="sign-off runs, each by its configuration's name and its log")
    arguments = parser.parse_args()

    try:
        rows, problems = read_rows(arguments.pending)
    except OSError as error:
        print(f"own_checks: FAIL, {error}")
        return 1

    logs = Path(arguments.logs)
    failing = {}
    passed = 0
    for target in arguments.targets:
        target_failing, target_passed = read_target(logs, target)
        failing.update(target_failing)
        passed += target_passed

    unlisted = []
    if arguments.steps and Path(arguments.steps).is_file():
        for step in Path(arguments.steps).read_text().split():
            unlisted.append(f"{step}: the step failed")

    verdicts = []
    for entry in arguments.signoff:
        name, _, log = entry.partition("=")
        found = None
        if Path(log).is_file():
            for line in Path(log).read_text(errors="replace").splitlines():
                match = SIGNOFF.match(line)
                if match:
                    found = match.group(1)
        verdicts.append(f"{name} {found or 'no verdict'}")
        if found not in ("PASS", "OPEN"):
            unlisted.append(f"{name}: sign-off {found or 'gave no verdict'}")

    opened = []
    for key in sorted(failing):
        if key in rows:
            opened.append(key)
            print(f"own_checks: OPEN {key}, listed: {rows[key]}")
        else:
            unlisted.append(f"{key}: {failing[key]}")

    in_scope = set(arguments.targets)
    for key in sorted(rows):
        if arguments.scope == "targets" and key.split(".", 1)[0] not in in_scope:
            continue
        if key not in failing:
            problems.append(f"row '{key}' in {arguments.pending}, under which nothing failed")

    for line in unlisted:
        print(f"own_checks: FAIL {line}")
    for line in problems:
        print(f"own_checks: FAIL {line}")

    head = f"sign-off {', '.join(verdicts)}; " if verdicts else ""
    if unlisted or problems:
        keys = [line.split(":", 1)[0] for line in unlisted] + [line.split(",", 1)[0] for line in problems]
        print(f"{head}own checks FAILED: {len(unlisted)} unlisted failures, {len(problems)} rows at fault "
              f"({'; '.join(keys)}); {len(opened)} open, {passed} items passed")
        return 1
    state = f"OPEN with {', '.join(opened)} listed in {arguments.pending}" if opened else "PASS"
    print(f"{head}own checks {state}; {passed} items passed; nothing unlisted failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
# A check proves that it ran to its end with a completion line, "complete,
# verdicts: N", where N is the number of verdict lines that it set out to
# print. A target of several parts (scripts or sessions) declares them on a
# first line, "parts: N", and each part ends with a completion line of its
# own. The target fails, whatever rows are listed, unless it printed
# exactly as many completion lines as it has parts, each counting the
# verdict lines since the one before, and no verdict line after the last.
# A check that crashed, stopped early or skipped an item thus fails even
# where its failing items are listed.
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
COMPLETE = re.compile(r"^complete, verdicts: (\d+)\s*$")
PARTS = re.compile(r"^parts: (\d+)\s*$")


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


def incomplete(lines):
    """Why a check's output does not show every part run to its end, or None."""
    declared = None
    ends = []
    since = 0
    for line in lines:
        if PARTS.match(line):
            if declared is not None or ends or since:
                return "its parts line follows a verdict or completion line"
            declared = int(PARTS.match(line).group(1))
        elif COMPLETE.match(line):
            ends.append((int(COMPLETE.match(line).group(1)), since))
            since = 0
        elif VERDICT.match(line):
            since += 1
    expected = 1 if declared is None else declared
    if expected == 1 and not ends:
        return "no completion line, so it stopped before judging every item"
    if len(ends) < expected:
        return f"{len(ends)} of its {expected} parts ended with a completion line"
    if len(ends) > expected:
        return f"{len(ends)} completion lines for {expected} parts"
    for number, (count, printed) in enumerate(ends, 1):
        if count != printed:
            part = f"part {number} " if expected > 1 else ""
            return f"{part}set out to print {count} verdict lines and printed {printed}"
    if since:
        return f"{since} verdict lines after its last completion line"
    return None


def read_target(logs, target):
    """Failing items as {key: first failing line}, the count of passed items
    and why the check is incomplete, or None."""
    log = logs / f"{target}.log"
    status_file = logs / f"{target}.status"
    if not log.is_file() or not status_file.is_file():
        return {}, 0, "it did not run, no log or status"
    try:
        status = int(status_file.read_text().strip())
    except ValueError:
        return {}, 0, f"status unreadable: {status_file.read_text().strip()!r}"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = {}
    for line in lines:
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
    return failing, passed, incomplete(lines)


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
    broken = []
    for target in arguments.targets:
        target_failing, target_passed, reason = read_target(logs, target)
        failing.update(target_failing)
        passed += target_passed
        if reason:
            broken.append(f"{target}: incomplete, {reason}")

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

    for line in broken + unlisted + problems:
        print(f"own_checks: FAIL {line}")

    head = f"sign-off {', '.join(verdicts)}; " if verdicts else ""
    if broken or unlisted or problems:
        keys = [line.split(":", 1)[0] for line in broken + unlisted] + [line.split(",", 1)[0] for line in problems]
        print(f"{head}own checks FAILED: {len(broken)} checks incomplete, {len(unlisted)} unlisted failures, "
              f"{len(problems)} rows at fault ({'; '.join(keys)}); {len(opened)} open, {passed} items passed")
        return 1
    state = f"OPEN with {', '.join(opened)} listed in {arguments.pending}" if opened else "PASS"
    print(f"{head}own checks {state}; {passed} items passed; nothing unlisted failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

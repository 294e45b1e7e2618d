#!/bin/bash
# Shows the three outcomes of judging the own checks against a pending
# list, on made-up check logs: a listed failure is open and passes, an
# unlisted one fails, and a row under which nothing failed fails. Usage:
#   scripts/own_checks_fail.sh OUTDIR
# Exits non-zero if an outcome is not the expected one.
set -u
out=$1
rm -rf "$out"
mkdir -p "$out/logs"
status=0

# Two checks: one with a failing aim and a passing item, one that passes
printf 'spare_map: PASS, 106 groups mapped\nspare_share_aim: FAIL, spares top 1.64%%, aim 1.2%% or less\n' \
    > "$out/logs/check-a.log"
echo 1 > "$out/logs/check-a.status"
printf 'vt_share: PASS, SLVT 14.0%%\n' > "$out/logs/check-b.log"
echo 0 > "$out/logs/check-b.status"

judge() {
    local name=$1 expected=$2 message=$3
    python3 scripts/own_checks.py --pending "$out/$name.pending" --logs "$out/logs" \
        --targets check-a check-b > "$out/$name.txt" 2>&1 && result=0 || result=$?
    if [ "$result" != "$expected" ]; then
        echo "ERROR $name: exit $result, $expected expected"; status=1
    elif ! grep -q "$message" "$out/$name.txt"; then
        echo "ERROR $name: no line with '$message'"; status=1
    else
        echo "$name: exit $result: $(grep "$message" "$out/$name.txt" | head -1)"
    fi
}

echo 'check-a.spare_share_aim Spares at 1.64% against 1.2%.' > "$out/listed.pending"
judge listed 0 "own_checks: OPEN check-a.spare_share_aim"

echo 'check-b.vt_share Held open for no reason.' > "$out/unlisted.pending"
judge unlisted 1 "own_checks: FAIL check-a.spare_share_aim"

printf 'check-a.spare_share_aim Spares at 1.64%%.\ncheck-b.vt_share Held open for no reason.\n' \
    > "$out/stale.pending"
judge stale 1 "own_checks: FAIL row 'check-b.vt_share'"
exit $status

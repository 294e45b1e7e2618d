#!/bin/bash
# Shows the outcomes of judging the own checks against a pending list, on
# made-up check logs: a listed failure is open and passes, an unlisted one
# fails, a row under which nothing failed fails, and a check that crashed
# after a listed failure, counted its verdicts wrongly or lost a part fails
# although its failure is listed. Usage:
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
echo 'complete, verdicts: 2' >> "$out/logs/check-a.log"
echo 1 > "$out/logs/check-a.status"
printf 'vt_share: PASS, SLVT 14.0%%\ncomplete, verdicts: 1\n' > "$out/logs/check-b.log"
echo 0 > "$out/logs/check-b.status"

# Case name, folder of the logs, expected exit and expected line
judge() {
    local name=$1 logs=$2 expected=$3 message=$4
    python3 scripts/own_checks.py --pending "$out/$name.pending" --logs "$logs" \
        --targets check-a check-b > "$out/$name.txt" 2>&1 && result=0 || result=$?
    if [ "$result" != "$expected" ]; then
        echo "ERROR $name: exit $result, $expected expected"; status=1
    elif ! grep -q "$message" "$out/$name.txt"; then
        echo "ERROR $name: no line with '$message'"; status=1
    else
        echo "$name: exit $result: $(grep "$message" "$out/$name.txt" | head -1)"
    fi
}

# A copy of the logs with check-a replaced: folder, check-a's status, then
# its lines
variant() {
    local folder=$out/$1 code=$2
    shift 2
    mkdir -p "$folder"
    cp "$out/logs/check-b.log" "$out/logs/check-b.status" "$folder"
    printf '%s\n' "$@" > "$folder/check-a.log"
    echo "$code" > "$folder/check-a.status"
}

echo 'check-a.spare_share_aim Spares at 1.64% against 1.2%.' > "$out/listed.pending"
judge listed "$out/logs" 0 "own_checks: OPEN check-a.spare_share_aim"

echo 'check-b.vt_share Held open for no reason.' > "$out/unlisted.pending"
judge unlisted "$out/logs" 1 "own_checks: FAIL check-a.spare_share_aim"

printf 'check-a.spare_share_aim Spares at 1.64%%.\ncheck-b.vt_share Held open for no reason.\n' \
    > "$out/stale.pending"
judge stale "$out/logs" 1 "own_checks: FAIL row 'check-b.vt_share'"

# The listed failure, then a crash before the completion line
variant crash_logs 139 'spare_share_aim: FAIL, spares top 1.64%, aim 1.2% or less' \
    'Segmentation fault (core dumped)'
cp "$out/listed.pending" "$out/crash.pending"
judge crash "$out/crash_logs" 1 "own_checks: FAIL check-a: incomplete, no completion line"

# Three verdict lines set out, two printed
variant count_logs 1 'spare_map: PASS, 106 groups mapped' \
    'spare_share_aim: FAIL, spares top 1.64%, aim 1.2% or less' 'complete, verdicts: 3'
cp "$out/listed.pending" "$out/count.pending"
judge count "$out/count_logs" 1 "own_checks: FAIL check-a: incomplete, set out to print 3 verdict lines and printed 2"

# Two parts declared, the second never ran
variant parts_logs 1 'parts: 2' 'spare_map: PASS, 106 groups mapped' \
    'spare_share_aim: FAIL, spares top 1.64%, aim 1.2% or less' 'complete, verdicts: 2'
cp "$out/listed.pending" "$out/parts.pending"
judge parts "$out/parts_logs" 1 "own_checks: FAIL check-a: incomplete, 1 of its 2 parts ended with a completion line"
exit $status

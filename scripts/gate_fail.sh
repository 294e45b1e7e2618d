#!/bin/bash
# ============================================================================
# gate_fail.sh : the layout gate must fail on each bad input
# ============================================================================
# Usage:
#   scripts/gate_fail.sh BUILD_DIR SHIFT_SDC OUTDIR COMMAND...
# COMMAND runs a layout script with the level's environment, less BUILD_DIR
# and SHIFT_SDC_FILE, which each case sets. Every case gets a folder of its
# own with the final database linked and the route reports copied, one of
# them spoilt, and the gate must exit 1 with the named fault. Exits
# non-zero if a case passes, crashes or fails without its fault.
set -u
build=$1
shift_sdc=$2
out=$3
shift 3
status=0

for file in "$build/11_final.odb" "$build/reports/stages.txt" "$build/reports/route_drc.rpt" "$shift_sdc"; do
    test -f "$file" || { echo "ERROR $file is missing"; exit 1; }
done
rm -rf "$out" && mkdir -p "$out"

# The last ECO round's report is the one that the final database saw last
eco_report=$(cd "$build/reports" && ls eco_drc.rpt eco_[0-9]*_drc.rpt 2>/dev/null | sort -t_ -k2 -n | tail -1)
if [ -z "$eco_report" ]; then
    echo "ERROR no ECO report in $build/reports"; exit 1
fi

setup_case() {
    local dir=$out/$1
    mkdir -p "$dir/reports"
    ln -s "$(realpath "$build/11_final.odb")" "$dir/11_final.odb"
    cp "$build"/reports/stages.txt "$build"/reports/*_drc.rpt "$dir/reports/"
}

expect_fault() {
    local name=$1 sdc=$2
    shift 2
    local log=$out/$name/gate.txt code
    BUILD_DIR=$out/$name SHIFT_SDC_FILE=$sdc "${command[@]}" flow/gate.tcl > "$log" 2>&1
    code=$?
    if [ $code -ne 1 ] || ! grep -q '^gate: FAIL' "$log" || ! grep -q '^complete, verdicts: 1' "$log"; then
        echo "ERROR $name: the gate ended with status $code, not a judged failure"; status=1; return
    fi
    local pattern
    for pattern in "$@"; do
        if [[ $pattern == '!'* ]]; then
            if grep -q "^gate: .*${pattern#!}" "$log"; then
                echo "ERROR $name: fault '${pattern#!}' where none is wanted"; status=1; return
            fi
        elif ! grep -q "^gate: .*$pattern" "$log"; then
            echo "ERROR $name: failed without the fault '$pattern'"; status=1; return
        fi
    done
    echo "$name: failed as expected"
    grep '^gate: ' "$log" | grep -v '^gate: FAIL$' | sed 's/^/    /'
}
command=("$@")

# A made-up marker in the last ECO round's report
setup_case eco_marker
printf 'violation type: Short\n\tsrcs: net:made_up_a net:made_up_b\n\tbbox = (1.0000, 1.0000) - (1.0180, 1.0180) on Layer M2\n' \
    >> "$out/eco_marker/reports/$eco_report"
expect_fault eco_marker "$shift_sdc" "1 router violations in .*/$eco_report"

# The route stage's report missing
setup_case route_missing
rm "$out/route_missing/reports/route_drc.rpt"
expect_fault route_missing "$shift_sdc" "route_drc.rpt is missing"

# The ECO round's report missing, where the round routed nets again
setup_case eco_missing
rm "$out/eco_missing/reports/$eco_report"
if grep -q "rerouted [1-9]" "$build/reports/stages.txt"; then
    expect_fault eco_missing "$shift_sdc" "$eco_report is missing, though"
else
    echo "eco_missing: not judged, no ECO round of $build routed a net"
fi

# A line that belongs to no marker
setup_case unparsable
echo "route finished early" >> "$out/unparsable/reports/route_drc.rpt"
expect_fault unparsable "$shift_sdc" "route_drc.rpt cannot be read: line [0-9]* is not part of a marker"

# Shift mode at 300 ps in place of 5 ns, with 400 ps of hold uncertainty:
# setup and hold fail in both shift scenes, and the functional scenes stay
# clean
setup_case shift_slack
sed -e 's/-period 5000/-period 300/' -e 's/-hold  *8 /-hold 400 /' "$shift_sdc" > "$out/shift_slack/shift.sdc"
if cmp -s "$shift_sdc" "$out/shift_slack/shift.sdc"; then
    echo "ERROR shift_slack: the change did not apply"; status=1
else
    expect_fault shift_slack "$out/shift_slack/shift.sdc" \
        "setup slack -[0-9.]* ps in scene shift_slow" "setup slack -[0-9.]* ps in scene shift_fast" \
        "hold slack -[0-9.]* ps in scene shift_slow" "hold slack -[0-9.]* ps in scene shift_fast" \
        "!in scene slow$" "!in scene fast$"
fi

# Shift mode with its clock held still, so that no register is timed
setup_case shift_unclocked
cp "$shift_sdc" "$out/shift_unclocked/shift.sdc"
echo "set_case_analysis 0 [get_ports clk]" >> "$out/shift_unclocked/shift.sdc"
expect_fault shift_unclocked "$out/shift_unclocked/shift.sdc" "unconstrained endpoints in mode shift" \
    "!unconstrained endpoints in mode func"

exit $status

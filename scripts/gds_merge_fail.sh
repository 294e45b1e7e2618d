#!/bin/bash
# Shows that each check of the GDS merge ends the merge with a failing
# status and its message, and that a good DEF merges with status 0 and
# gives the same file twice. Usage:
#   scripts/gds_merge_fail.sh DEF PLATFORM OUTDIR
# MERGE_SCRIPT names another merge script to try.
# Exits non-zero if a bad input merges or fails without its message.
set -u
def=$1
platform=$2
out=$3
klayout=${KLAYOUT:-klayout}
script=${MERGE_SCRIPT:-flow/gds_merge.py}
mkdir -p "$out"
status=0

merge() {
    local name=$1 input=$2 platform_dir=$3
    "$klayout" -zz -rd def_file="$input" -rd gds_file="$out/$name.gds" -rd platform="$platform_dir" \
        -r "$script" > "$out/$name.log" 2>&1
}

expect_failure() {
    local name=$1 message=$2
    shift 2
    if merge "$name" "$@"; then
        echo "ERROR $name: the merge ended with status 0"; status=1
    elif ! grep -q "$message" "$out/$name.log"; then
        echo "ERROR $name: failed without the message '$message'"; status=1
    else
        echo "$name: failed as expected: $(grep "$message" "$out/$name.log" | head -1 | cut -c1-100)"
    fi
}

# A platform whose cell layouts are missing
bare=$out/bare_platform
mkdir -p "$bare/gds"
ln -sfn "$(realpath "$platform/KLayout")" "$bare/KLayout"
ln -sfn "$(realpath "$platform/lef")" "$bare/lef"
expect_failure no_cell_layouts "cells without layout" "$def" "$bare"

# A layout with many top cells in place of the DEF: the platform's own
# cell library
cells=$(ls "$platform"/gds/asap7sc7p5t_28_R_*.gds | head -1)
expect_failure many_top_cells "expected one top cell" "$cells" "$platform"

# The good DEF, twice
for run in first second; do
    merge "$run" "$def" "$platform" || { echo "ERROR $run: the good DEF failed"; status=1; }
done
if cmp -s "$out/first.gds" "$out/second.gds"; then
    echo "good: merged twice to the same file, $(sha256sum < "$out/first.gds" | cut -c1-8)"
else
    echo "ERROR good: two merges of one DEF differ"; status=1
fi
exit $status

#!/bin/bash
# Shows that each check of the small case's counters fails on a wrong value:
# the testbench is copied with one change at a time, built at LANES lanes,
# and its small case must then report the named error. Usage:
#   scripts/bench_counter_fail.sh LANES OUTDIR
# Exits non-zero if a variant passes or does not report its error.
set -u
lanes=$1
out=$2
mkdir -p "$out"
rtl=$(sed -e 's|//.*||' rtl/files.f | sed "s|rtl/config/lanes_2.sv|rtl/config/lanes_$lanes.sv|")
bench=$(sed -e 's|//.*||' -e 's|#.*||' tb/files.f | grep -v tb_malaita_rc.sv)
status=0
variant() {
    local name=$1 expr=$2 message=$3
    local dir=$out/$name
    mkdir -p "$dir"
    sed -e "$expr" tb/tb_malaita_rc.sv > "$dir/tb_malaita_rc.sv"
    if cmp -s tb/tb_malaita_rc.sv "$dir/tb_malaita_rc.sv"; then
        echo "ERROR $name: the change did not apply"; status=1; return
    fi
    verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module tb_malaita_rc -Mdir "$dir/obj" -o bench \
        $rtl rtl/models/*.sv tb/models/*.sv $bench "$dir/tb_malaita_rc.sv" > "$dir/build.log" 2>&1 \
        || { echo "ERROR $name: build failed"; status=1; return; }
    "$dir/obj/bench" +test=small +period_ns=0.9 > "$dir/run.log" 2>&1
    if grep -v '^- ' "$dir/run.log" | tail -n 1 | grep -q '^BENCH PASS'; then
        echo "ERROR $name: the small case passed"; status=1
    elif ! grep -q "$message" "$dir/run.log"; then
        echo "ERROR $name: failed without the message '$message'"; status=1
    else
        echo "fails as expected $name: $(grep -m1 "$message" "$dir/run.log")"
    fi
}
if [ "$lanes" = 4 ]; then
    variant expected "s/SMALL_RUN_CYCLES_4L          = 32'd1093/SMALL_RUN_CYCLES_4L          = 32'd1094/" \
        "RUN_CYCLES 1093 and STALL_CYCLES 5, expected 1094 and 5"
else
    variant expected "s/SMALL_RUN_CYCLES_2L          = 32'd1144/SMALL_RUN_CYCLES_2L          = 32'd1145/" \
        "RUN_CYCLES 1144 and STALL_CYCLES 30, expected 1145 and 30"
fi
variant bracket "s/at_ports = sb_end_cycle - sb_start_cycle + 1;/at_ports = sb_end_cycle - sb_start_cycle + 1 + 17;/" \
    "does not bracket"
variant stall "s/reg_read(REG_STALL_CYCLES, stall_seen);/reg_read(REG_STALL_CYCLES, stall_seen); stall_seen = run_seen + 1;/" \
    "exceeds RUN_CYCLES"
variant lanes "s/      32'd$lanes: begin/      32'd3: begin/" \
    "no expected counters recorded for LANES $lanes"
exit $status

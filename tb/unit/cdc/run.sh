#!/bin/bash
# Unit bench of eq_cdc under a core reset whose tree reaches the crossing's flops at different
# times. An optional folder holds an eq_cdc.sv that replaces the one in rtl/ (a bad input).
set -uo pipefail
cd "$(dirname "$0")/../../.."

rtl=${1:-rtl}
out=${2:-build/unit/cdc}
mkdir -p $out

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --top-module tb_cdc_reset --Mdir $out/obj -o bench \
        rtl/eq_sync.sv $rtl/eq_cdc.sv tb/unit/cdc/tb_cdc_reset.sv > $out/build.log 2>&1; then
    tail -20 $out/build.log
    echo "FAIL cdc_reset: the bench did not build"
    exit 1
fi

$out/obj/bench +verilator+seed+7 +verilator+rand+reset+2 > $out/run.log 2>&1
status=$?
grep -m 5 "^ERROR" $out/run.log
grep "reset points\|^PASS\|^FAIL" $out/run.log
if [ $status -ne 0 ] || ! grep -q "^PASS cdc_reset$" $out/run.log || grep -q "^FAIL" $out/run.log; then
    exit 1
fi

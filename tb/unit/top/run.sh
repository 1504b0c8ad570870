#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."

out=build/top/smoke
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p $out

# Verilator splits large initial blocks across functions and then loses the fork joins, so splitting is off.
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --output-split 0 --output-split-cfuncs 0 --top-module hull_eq_smoke_tb --Mdir $out/obj -o smoke \
    tb/unit/top/kit_cells.v tb/models/*.v $files tb/unit/top/hull_eq_smoke_tb.sv > $out/build.log 2>&1 \
    || { tail -20 $out/build.log; exit 1; }

$out/obj/smoke "$@" | tee $out/smoke.log
grep -q "^SMOKE PASS" $out/smoke.log

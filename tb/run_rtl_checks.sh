#!/bin/bash
set -e
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/rtl_checks}
mkdir -p $out

# A file of the same name in RTL_FOLDER replaces the one in rtl/, and any other .sv there is added.
files=""
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    if [ -f $rtl/$(basename $name) ]; then files="$files $rtl/$(basename $name)"; else files="$files $name"; fi
done
for extra in $rtl/*.sv; do
    case " $files " in *" $extra "*) ;; *) [ -f $extra ] && files="$extra $files" ;; esac
done

# BUILD
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module hull_eq_tb --Mdir $out/obj -o bench \
    tb/unit/top/kit_cells.v tb/models/*.v $files tb/hull_eq_tb.sv tb/hull_eq_rtl_checks.sv \
    > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

# RUNS
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for index in "${!runs[@]}"; do
    $out/obj/bench ${runs[$index]} +period_ns=12.82 > $out/run$index.log 2>&1 &
done
wait

status=0
for index in "${!runs[@]}"; do
    log=$out/run$index.log
    if grep -q "%Error\|BENCH FAIL" $log || [ "$(grep "^BENCH" $log | tail -1)" != "BENCH PASS" ]; then
        echo "FAIL ${runs[$index]}: $(grep -m 2 "%Error\|BENCH FAIL" $log | tr '\n' ' ' | cut -c1-300)"
        status=1
    else
        echo "PASS ${runs[$index]}"
    fi
done
exit $status

#!/usr/bin/env bash
# Builds the top-level testbench at other BMU_COUNT values and runs the workload at each.
# Usage: scripts/bench/throughput.sh [BMU_COUNT ...]   (default: 4 16)
set -euo pipefail
cd "$(dirname "$0")/../.."

limit=1600
counts=("$@")
if [ ${#counts[@]} -eq 0 ]; then
    counts=(4 16)
fi

# RTL FILES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(tb/models/*.v tb/unit/top/kit_cells.v)

status=0
for count in "${counts[@]}"; do
    folder=build/bench/bmu$count
    rm -rf "$folder"
    mkdir -p "$folder"

    # The bench may not override the design's parameters, and Verilator's -G reaches only the bench's
    # own top, so the parameter is set on a copy of the bench.
    sed -E "s/^( *)hull_eq dut \(/\1hull_eq #(.BMU_COUNT($count)) dut (/" tb/hull_eq_tb.sv > "$folder/hull_eq_tb.sv"
    if ! grep -q "BMU_COUNT($count)) dut" "$folder/hull_eq_tb.sv"; then
        echo "FAIL BMU_COUNT=$count: the dut instance was not found in tb/hull_eq_tb.sv"
        exit 1
    fi

    # BUILD
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD --top-module hull_eq_tb --Mdir "$folder/obj" -o bench -j 3 -CFLAGS -O1 \
            "${rtl[@]}" "${models[@]}" "$folder/hull_eq_tb.sv" > "$folder/build.log" 2>&1; then
        echo "FAIL BMU_COUNT=$count: the bench does not build, see $folder/build.log"
        status=1
        continue
    fi

    # WORKLOAD
    "$folder/obj/bench" +test=workload +period_ns=12.82 > "$folder/workload.log" 2>&1 || true
    interval=$(awk '$1 == "FIGURE" && $2 == "burst_interval_cycles" {print $3}' "$folder/workload.log")
    cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" {print $3}' "$folder/workload.log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$folder/workload.log" | tail -n 1 || true)
    echo "BMU_COUNT=$count burst_interval_cycles=${interval:-none} cycles=${cycles:-none} ${verdict:-no verdict}"
    if [ -z "$interval" ] || [ "$verdict" != "BENCH PASS" ] || [ "$interval" -gt "$limit" ]; then
        echo "FAIL BMU_COUNT=$count: see $folder/workload.log"
        status=1
    fi
done
exit $status

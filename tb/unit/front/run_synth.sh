#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/front/synth}
mkdir -p "$OUT"

python3 "$ROOT/scripts/cells/approved_cells.py" --out "$OUT/cells" > "$OUT/cells.log"
export UNIT_LIBERTY="$OUT/cells/sky130_fd_sc_hd__ss_100C_1v60.lib"
export UNIT_OUT="$OUT"
export UNIT_DELAY_PS=${UNIT_DELAY_PS:-7000}
SUPPORT_RTL="$ROOT/rtl/eq_multiplier.sv $ROOT/rtl/eq_divider.sv $ROOT/rtl/eq_sqrt.sv $ROOT/rtl/eq_log2q.sv"

for top in eq_chest eq_irc; do
    export UNIT_TOP=$top
    export UNIT_RTL="$SUPPORT_RTL $ROOT/rtl/$top.sv"
    yosys -q -l "$OUT/$top.yosys.log" -c "$ROOT/tb/unit/front/synth_unit.tcl"
    sta -no_init -exit -threads 4 "$ROOT/tb/unit/front/sta_unit.tcl" > "$OUT/$top.sta.log" 2>&1
    openroad -no_init -exit -threads 4 "$ROOT/tb/unit/front/place_unit.tcl" > "$OUT/$top.place.log" 2>&1
    grep -q "Chip area" "$OUT/$top.stat.txt"
    grep -q "slack" "$OUT/$top.paths.txt"
    grep -q "worst slack" "$OUT/$top.buffered_slack.txt"
    grep -q "worst slack" "$OUT/$top.placed_slack.txt"
    echo "$top: $(grep -m1 -E 'cells$' "$OUT/$top.stat.txt" | tr -s ' ')"
    echo "$top: synthesized netlist, $(head -1 "$OUT/$top.slack.txt")"
    echo "$top: placed and buffered, $(head -1 "$OUT/$top.buffered_slack.txt")"
    echo "$top: after repair_timing, $(head -1 "$OUT/$top.placed_slack.txt")"
done

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out_root=${OUT_ROOT:-$root/build/trellis/synth}
export RTL="$root/rtl/eq_multiplier.sv $root/rtl/eq_csa_tree.sv $root/rtl/eq_whiten.sv $root/rtl/eq_bmu.sv $root/rtl/eq_bmu_array.sv $root/rtl/eq_acs.sv $root/rtl/eq_traceback.sv"
export LIBERTY=${LIBERTY:-$root/build/cells/sky130_fd_sc_hd__ss_100C_1v60.lib}
if [ -f "$root/build/cells/dont_use.tcl" ]; then
    export DONT_USE=${DONT_USE:-$root/build/cells/dont_use.tcl}
fi
test -f "$LIBERTY" || { echo "FAIL no Liberty at $LIBERTY (run the cell-list script first)"; exit 1; }

# Arguments are unit:count pairs, for example eq_acs:8 eq_bmu_array:16.
for job in "$@"; do
    export UNIT=${job%%:*}
    export BMU_COUNT=${job##*:}
    export OUT=$out_root/${UNIT}_$BMU_COUNT
    mkdir -p "$OUT"
    yosys -q -l "$OUT/synth.log" -c "$root/tb/unit/trellis/synth_unit.tcl" > /dev/null
    sta -no_init -exit "$root/tb/unit/trellis/sta_unit.tcl" > "$OUT/timing.rpt" 2>&1
    grep -q "^wns" "$OUT/timing.rpt" || { echo "FAIL $job: no timing summary in $OUT/timing.rpt"; exit 1; }
    echo "$job cells $(awk '/ cells$/ {print $1; exit}' "$OUT/cells.rpt") $(grep '^wns' "$OUT/timing.rpt")"
done

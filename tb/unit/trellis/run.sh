#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/trellis/unit}
bursts=${BURSTS:-240}
seed=${SEED:-1}
rtl="$root/rtl/eq_multiplier.sv $root/rtl/eq_csa_tree.sv $root/rtl/eq_whiten.sv $root/rtl/eq_bmu.sv $root/rtl/eq_bmu_array.sv $root/rtl/eq_acs.sv $root/rtl/eq_traceback.sv"
failed=0

mkdir -p "$out"
python3 "$root/tb/unit/trellis/make_vectors.py" --bursts "$bursts" --seed "$seed" --out "$out/vectors" \
    ${CORRUPT:+--corrupt "$CORRUPT"} || exit 1

run() {
    local name=$1
    shift
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module "$@" \
            --Mdir "$out/obj_$name" -o "tb_$name" > "$out/build_$name.log" 2>&1; then
        echo "FAIL $name: build failed, see $out/build_$name.log"
        failed=1
        return
    fi
    "$out/obj_$name/tb_$name" +vectors="$out/vectors/${name%%_*}.hex" +seed="$seed" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^(PASS|ERROR)|FAIL" "$out/$name.log"
    if [ $status -ne 0 ] || ! grep -q "^PASS" "$out/$name.log"; then
        failed=1
    fi
}

for count in 4 8 16; do
    run "trellis_$count" tb_trellis -GBMU_COUNT=$count $rtl "$root/tb/unit/trellis/tb_trellis.sv"
done
run traceback tb_traceback $rtl "$root/tb/unit/trellis/tb_traceback.sv"

exit $failed

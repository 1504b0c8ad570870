#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/front/sim}
BURSTS=${BURSTS:-600}
SEED=${SEED:-1}
mkdir -p "$OUT"

python3 "$ROOT/tb/unit/front/make_vectors.py" --bursts "$BURSTS" --seed "$SEED" \
    --output "$OUT/vectors.hex" ${CORRUPT:+--corrupt "$CORRUPT"}

verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-UNUSEDSIGNAL \
    --top-module tb_front -Mdir "$OUT/obj" -o tb_front \
    "$ROOT/rtl/eq_multiplier.sv" "$ROOT/rtl/eq_divider.sv" "$ROOT/rtl/eq_sqrt.sv" \
    "$ROOT/rtl/eq_log2q.sv" "$ROOT/rtl/eq_chest.sv" "$ROOT/rtl/eq_irc.sv" \
    "$ROOT/tb/unit/front/tb_front.sv" > "$OUT/build.log"

"$OUT/obj/tb_front" +vectors="$OUT/vectors.hex" +verilator+rand+reset+2 +verilator+seed+"$SEED" | tee "$OUT/run.log"
grep -qx PASS "$OUT/run.log" && ! grep -q "^ERROR" "$OUT/run.log"

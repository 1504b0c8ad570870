#!/usr/bin/env python3
import argparse
import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# The kit's SRAM LEFs state no antenna values, so the router would see no gate behind a macro input
# and leave long nets into it unprotected. Each input pin of the run-time copy gets a gate area.
parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM LEFs with a gate area on every input pin.")
parser.add_argument("--out", default="build/flow/sram")
parser.add_argument("--gate-area", type=float, default=0.06)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

for macro in MACROS:
    text = open(os.path.join(KIT, macro + ".lef")).read()
    if "ANTENNA" in text:
        raise SystemExit("%s: the kit's LEF already has antenna values" % macro)

    # ANTENNAGATEAREA needs LEF 5.5 or later, where names are always case sensitive.
    text, count = re.subn(r"^VERSION\s+5\.4\s*;", "VERSION 5.7 ;", text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("%s: no VERSION 5.4 statement" % macro)
    text = re.sub(r"^NAMESCASESENSITIVE\s+ON\s*;\n", "", text, flags=re.M)

    text, inputs = re.subn(r"^(\s*)DIRECTION\s+INPUT\s*;\s*$",
                           r"\g<0>\n\g<1>ANTENNAGATEAREA %.3f ;" % args.gate_area, text, flags=re.M)
    if not inputs:
        raise SystemExit("%s: no input pins found" % macro)
    with open(os.path.join(args.out, macro + ".lef"), "w") as handle:
        handle.write(text)
    print("%s: gate area %.3f um2 on %d input pins" % (macro, args.gate_area, inputs))

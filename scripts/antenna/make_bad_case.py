#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
DRIVER = "sky130_fd_sc_hd__inv_1"
LOAD = "sky130_fd_sc_hd__buf_1"
DRIVER_PIN = (885, 1955)  # inside the li1 shape of Y
LOAD_PIN = (275, 1170)  # inside the li1 shape of A
ROW = 21760
DRIVER_X = 20240

# Each case is one net from the inverter's output to the buffer's input over a met3 wire. Where the
# driver reaches the wire only through met4, its diffusion does not count at met3, so the buffer's
# gate alone carries the wire and the ratio must be measured against the limit without diffusion.
CASES = {
    "long_wire": {"length": 800.0, "driver_below": False, "expect": "fail"},
    "driver_above": {"length": 150.0, "driver_below": False, "expect": "fail"},
    "driver_below": {"length": 150.0, "driver_below": True, "expect": "pass"},
}


def write_def(path, net, length, driver_below):
    drive_x, drive_y = DRIVER_X + DRIVER_PIN[0], ROW + DRIVER_PIN[1]
    load_cell_x = DRIVER_X + 3000 + int(round(length * 1000 / 460)) * 460
    load_x, load_y = load_cell_x + LOAD_PIN[0], ROW + LOAD_PIN[1]
    start_x = drive_x if driver_below else drive_x + 3000
    if driver_below:
        driver_stack = [f"li1 ( {drive_x} {drive_y} ) L1M1_PR",
                        f"NEW met1 ( {drive_x} {drive_y} ) M1M2_PR",
                        f"NEW met2 ( {drive_x} {drive_y} ) M2M3_PR"]
    else:
        driver_stack = [f"li1 ( {drive_x} {drive_y} ) L1M1_PR",
                        f"NEW met1 ( {drive_x} {drive_y} ) M1M2_PR",
                        f"NEW met2 ( {drive_x} {drive_y} ) M2M3_PR",
                        f"NEW met3 ( {drive_x} {drive_y} ) M3M4_PR",
                        f"NEW met4 ( {drive_x} {drive_y} ) ( {start_x} * ) M3M4_PR"]
    route = driver_stack + [f"NEW met3 ( {start_x} {drive_y} ) ( {load_x} * ) M2M3_PR",
                            f"NEW met2 ( {load_x} {drive_y} ) ( * {load_y} ) M1M2_PR",
                            f"NEW met1 ( {load_x} {load_y} ) L1M1_PR"]
    width = load_cell_x + 20000
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hull_eq ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} 60000 ) ;",
             "COMPONENTS 2 ;",
             f"- u_driver {DRIVER} + PLACED ( {DRIVER_X} {ROW} ) N ;",
             f"- u_load {LOAD} + PLACED ( {load_cell_x} {ROW} ) N ;",
             "END COMPONENTS",
             "NETS 1 ;",
             f"- {net} ( u_driver Y ) ( u_load A )",
             "  + ROUTED " + "\n    ".join(route) + " ;",
             "END NETS",
             "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


parser = argparse.ArgumentParser(description="Write GDS and DEF pairs of one long met3 net for the GDS antenna check.")
parser.add_argument("--out", default="build/own/gds_antenna_cases")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

for name, case in CASES.items():
    def_path = out / f"{name}.def"
    gds_path = out / f"{name}.gds"
    write_def(def_path, name, case["length"], case["driver_below"])

    # The pair is streamed exactly as the flow streams the chip.
    result = subprocess.run(["klayout", "-zz", "-rd", f"def_path={def_path}", "-rd", f"gds_path={gds_path}",
                             "-r", str(REPO / "flow" / "gds.py")], capture_output=True, text=True)
    if result.returncode != 0 or not gds_path.is_file():
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"make_bad_case: streaming {def_path} failed")
    print(f"{name}: net {name}, {case['length']:.0f} um of met3, driver joined "
          f"{'below' if case['driver_below'] else 'through met4 only'}, must {case['expect']}")

#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "scripts/xcheck/hull_eq_xcheck_tb.sv"

# The bad input drops the reset of sb_valid, which then holds its power-up X.
BAD_PATCH = ROOT / "tests/cases/xcheck_sb_valid_reset.patch"


def design_files(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_dir is not None:
            path = rtl_dir / Path(name).name
        if not path.is_file():
            sys.exit(f"xcheck: missing source {path}")
        files.append(path)
    return files


def make_bad_copy(source_dir, target_dir):
    if target_dir.exists():
        shutil.rmtree(target_dir)
    shutil.copytree(source_dir, target_dir / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(target_dir), "-i", str(BAD_PATCH)],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        sys.exit(f"xcheck: {BAD_PATCH.name} does not apply to {source_dir}\n{result.stderr}")


def run(files, out_dir):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = sorted((ROOT / "tb/models").glob("*.v"))
    for path in (kit / "primitives.v", kit / "sky130_fd_sc_hd.v", *models):
        if not path.is_file():
            sys.exit(f"xcheck: missing model {path}")
    out_dir.mkdir(parents=True, exist_ok=True)
    image = out_dir / "xcheck.vvp"
    if image.exists():
        image.unlink()

    # COMPILE
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "hull_eq_xcheck_tb",
               "-o", str(image), *map(str, files), *map(str, models), str(BENCH),
               "-l", str(kit / "primitives.v"), "-l", str(kit / "sky130_fd_sc_hd.v")]
    (out_dir / "compile.cmd").write_text(" ".join(command) + "\n")
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line]
        print("\n".join(errors[:20]))
        print(f"xcheck: Icarus did not compile the design, see {out_dir / 'compile.log'}")
        return False

    # SIMULATE
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        print("xcheck: simulation timed out after 900 s")
        return False
    output = result.stdout + result.stderr
    (out_dir / "run.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("unknown", "no apb_pready", "read", "rx_ready", "XCHECK")) or "samples" in line:
            print(line)
    print(f"xcheck: {time.time() - start:.1f} s, log in {out_dir / 'run.log'}")
    passed = result.returncode == 0 and "XCHECK PASS" in lines and "XCHECK FAIL" not in lines
    if not passed and not any(line.startswith("XCHECK") for line in lines):
        print("xcheck: the simulation ended without a verdict")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of hull_eq in Icarus")
    parser.add_argument("--rtl", type=Path, help="take the design's files from this folder instead of rtl/")
    parser.add_argument("--bad", action="store_true",
                        help="run on a copy patched with tests/cases/xcheck_sb_valid_reset.patch, which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own/xcheck")
    args = parser.parse_args()

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        sys.exit("xcheck: iverilog or vvp is not installed")

    if not args.bad:
        passed = run(design_files(args.rtl), args.out)
        print("xcheck: PASS" if passed else "xcheck: FAIL")
        return 0 if passed else 1

    source = args.rtl if args.rtl is not None else ROOT / "rtl"
    bad_dir = args.out.parent / (args.out.name + "_bad")
    make_bad_copy(source, bad_dir / "source")
    passed = run(design_files(bad_dir / "source/rtl"), bad_dir)
    log = bad_dir / "run.log"
    caught = log.is_file() and "unknown sb_valid" in log.read_text()
    if passed or not caught:
        print("xcheck: the bad input was not caught")
        return 1
    print("xcheck: failed on the bad input as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())

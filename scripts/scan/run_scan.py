#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "scripts/scan/hull_eq_scan_tb.sv"
FAULTS = ROOT / "tests/cases/scan_faults.txt"
CHAIN_COUNT = 8


def read_chains(path):
    chains = [[] for _ in range(CHAIN_COUNT)]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAIN_COUNT:
            sys.exit(f"scan: {path}:{number}: cannot read '{line}'")
        # OpenDB escapes brackets and other punctuation in the listing.
        chains[int(fields[0])].append(re.sub(r"\\(.)", r"\1", fields[1]))
    for index, chain in enumerate(chains):
        if not chain:
            sys.exit(f"scan: chain {index} is empty in {path}")
    return chains


# INSTANCES OF THE NETLIST
# Each instance starts with "cell name (" on its own line, the name escaped when it is not simple.
def read_instances(lines):
    instances = {}
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for index, line in enumerate(lines):
        match = header.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            instances[match.group(2).lstrip("\\")] = index
    return instances


def scd_line(lines, start, name):
    for index in range(start, min(start + 40, len(lines))):
        if ".SCD(" in lines[index]:
            return index
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"scan: instance {name} has no SCD connection")


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_include(chains, path):
    with open(path, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        include.write("int chain_length [CHAIN_COUNT];\n")
        include.write("initial begin\n")
        for index, chain in enumerate(chains):
            include.write(f"    chain_length[{index}] = {len(chain)};\n")
        include.write("end\n")
        include.write(f"localparam int LONGEST = {max(len(chain) for chain in chains)};\n\n")
        include.write("task automatic check_contents(input int t);\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain):
                label = name.replace("\\", "\\\\").replace('"', '\\"')
                include.write(f'    check_flop({index}, {position}, "{label}", dut.{reference(name)}.Q, t);\n')
        include.write("endtask\n")


# BAD NETLISTS
# swap: the flops at positions P and P+1 of a chain trade places, so the chain keeps its length.
# cut: the SCD pin of the flop at position P is tied low.
def make_bad_netlist(netlist, chains, fault, target):
    kind, chain, position = fault
    lines = netlist.read_text().splitlines(keepends=True)
    instances = read_instances(lines)
    members = chains[chain]
    if not 0 < position < len(members) - 2:
        sys.exit(f"scan: position {position} does not fit chain {chain}")
    if kind == "swap":
        first, second, third = (scd_line(lines, instances[name], name) for name in members[position:position + 3])
        scd = [re.search(r"\.SCD\((.*)\)", lines[index]).group(1) for index in (first, second, third)]
        lines[first] = lines[first].replace(f".SCD({scd[0]})", f".SCD({scd[2]})")
        lines[second] = lines[second].replace(f".SCD({scd[1]})", f".SCD({scd[0]})")
        lines[third] = lines[third].replace(f".SCD({scd[2]})", f".SCD({scd[1]})")
    elif kind == "cut":
        index = scd_line(lines, instances[members[position]], members[position])
        lines[index] = re.sub(r"\.SCD\(.*\)", ".SCD(1'b0)", lines[index])
    else:
        sys.exit(f"scan: unknown fault '{kind}'")
    target.write_text("".join(lines))
    print(f"scan: {kind} at chain {chain} position {position} ({members[position]}), written to {target}")


def read_faults():
    faults = []
    for line in FAULTS.read_text().splitlines():
        fields = line.split("#")[0].split()
        if fields:
            faults.append((fields[0], int(fields[1]), int(fields[2])))
    if not faults:
        sys.exit(f"scan: no fault in {FAULTS}")
    return faults


def simulate(netlist, chains, out_dir):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = sorted((ROOT / "tb/models").glob("*.v"))
    for path in (kit / "primitives.v", kit / "sky130_fd_sc_hd.v", *models):
        if not path.is_file():
            sys.exit(f"scan: missing model {path}")
    out_dir.mkdir(parents=True, exist_ok=True)
    write_include(chains, out_dir / "scan_chains.svh")
    image = out_dir / "scan.vvp"
    if image.exists():
        image.unlink()

    # COMPILE
    start = time.time()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "hull_eq_scan_tb",
               "-I", str(out_dir), "-o", str(image), str(netlist), *map(str, models), str(BENCH),
               "-l", str(kit / "primitives.v"), "-l", str(kit / "sky130_fd_sc_hd.v")]
    (out_dir / "compile.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line]
        print("\n".join(errors[:20]))
        print(f"scan: Icarus did not compile the netlist, see {out_dir / 'compile.log'}")
        return False
    print(f"scan: compiled in {time.time() - start:.1f} s")

    # SIMULATE
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("scan: simulation timed out after 1800 s")
        return False
    output = result.stdout + result.stderr
    (out_dir / "run.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN")) or "contents errors" in line:
            print(line)
    print(f"scan: simulated in {time.time() - start:.1f} s, log in {out_dir / 'run.log'}")
    if not any(line.startswith("SCAN") for line in lines):
        print("scan: the simulation ended without a verdict")
    return result.returncode == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in lines


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a hull_eq netlist in Icarus")
    parser.add_argument("netlist", type=Path, nargs="?", default=ROOT / "build/flow/place.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/flow/scan_chains.txt")
    parser.add_argument("--bad", action="store_true",
                        help="run on netlists with the faults of tests/cases/scan_faults.txt, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own/scan")
    args = parser.parse_args()

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        sys.exit("scan: iverilog or vvp is not installed")
    for path in (args.netlist, args.chains):
        if not path.is_file():
            sys.exit(f"scan: missing {path}")

    chains = read_chains(args.chains)
    netlist_lines = args.netlist.read_text().splitlines()
    instances = read_instances(netlist_lines)
    missing = [name for chain in chains for name in chain if name not in instances]
    if missing:
        sys.exit(f"scan: {len(missing)} listed flops are not in {args.netlist}, first {missing[0]}")
    print(f"scan: {sum(len(chain) for chain in chains)} flops in chains of "
          + ", ".join(str(len(chain)) for chain in chains))

    if not args.bad:
        passed = simulate(args.netlist, chains, args.out)
        print("scan: PASS" if passed else "scan: FAIL")
        return 0 if passed else 1

    uncaught = 0
    for fault in read_faults():
        out_dir = args.out.parent / f"{args.out.name}_{fault[0]}"
        out_dir.mkdir(parents=True, exist_ok=True)
        bad_netlist = out_dir / "hull_eq_bad.v"
        make_bad_netlist(args.netlist, chains, fault, bad_netlist)
        if simulate(bad_netlist, chains, out_dir):
            print(f"scan: the {fault[0]} fault was not caught")
            uncaught += 1
        elif not (out_dir / "run.log").is_file() or "SCAN FAIL" not in (out_dir / "run.log").read_text():
            print(f"scan: the {fault[0]} run failed without a verdict")
            uncaught += 1
        else:
            print(f"scan: failed on the {fault[0]} fault as expected")
    return 1 if uncaught else 0


if __name__ == "__main__":
    sys.exit(main())

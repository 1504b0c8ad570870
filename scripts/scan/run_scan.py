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
SIMULATION_TIMEOUT = 1800

PHYSICAL_CELL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|diode|decap)\w*")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p|probec_p)_\d+")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")


def fail(message):
    sys.exit(f"scan: {message}")


# NETLIST
class Instance:
    def __init__(self, master, name, pins, statement):
        self.master = master
        self.name = name
        self.pins = pins                    # pin name to net name
        self.statement = statement          # index into the statement list


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_netlist(path):
    text = path.read_text()
    if text.count("endmodule") != 1:
        fail(f"{path} must hold exactly one module")
    statements = text.split(";")
    header = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    instances = {}
    for index, statement in enumerate(statements):
        match = header.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {name: net_name(net) for name, net in pin.findall(match.group(3))}
        name = net_name(match.group(2))
        if name in instances:
            fail(f"instance {name} appears twice in {path}")
        instances[name] = Instance(match.group(1), name, pins, index)
    if not instances:
        fail(f"no instance read from {path}")
    return statements, instances


# PHYSICAL CELLS
def drop_physical_cells(statements, instances):
    dropped = set()
    for instance in instances.values():
        if PHYSICAL_CELL.fullmatch(instance.master):
            if set(instance.pins) - {"DIODE"}:
                fail(f"physical cell {instance.name} ({instance.master}) has pins {sorted(instance.pins)}")
            dropped.add(instance.statement)
    kept = [statement for index, statement in enumerate(statements) if index not in dropped]
    return kept, len(dropped)


# CHAIN TRACE
# From scan_in[k] through buffers, inverters and delay cells to a scan flop's SCD pin, then from
# its Q (or Q_N) onward the same way, until scan_out[k] is reached.
def build_loads(instances):
    loads = {}
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if pin in ("A", "SCD"):
                loads.setdefault(net, []).append((instance, pin))
    return loads


def repeater_output(instance):
    if BUFFER_CELL.fullmatch(instance.master):
        output, inverting = "X", 0
    elif INVERTER_CELL.fullmatch(instance.master):
        output, inverting = "Y", 1
    else:
        return None
    if set(instance.pins) != {"A", output}:
        fail(f"{instance.name} ({instance.master}) has pins {sorted(instance.pins)}")
    return instance.pins[output], inverting


def next_stops(net, inverted, loads):
    stops = []
    pending = [(net, inverted, [])]
    seen = set()
    while pending:
        net, inverted, path = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port.group(1)), inverted, path))
        for instance, pin in loads.get(net, []):
            if pin == "SCD":
                stops.append(("flop", instance, inverted, path))
                continue
            repeater = repeater_output(instance)
            if repeater:
                pending.append((repeater[0], inverted ^ repeater[1], path + [instance.master]))
    return stops


def trace_chains(instances):
    loads = build_loads(instances)
    chains = []
    repeaters = {}
    for index in range(CHAIN_COUNT):
        chain = []
        members = set()
        sources = [(f"scan_in[{index}]", 0)]
        where = f"scan_in[{index}]"
        while True:
            stops = [stop for net, inverted in sources for stop in next_stops(net, inverted, loads)]
            if not stops:
                fail(f"chain {index} ends after {where}, short of scan_out[{index}]")
            if len(stops) > 1:
                fail(f"chain {index} forks after {where} into "
                     + ", ".join(stop[1].name if stop[0] == "flop" else f"scan_out[{stop[1]}]" for stop in stops))
            kind, target, inverted, path = stops[0]
            for master in path:
                repeaters[master] = repeaters.get(master, 0) + 1
            if kind == "port":
                if target != index:
                    fail(f"chain {index} from scan_in[{index}] comes out at scan_out[{target}]")
                break
            if target.name in members:
                fail(f"chain {index} loops back to {target.name}")
            members.add(target.name)
            chain.append((target.name, inverted))
            sources = [(target.pins[pin], inverted ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in target.pins]
            where = target.name
        chains.append((chain, inverted))
        print(f"scan: chain {index} traced, {len(chain)} flops" + (", inverted at scan_out" if inverted else ""))

    on_chain = {name for chain, _ in chains for name, _ in chain}
    off_chain = sorted(name for name, instance in instances.items() if "SCD" in instance.pins and name not in on_chain)
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    if repeaters:
        print("scan: cells in the scan paths: " + ", ".join(f"{count} {master}" for master, count in sorted(repeaters.items())))
    return chains


# CROSS-CHECK AGAINST THE PLACEMENT LISTING
def read_listing(path):
    chains = [[] for _ in range(CHAIN_COUNT)]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAIN_COUNT:
            fail(f"{path}:{number}: cannot read '{line}'")
        # OpenDB escapes brackets and other punctuation in the listing.
        chains[int(fields[0])].append(re.sub(r"\\(.)", r"\1", fields[1]))
    return chains


def compare_listing(chains, path):
    listing = read_listing(path)
    listed_place = {name: (index, position) for index, chain in enumerate(listing) for position, name in enumerate(chain)}
    differ = 0
    for index, (chain, _) in enumerate(chains):
        unlisted = [name for name, _ in chain if name not in listed_place]
        moved = [name for position, (name, _) in enumerate(chain)
                 if name in listed_place and listed_place[name] != (index, position)]
        if unlisted or moved:
            differ += len(unlisted) + len(moved)
            print(f"scan: chain {index} differs from {path.name}: {len(unlisted)} flops not listed, "
                  f"{len(moved)} listed at another chain or position"
                  + (f", first unlisted {unlisted[0]}" if unlisted else f", first moved {moved[0]}"))
    print(f"scan: {differ} of {sum(len(chain) for chain, _ in chains)} traced flops differ from {path.name} "
          "in name, chain or position")


# TESTBENCH INCLUDE
def write_include(chains, path):
    longest = max(len(chain) for chain, _ in chains)
    with open(path, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write("int chain_length [CHAIN_COUNT];\n")
        include.write("logic chain_inverted [CHAIN_COUNT];\n\n")
        include.write("initial begin\n")
        for index, (chain, inverted) in enumerate(chains):
            include.write(f"    chain_length[{index}] = {len(chain)};\n")
            include.write(f"    chain_inverted[{index}] = 1'b{inverted};\n")
        include.write("end\n\n")
        include.write("task automatic check_contents(input int t);\n")
        for index, (chain, _) in enumerate(chains):
            for position, (name, inverted) in enumerate(chain):
                label = name.replace("\\", "\\\\").replace('"', '\\"')
                include.write(f'    check_flop({index}, {position}, "{label}", '
                              f"dut.{reference(name)}.Q, 1'b{inverted}, t);\n")
        include.write("endtask\n")


# BAD NETLISTS
# swap: the flops at positions P and P+1 of a chain trade places, so the chain keeps its length.
# cut: the SCD pin of the flop at position P is tied low.
def set_scd(statements, instance, net):
    statement = statements[instance.statement]
    changed, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".SCD({net})", statement)
    if count != 1:
        fail(f"instance {instance.name} has {count} SCD connections")
    statements[instance.statement] = changed


def make_bad_netlist(statements, instances, chains, fault, target):
    kind, index, position = fault
    members = [instances[name] for name, _ in chains[index][0]]
    statements = list(statements)
    if not 0 < position < len(members) - 2:
        fail(f"position {position} does not fit chain {index}")
    if kind == "swap":
        first, second, third = members[position:position + 3]
        scd = [reference(flop.pins["SCD"]) for flop in (first, second, third)]
        set_scd(statements, first, scd[2])
        set_scd(statements, second, scd[0])
        set_scd(statements, third, scd[1])
    elif kind == "cut":
        set_scd(statements, members[position], "1'b0")
    else:
        fail(f"unknown fault '{kind}'")
    target.write_text(";".join(statements))
    print(f"scan: {kind} at chain {index} position {position} ({members[position].name}), written to {target}")


def read_faults():
    faults = []
    for line in FAULTS.read_text().splitlines():
        fields = line.split("#")[0].split()
        if fields:
            faults.append((fields[0], int(fields[1]), int(fields[2])))
    if not faults:
        fail(f"no fault in {FAULTS}")
    return faults


# SIMULATION
def simulate(netlist, chains, out_dir):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = sorted((ROOT / "tb/models").glob("*.v"))
    for path in (kit / "primitives.v", kit / "sky130_fd_sc_hd.v", *models):
        if not path.is_file():
            fail(f"missing model {path}")
    out_dir.mkdir(parents=True, exist_ok=True)
    write_include(chains, out_dir / "scan_chains.svh")
    image = out_dir / "scan.vvp"
    log = out_dir / "run.log"
    for stale in (image, log):
        if stale.exists():
            stale.unlink()

    # Give the flops a 1 ns clock-to-Q. With none, vvp dies with a segmentation fault on the routed
    # netlist, whose clock tree is zero-delay buffers, and a flop could race its neighbour's clock edge.
    start = time.time()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "hull_eq_scan_tb",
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

    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"scan: simulation timed out after {SIMULATION_TIMEOUT} s")
        return False
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN")) or "contents errors" in line:
            print(line)
    print(f"scan: simulated in {time.time() - start:.1f} s, vvp exit {result.returncode}, log in {log}")
    if not any(line.startswith("SCAN") for line in lines):
        print("scan: the simulation ended without a verdict")
    return result.returncode == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in lines


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a hull_eq netlist in Icarus")
    parser.add_argument("netlist", type=Path, nargs="?", default=ROOT / "build/flow/place.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/flow/scan_chains.txt",
                        help="placement listing of the chains, compared with the traced chains")
    parser.add_argument("--bad", action="store_true",
                        help="run on netlists with the faults of tests/cases/scan_faults.txt, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build/own/scan")
    args = parser.parse_args()

    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        fail("iverilog or vvp is not installed")
    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"missing {path}")

    # LOGIC-ONLY COPY
    start = time.time()
    statements, instances = read_netlist(args.netlist)
    statements, dropped = drop_physical_cells(statements, instances)
    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.out / "hull_eq_logic.v"
    netlist.write_text(";".join(statements))
    statements, instances = read_netlist(netlist)
    print(f"scan: {dropped} fill, tap, decap and diode cells dropped, "
          f"{len(instances)} instances left in {netlist}")

    # CHAINS
    chains = trace_chains(instances)
    print(f"scan: {sum(len(chain) for chain, _ in chains)} flops in chains of "
          + ", ".join(str(len(chain)) for chain, _ in chains) + f", traced in {time.time() - start:.1f} s")
    compare_listing(chains, args.chains)

    if not args.bad:
        passed = simulate(netlist, chains, args.out)
        print("scan: PASS" if passed else "scan: FAIL")
        return 0 if passed else 1

    uncaught = 0
    for fault in read_faults():
        out_dir = args.out.parent / f"{args.out.name}_{fault[0]}"
        out_dir.mkdir(parents=True, exist_ok=True)
        bad_netlist = out_dir / "hull_eq_bad.v"
        make_bad_netlist(statements, instances, chains, fault, bad_netlist)
        if simulate(bad_netlist, chains, out_dir):
            print(f"scan: the {fault[0]} fault was not caught")
            uncaught += 1
        elif not (out_dir / "run.log").is_file() or "SCAN FAIL" not in (out_dir / "run.log").read_text():
            print(f"scan: the {fault[0]} run failed without a verdict")
            uncaught += 1
        else:
            print(f"scan: failed on the {fault[0]} fault as expected")
    print("scan: every fault was caught" if not uncaught else f"scan: {uncaught} faults not caught")
    return 1 if uncaught else 0


if __name__ == "__main__":
    sys.exit(main())

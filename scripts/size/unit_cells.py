#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
OUT_DIR = "build/size"
LIBERTY = "build/cells/sky130_fd_sc_hd__ss_100C_1v60.lib"
TABLE = "scripts/size/unit_cells.rst"

UNITS = [
    ("Ingress", ["u_ingress"]),
    ("Channel estimator", ["u_chest"]),
    ("Interference-rejection combiner", ["u_irc"]),
    ("Whitener", ["u_whiten"]),
    ("Branch-metric array", ["u_bmu_array"]),
    ("Add-compare-select", ["u_acs"]),
    ("Traceback and soft output", ["u_traceback"]),
    ("Sequencer", ["u_seq"]),
    ("Register file", ["u_apb"]),
    ("Domain crossing", ["u_cdc"]),
    ("SRAM wrappers", ["u_smp0", "u_smp1", "u_srv0", "u_srv1", "u_sta0", "u_sta1"]),
    ("Group clock gates", ["u_chest_gate", "u_irc_gate", "u_trellis_gate", "u_traceback_gate"]),
    ("Reset synchronizers", ["u_core_reset", "u_apb_reset"]),
]

# Arithmetic blocks listed on their own lines under their unit
PARTS = ["u_square", "u_multiplier", "u_divider", "u_sqrt", "u_bmu"]

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|edf|sdlclkp|dlclkp)|^sky130_sram_")


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"unit_cells: '{old.strip()}' found {text.count(old)} times in flow/synth.tcl, expected once")
    return text.replace(old, new)


# DERIVED SYNTHESIS SCRIPTS
def derive_scripts():
    with open("flow/synth.tcl") as handle:
        flow = handle.read()
    flow = replace_once(flow, "set out_dir build/flow\n", f"set out_dir {OUT_DIR}\n")

    scripts = {}
    for name in ("delay", "area"):
        text = replace_once(flow, "tee -o $out_dir/synth_cells.rpt stat -liberty $liberty\n",
                            f"tee -o $out_dir/{name}_cells.rpt stat -liberty $liberty\n")
        text = replace_once(text, "$out_dir/synth.v\n", f"$out_dir/{name}.v\n")
        scripts[name] = text
    scripts["area"] = replace_once(scripts["area"], "abc -script flow/abc_delay.script -liberty", "abc -liberty")

    # Units kept through mapping, for comparison only
    kept = replace_once(flow, "setattr -mod -set keep_hierarchy 1 eq_sram_*\n",
                        "setattr -mod -set keep_hierarchy 1 eq_sram_*\n"
                        "setattr -mod -set keep_hierarchy 1 {*$hull_eq.u_*}\n"
                        "setattr -mod -unset keep_hierarchy {*$hull_eq.u_*.*}\n"
                        "setattr -mod -set keep_hierarchy 1 {eq_bmu$*} {eq_multiplier$*} {eq_divider$*} {eq_sqrt$*}\n")
    kept = replace_once(kept, "setattr -mod -unset keep_hierarchy eq_sram_*\nflatten\n", "")
    kept = replace_once(kept, "tee -o $out_dir/synth_cells.rpt stat -liberty $liberty\n",
                        "tee -q -o $out_dir/kept.json stat -json -liberty $liberty -top $top\n")
    scripts["kept"] = replace_once(kept, "write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v\n", "")

    for name, text in scripts.items():
        with open(f"{OUT_DIR}/synth_{name}.tcl", "w") as handle:
            handle.write(text)
    return list(scripts)


def run_yosys(names, bmu_count):
    environment = dict(os.environ, DESIGN_JSON="design.json", BMU_COUNT=str(bmu_count))
    jobs = []
    for name in names:
        log = open(f"{OUT_DIR}/synth_{name}.log", "w")
        command = ["yosys", "-c", f"{OUT_DIR}/synth_{name}.tcl"]
        jobs.append((name, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), log))
    for name, job, log in jobs:
        job.wait()
        log.close()
        if job.returncode != 0:
            sys.exit(f"unit_cells: yosys run '{name}' failed, see {OUT_DIR}/synth_{name}.log")


# LIBERTY
def read_liberty():
    areas = {}
    outputs = {}
    cell = None
    pin = None
    with open(LIBERTY) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell is not None and match.group(1) == "output":
                outputs[cell].add(pin)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    outputs["sky130_sram_2kbyte_1rw1r_32x512_8"] = {"dout0", "dout1"}
    outputs["sky130_sram_1kbyte_1rw1r_32x256_8"] = {"dout0", "dout1"}
    return areas, outputs


# NETLIST
TOKEN = re.compile(r"\\\S+(?:\s\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ_]+")
INSTANCE = re.compile(r"^\s+(sky130_\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def read_netlist(path):
    cells = []
    with open(path) as handle:
        current = None
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                current = (match.group(1), match.group(2).lstrip("\\"), {})
                cells.append(current)
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                nets = [re.sub(r"\s+", " ", token) for token in TOKEN.findall(match.group(2))]
                current[2][match.group(1)] = [net.lstrip("\\") for net in nets if "'" not in net]
                continue
            if line.strip() == ");":
                current = None
    return cells


# A register on a net of hull_eq itself is named after that net, so it is given to the unit whose
# output drives the net in rtl/hull_eq.sv.
def top_net_units():
    with open("rtl/hull_eq.sv") as handle:
        top = handle.read()
    units = {}
    pattern = re.compile(r"\b(eq_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\((.*?)\);", re.S)
    for module, instance, connections in pattern.findall(top):
        with open(f"rtl/{module}.sv") as handle:
            outputs = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", handle.read()))
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", connections):
            if port in outputs:
                units[net] = instance
    if not units:
        sys.exit("unit_cells: no unit outputs found in rtl/hull_eq.sv")
    return units


TOP_NETS = {}


def instance_path(name):
    base = name.split("$", 1)[0]
    if "." in base:
        return tuple(base.split(".")[:-1])
    signal = base.split("[", 1)[0].strip()
    if signal in TOP_NETS:
        return (TOP_NETS[signal],)
    sys.exit(f"unit_cells: no unit for register {name}")


def common(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


# ATTRIBUTION
# A register, macro or clock gate belongs to the instance in its name. A combinational cell belongs
# to the innermost instance that holds every cell it feeds, and to the top level when that is none.
def attribute(path, areas, outputs):
    cells = read_netlist(path)
    driver = {}
    for index, (cell_type, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in outputs.get(cell_type, ()):
                for net in nets:
                    driver[net] = index

    fanout = [[] for _ in cells]
    owner = [None] * len(cells)
    for index, (cell_type, name, pins) in enumerate(cells):
        if SEQUENTIAL.match(cell_type):
            owner[index] = instance_path(name)
        for pin, nets in pins.items():
            if pin in outputs.get(cell_type, ()):
                continue
            for net in nets:
                if net in driver:
                    fanout[driver[net]].append(index)

    # A cell that drives a net of hull_eq is the output of the unit that the RTL connects there,
    # or top-level logic when no unit drives that net.
    for net, index in driver.items():
        signal = net.split("[", 1)[0].strip()
        if owner[index] is None and "." not in signal and not signal.startswith("_"):
            owner[index] = (TOP_NETS[signal],) if signal in TOP_NETS else ()

    sys.setrecursionlimit(200000)

    def resolve(index):
        if owner[index] is not None:
            return owner[index]
        paths = [resolve(load) for load in fanout[index]]
        if not paths:
            sys.exit(f"unit_cells: {cells[index][1]} drives nothing in {path}")
        result = paths[0]
        for other in paths[1:]:
            result = common(result, other)
        owner[index] = result
        return result

    totals = {}
    for index, (cell_type, name, pins) in enumerate(cells):
        if not cell_type.startswith("sky130_fd_sc_hd__"):
            continue
        key = resolve(index)
        cells_count, area, flops = totals.get(key, (0, 0.0, 0))
        flop = 1 if re.match(r"^sky130_fd_sc_hd__(s?e?df|edf)", cell_type) else 0
        totals[key] = (cells_count + 1, area + areas[cell_type], flops + flop)
    return totals


def summed(totals, test):
    result = [0, 0.0, 0]
    for key, values in totals.items():
        if test(key):
            result = [total + value for total, value in zip(result, values)]
    return result


def kept_cells():
    with open(f"{OUT_DIR}/kept.json") as handle:
        stat = json.load(handle)
    counts = {}
    for module, data in stat["modules"].items():
        path = module.lstrip("\\").split("$", 1)[-1].split(".")[1:]
        counts[tuple(path)] = sum(count for cell_type, count in data["num_cells_by_type"].items()
                                  if cell_type.startswith("sky130_fd_sc_hd__"))
    return counts


# TABLE
def table_rows(delay, area, kept):
    rows = []

    def row(label, instance, test):
        cells, cell_area, flops = summed(delay, test)
        kept_count = sum(count for key, count in kept.items() if test(key))
        rows.append((label, instance, f"{cells:,}", f"{cell_area:,.0f}", f"{flops:,}",
                     f"{summed(area, test)[0]:,}", f"{kept_count:,}"))

    for label, roots in UNITS:
        shown = f"``{roots[0]}``" if len(roots) == 1 else f"{len(roots)} instances"
        row(label, shown, lambda key, roots=roots: key[:1] and key[0] in roots)
        parts = sorted({key[:position + 1] for key in delay if key[:1] and key[0] in roots
                        for position, part in enumerate(key) if position > 0 and part in PARTS})
        for part in parts:
            row("", "of which ``" + ".".join(part[1:]) + "``", lambda key, part=part: key[:len(part)] == part)
    row("Top level and shared by units", "", lambda key: len(key) == 0)
    return rows


def write_table(bmu_count, rows, delay, area, kept):
    all_keys = lambda key: True
    delay_total = summed(delay, all_keys)
    rows.append(("Total", "", f"{delay_total[0]:,}", f"{delay_total[1]:,.0f}", f"{delay_total[2]:,}",
                 f"{summed(area, all_keys)[0]:,}", f"{sum(kept.values()):,}"))
    header = ("Unit", "Instance", "Cells", "Area (um²)", "Flip-flops", "Cells, area mapping", "Cells, units kept")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        f".. Generated by scripts/size/unit_cells.py from flow/synth.tcl at BMU_COUNT {bmu_count}. Do not edit.",
        "",
        rule,
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(TABLE, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="standard cells of hull_eq per unit")
    parser.add_argument("--bmu-count", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read the last runs' netlists without running yosys")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(OUT_DIR, exist_ok=True)
    for path in (LIBERTY, "build/cells/dont_use.tcl"):
        if not os.path.exists(path):
            sys.exit(f"unit_cells: {path} is missing, run 'make cells' first")

    names = derive_scripts()
    if not arguments.reuse:
        run_yosys(names, arguments.bmu_count)

    areas, outputs = read_liberty()
    TOP_NETS.update(top_net_units())
    delay = attribute(f"{OUT_DIR}/delay.v", areas, outputs)
    area = attribute(f"{OUT_DIR}/area.v", areas, outputs)
    kept = kept_cells()
    rows = table_rows(delay, area, kept)
    write_table(arguments.bmu_count, rows, delay, area, kept)
    print(open(TABLE).read(), end="")


if __name__ == "__main__":
    main()

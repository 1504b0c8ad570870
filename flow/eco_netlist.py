#!/usr/bin/env python3
import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|s?dl|e?df)\w*|sky130_sram_\w+")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)\w*")
SCAN_TWIN = {
    "sky130_fd_sc_hd__dfxtp_1": "sky130_fd_sc_hd__sdfxtp_1",
    "sky130_fd_sc_hd__dfxtp_2": "sky130_fd_sc_hd__sdfxtp_2",
    "sky130_fd_sc_hd__dfxtp_4": "sky130_fd_sc_hd__sdfxtp_4",
    "sky130_fd_sc_hd__dfrtp_1": "sky130_fd_sc_hd__sdfrtp_1",
    "sky130_fd_sc_hd__dfrtp_2": "sky130_fd_sc_hd__sdfrtp_2",
    "sky130_fd_sc_hd__dfrtp_4": "sky130_fd_sc_hd__sdfrtp_4",
}


def fail(message):
    sys.exit(f"eco_netlist: {message}")


# LIBERTY PIN DIRECTIONS
def read_outputs(paths):
    outputs = {}
    cell = None
    pin = None
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        if text.count("endmodule") != 1:
            fail(f"{path} must hold exactly one module")
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path} has assign statements, which this script does not follow")
        header = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
        self.master = {}
        self.pins = {}
        self.ports = set()
        self.driver = {}
        self.loads = {}
        for statement in text.split(";"):
            match = header.match(statement)
            if not match:
                continue
            kind = match.group(1)
            if kind == "module":
                continue
            name = unescape(match.group(2))
            if PHYSICAL.fullmatch(kind):
                continue
            self.master[name] = kind
            self.pins[name] = {}
            if kind not in outputs:
                fail(f"{path}: no Liberty pins for {kind} ({name})")
            connections = []
            for pin_name, net in pin.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                    connections += [(f"{pin_name}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    connections.append((pin_name, unescape(net)))
            for pin_name, net in connections:
                if not net:
                    continue
                self.pins[name][pin_name] = net
                if pin_name.split("[")[0] in outputs[kind]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads.setdefault(net, []).append((name, pin_name))
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M):
            self.ports.add(unescape(match.group(3)))

    def sequential(self, name):
        return bool(SEQUENTIAL.fullmatch(self.master[name]))


def unescape(text):
    """A Verilog name in the database's form, where an escaped name keeps its brackets escaped."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


def register(name):
    """The RTL bit of a flop instance: the name before the mapping suffix."""
    return name.split("$", 1)[0].replace("\\", "")


def cone(netlist, start_nets):
    """Combinational cells behind the nets, up to flops, macros and ports."""
    cells = set()
    pending = list(start_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            continue
        cell, _ = netlist.driver[net]
        if netlist.sequential(cell) or cell in cells:
            continue
        cells.add(cell)
        for pin_name, input_net in netlist.pins[cell].items():
            if netlist.driver.get(input_net, (None, None))[0] != cell:
                pending.append(input_net)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file of changed and new register patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    start = Netlist(args.start, outputs)
    synth = Netlist(args.synth, outputs)
    patterns = []
    for line in open(args.registers):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(re.compile(re.escape(line).replace(r"\*", ".*")))

    def changed(name):
        return any(pattern.fullmatch(register(name)) for pattern in patterns)

    # REGISTERS
    start_flops = {register(name): name for name in start.master if start.sequential(name)
                   and not start.master[name].startswith("sky130_sram")}
    synth_flops = {register(name): name for name in synth.master if synth.sequential(name)
                   and not synth.master[name].startswith("sky130_sram")}
    targets = sorted(bit for bit in synth_flops if changed(synth_flops[bit]))
    if not targets:
        fail("no register of the synthesized netlist matches the patterns")
    for pattern in patterns:
        if not any(pattern.fullmatch(bit) for bit in synth_flops):
            fail(f"pattern {pattern.pattern} matches no register of the synthesized netlist")
    dropped = sorted(bit for bit in start_flops if changed(start_flops[bit]) and bit not in synth_flops)
    if dropped:
        fail(f"registers of the start that the change drops are not handled: {dropped[:5]}")
    kept = [bit for bit in targets if bit in start_flops]
    added = [bit for bit in targets if bit not in start_flops]

    # OLD LOGIC
    # The cells behind the changed registers' data pins that feed nothing else go, with the
    # diodes on their nets.
    data_nets = [start.pins[start_flops[bit]]["D"] for bit in kept]
    removed = cone(start, data_nets)
    sinks = {(start_flops[bit], "D") for bit in kept}
    while True:
        keep = set()
        for cell in removed:
            for pin_name, net in start.pins[cell].items():
                if start.driver.get(net) != (cell, pin_name):
                    continue
                for load in start.loads.get(net, []):
                    if load[0] in removed or load in sinks or DIODE.fullmatch(start.master[load[0]]):
                        continue
                    keep.add(cell)
                if net in start.ports:
                    keep.add(cell)
        if not keep:
            break
        removed -= keep
    removed_nets = {net for cell in removed for pin_name, net in start.pins[cell].items()
                    if start.driver.get(net) == (cell, pin_name)}
    diodes = {load[0] for net in removed_nets for load in start.loads.get(net, [])
              if DIODE.fullmatch(start.master[load[0]])}
    removed |= diodes

    # NEW LOGIC
    new_cells = cone(synth, [synth.pins[synth_flops[bit]]["D"] for bit in targets])
    net_map = {}

    def start_net(net):
        """The start layout's net for a net of the synthesized netlist at the cone's edge."""
        if net in net_map:
            return net_map[net]
        driver = synth.driver.get(net)
        if driver is None:
            if net in synth.ports and net in start.ports:
                mapped = net
            else:
                fail(f"undriven net {net} at the edge of the new logic")
        elif driver[0] in new_cells:
            mapped = "eco_" + net.lstrip("_") if net.startswith("_") else net
            if mapped in start.driver or mapped in start.loads:
                mapped = "eco_" + mapped
        elif synth.master[driver[0]].startswith("sky130_sram"):
            if driver[0] not in start.master:
                fail(f"macro {driver[0]} is not in the start netlist")
            mapped = start.pins[driver[0]][driver[1]]
        elif synth.sequential(driver[0]):
            bit = register(driver[0])
            if bit in added:
                mapped = net
                if mapped in start.driver or mapped in start.loads:
                    fail(f"the new register {bit} has a net name of the start netlist")
            elif bit in start_flops:
                mapped = start.pins[start_flops[bit]][driver[1]]
            else:
                fail(f"register {bit} at the edge of the new logic is not in the start netlist")
        else:
            fail(f"net {net} at the edge of the new logic has the driver {driver[0]}")
        net_map[net] = mapped
        return mapped

    add = []
    for cell in sorted(new_cells):
        name = "eco_" + cell.lstrip("_") if cell.startswith("_") else "eco_" + cell
        if name in start.master:
            fail(f"new cell name {name} is taken")
        add.append({"name": name, "master": synth.master[cell],
                    "pins": {pin_name: start_net(net) for pin_name, net in synth.pins[cell].items()}})
    flops = []
    for bit in added:
        cell = synth_flops[bit]
        master = synth.master[cell]
        if master not in SCAN_TWIN:
            fail(f"no scan twin for {master} ({cell})")
        pins = {"D": start_net(synth.pins[cell]["D"]), "Q": start_net(synth.pins[cell]["Q"])}
        flops.append({"name": cell, "master": SCAN_TWIN[master], "pins": pins,
                      "reset": "RESET_B" in synth.pins[cell]})
    reconnect = [{"inst": start_flops[bit], "pin": "D", "net": start_net(synth.pins[synth_flops[bit]]["D"])}
                 for bit in kept]

    change = {
        "remove": sorted(removed),
        "add": add,
        "flops": flops,
        "reconnect": reconnect,
        "kept_registers": kept,
        "new_registers": added,
    }
    with open(args.out, "w") as handle:
        json.dump(change, handle, indent=1)
    print(f"eco_netlist: {len(kept)} changed registers kept, {len(added)} new registers, "
          f"{len(removed)} start cells removed ({len(diodes)} diodes), {len(add)} new logic cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

import odb

UTILIZATION = 45.0
UTILIZATION_BAND = 5.0
ASPECT = 1.5
CHANNEL_UM = 60.0
SRAM_GRID_UM = 6.9
SRAM_TOP_OFFSET_UM = 0.0
INVERTER_REACH_UM = 25.0
HOLD_CELL = r"__dlygate4sd3_1$"
HALO_UM = 5.0
SIGNAL_PIN_LAYERS = {"met2", "met3"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
TOP_ROUTING_LAYER = "met4"
CHAINS = 8

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# NETLIST WALKS
def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def clock_port(pin):
    for _ in range(64):
        net = pin.getNet()
        if net is None:
            return ""
        for port in net.getBTerms():
            return port.getName()
        source = driver_of(net)
        if source is None:
            return ""
        inst = source.getInst()
        pin = inst.findITerm("CLK") or inst.findITerm("A")
        if pin is None:
            return ""
    return ""


# Hold repair puts delay cells into scan paths, so they count as buffers when a chain is traced.
def is_buffer(inst):
    return re.search(r"__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$", inst.getMaster().getName()) is not None


def forward_loads(net, seen=None):
    seen = seen or set()
    loads = []
    for pin in net.getITerms():
        if pin.isOutputSignal():
            continue
        inst = pin.getInst()
        if is_buffer(inst):
            output = inst.findITerm("X")
            if output.getNet() is not None and output.getNet().getName() not in seen:
                seen.add(output.getNet().getName())
                loads += forward_loads(output.getNet(), seen)
        else:
            loads.append(pin)
    return loads


def reaches_port(net, name):
    for port in net.getBTerms():
        if port.getName() == name:
            return True
    for pin in net.getITerms():
        inst = pin.getInst()
        if not pin.isOutputSignal() and is_buffer(inst):
            output = inst.findITerm("X").getNet()
            if output is not None and reaches_port(output, name):
                return True
    return False


def first_stage(flop, domain):
    frontier = [flop.findITerm("D").getNet()]
    for level in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            if level == 0 and len(net.getBTerms()):
                return True
            for pin in net.getITerms():
                if not pin.isOutputSignal():
                    continue
                inst = pin.getInst()
                if inst.getMaster().isBlock():
                    continue
                if "__conb_" in inst.getMaster().getName():
                    if level == 0:
                        return True
                    continue
                if inst.findITerm("SCD") is not None:
                    if clock_port(inst.findITerm("CLK")) != domain:
                        return True
                    continue
                following += [other.getNet() for other in inst.getITerms()
                              if other.isInputSignal() and other.getNet() is not None]
        frontier = following
    return False


# CHECKS
def check_outline(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    check(abs(height / width - ASPECT) < 0.01, "die is %.1f x %.1f um, not %.1f:1 with the west edge long" % (width, height, ASPECT))
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif "__tap" in master.getName():
            taps += area
        elif not re.search(r"__(fill|decap)", master.getName()):
            cells += area
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100 * (cells + taps + macros) / core_area
    density = 100 * cells / (core_area - macros)
    notes.append("die %.1f x %.1f um, core %.0f um2, utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2), "
                 "cell density outside the macros %.1f%%" % (width, height, core_area, utilization, cells, taps, macros, density))
    check(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
          "utilization %.1f%% is more than %.0f points from %.0f%%" % (utilization, UTILIZATION_BAND, UTILIZATION))


def check_macros(block, dbu):
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = re.match(r"(u_(smp|srv|sta)[01])[./]", inst.getName())
            if check(match is not None, "macro %s is not under a known wrapper" % inst.getName()):
                macros[match.group(1)] = inst
    for name in ["u_smp0", "u_smp1", "u_srv0", "u_srv1", "u_sta0", "u_sta1"]:
        check(name in macros, "no macro under %s" % name)
    if len(macros) != 6:
        return macros
    boxes = {name: inst.getBBox() for name, inst in macros.items()}
    for name, inst in macros.items():
        box = boxes[name]
        check(inst.getOrient() == "R0", "%s is in %s, not R0" % (name, inst.getOrient()))
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "%s is not fixed" % name)
        top = box.yMax() / dbu
        offset = (top - SRAM_TOP_OFFSET_UM) / SRAM_GRID_UM
        check(abs(offset - round(offset)) * SRAM_GRID_UM < 0.01,
              "%s top edge %.3f um is not %.1f um above a multiple of %.1f um, the global route's grid" % (name, top, SRAM_TOP_OFFSET_UM, SRAM_GRID_UM))

    # Rows from the south: statistics, samples, survivors. Columns: smp0 and srv0 west of smp1 and srv1.
    for lower, upper in [("u_sta1", "u_smp1"), ("u_smp0", "u_srv0"), ("u_smp1", "u_srv1")]:
        gap = (boxes[upper].yMin() - boxes[lower].yMax()) / dbu
        check(gap >= CHANNEL_UM, "%s stands %.1f um above %s, less than a %.0f um channel" % (upper, gap, lower, CHANNEL_UM))
    for west, east in [("u_smp0", "u_smp1"), ("u_srv0", "u_srv1"), ("u_sta0", "u_sta1")]:
        gap = (boxes[east].xMin() - boxes[west].xMax()) / dbu
        check(gap >= CHANNEL_UM, "channel between %s and %s is %.1f um" % (west, east, gap))
        soft = False
        for blockage in block.getBlockages():
            area = blockage.getBBox()
            if blockage.isSoft() and area.xMin() <= boxes[west].xMax() and area.xMax() >= boxes[east].xMin():
                soft = True
        check(soft, "no soft blockage over the channel between %s and %s" % (west, east))
    for name in ["u_smp1", "u_srv1"]:
        gap = (core.xMax() - boxes[name].xMax()) / dbu
        check(gap >= CHANNEL_UM, "%s leaves %.1f um to the east core edge" % (name, gap))
    south = min(boxes["u_sta0"].yMin(), boxes["u_sta1"].yMin()) - core.yMin()
    check(south / dbu >= CHANNEL_UM, "statistics pair stands %.1f um off the south core edge" % (south / dbu))

    # No standard cell stands in the halo around a macro.
    halo = int(HALO_UM * dbu) - 1
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for name, box in boxes.items():
            if (cell.xMin() < box.xMax() + halo and cell.xMax() > box.xMin() - halo
                    and cell.yMin() < box.yMax() + halo and cell.yMax() > box.yMin() - halo):
                intruders.append("%s near %s" % (inst.getName(), name))
    check(not intruders, "%d cells in a macro halo, such as %s" % (len(intruders), ", ".join(intruders[:3])))
    return macros


def check_pin_inverters(macros, dbu):
    count = 0
    for name, sram in macros.items():
        outline = sram.getBBox()
        for pin in sram.getITerms():
            if not re.match(r"(addr0|addr1|wmask0)\[", pin.getMTerm().getName()):
                continue
            count += 1
            label = "%s/%s" % (name, pin.getMTerm().getName())
            net = pin.getNet()
            source = driver_of(net) if net is not None else None
            if not check(source is not None and re.search(r"__clkinv_(8|16)$", source.getInst().getMaster().getName()),
                         "%s is not driven by its own clkinv_8 or clkinv_16" % label):
                continue
            inverter = source.getInst()
            cell = inverter.getBBox()
            check(len([other for other in net.getITerms() if not other.isOutputSignal()]) == 1, "%s shares its inverter" % label)
            check(inverter.isDoNotTouch(), "inverter %s is not dont_touch" % inverter.getName())
            feed = inverter.findITerm("A").getNet()
            register = driver_of(feed) if feed is not None else None
            anchor = cell
            # The ECO puts one held delay cell between the register and the inverter where hold at the
            # pin is short (flow/eco.tcl, SRAM pin hold); the register must then sit beside that cell.
            if register is not None and re.search(HOLD_CELL, register.getInst().getMaster().getName()):
                hold_cell = register.getInst()
                check(hold_cell.isDoNotTouch(), "hold cell %s before %s is not dont_touch" % (hold_cell.getName(), label))
                check(len([other for other in feed.getITerms() if not other.isOutputSignal()]) == 1,
                      "hold cell %s before %s drives other pins" % (hold_cell.getName(), label))
                spot = hold_cell.getBBox()
                reach = (abs(spot.xMin() - cell.xMin()) + abs(spot.yMin() - cell.yMin())) / dbu
                check(reach <= INVERTER_REACH_UM, "hold cell %s is %.1f um from its pin inverter" % (hold_cell.getName(), reach))
                feed = hold_cell.findITerm("A").getNet()
                register = driver_of(feed) if feed is not None else None
                anchor = spot
                if register is not None and not re.search(r"__[a-z]*df[a-z]*_\d+$", register.getInst().getMaster().getName()):
                    check(False, "hold cell %s before %s is driven by %s, not a register" % (
                        hold_cell.getName(), label, register.getInst().getMaster().getName()))
            if check(register is not None, "inverter %s has no driver" % inverter.getName()):
                spot = register.getInst().getBBox()
                reach = (abs(spot.xMin() - anchor.xMin()) + abs(spot.yMin() - anchor.yMin())) / dbu
                check(reach <= INVERTER_REACH_UM, "register %s is %.1f um from the cell that it drives, the pin inverter or its hold cell" % (register.getInst().getName(), reach))
            if check(feed is not None, "inverter %s has no input" % inverter.getName()):
                # Antenna diodes and the next flop's scan input may share the register's output.
                loads = [other for other in forward_loads(feed) if other.getMTerm().getName() not in ("SCD", "DIODE")]
                check(len(loads) == 1, "register behind %s also drives %d other pins" % (label, len(loads) - 1))
            check(inverter.getPlacementStatus() in ("FIRM", "LOCKED"), "inverter %s is not fixed" % inverter.getName())
            shape = pin.getBBox()
            distance = (abs((shape.xMin() + shape.xMax()) - (cell.xMin() + cell.xMax())) / 2
                        + abs((shape.yMin() + shape.yMax()) - (cell.yMin() + cell.yMax())) / 2) / dbu
            check(distance <= INVERTER_REACH_UM, "inverter %s is %.1f um from %s" % (inverter.getName(), distance, label))
    check(count == 128, "%d address and mask pins found, the six macros have 128" % count)


def check_pins(block, dbu, order_file):
    die = block.getDieArea()
    order = {"west": [], "north": []}
    for line in open(order_file):
        edge, pin = line.split()
        order[edge].append(pin)
    placed = {"west": [], "north": [], "other": []}
    for port in block.getBTerms():
        pins = port.getBPins()
        if port.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            check(layers == {"met5"}, "supply port %s is on %s, not met5 alone" % (port.getName(), " ".join(sorted(layers))))
            continue
        if not check(len(pins) == 1, "port %s has %d pins" % (port.getName(), len(pins))):
            continue
        boxes = pins[0].getBoxes()
        layer = boxes[0].getTechLayer().getName()
        check(layer in SIGNAL_PIN_LAYERS, "port %s is on %s" % (port.getName(), layer))
        box = pins[0].getBBox()
        if box.xMin() == die.xMin():
            placed["west"].append(((box.yMin() + box.yMax()) / 2, port.getName()))
        elif box.yMax() == die.yMax():
            placed["north"].append(((box.xMin() + box.xMax()) / 2, port.getName()))
        else:
            placed["other"].append(port.getName())
    check(not placed["other"], "ports off the west and north edges: %s" % " ".join(placed["other"][:10]))
    for edge in ("west", "north"):
        found = [name for _, name in sorted(placed[edge])]
        if found != order[edge]:
            first = next((index for index, pair in enumerate(zip(found, order[edge])) if pair[0] != pair[1]), min(len(found), len(order[edge])))
            check(False, "%s edge departs from the pin order at position %d (%s where the file has %s)"
                  % (edge, first, (found + ["none"])[first], (order[edge] + ["none"])[first]))
    middle = (die.yMin() + die.yMax()) / 2
    for y, name in placed["west"]:
        if name.startswith("rx_"):
            check(y < middle, "%s is not on the southern half of the west edge" % name)
        elif name.startswith("sb_"):
            check(y > middle, "%s is not on the northern half of the west edge" % name)
        else:
            check(False, "%s is on the west edge" % name)


def check_layers(block):
    # Via stacks leave small landing pads on met2 and met3, so only stripes count.
    dbu = block.getDbUnitsPerMicron()
    stray = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() in SUPPLY_LAYERS:
                    continue
                if max(shape.getDX(), shape.getDY()) > 5 * dbu:
                    key = (net.getName(), shape.getTechLayer().getName())
                    stray[key] = stray.get(key, 0) + 1
    for (net, layer), count in sorted(stray.items()):
        check(False, "supply %s has %d stripes on %s" % (net, count, layer))
    top = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else None
    if top is not None and top > 0:
        name = block.getDataBase().getTech().findRoutingLayer(top).getName()
        check(name == TOP_ROUTING_LAYER, "top routing layer is %s, not %s" % (name, TOP_ROUTING_LAYER))
        notes.append("top routing layer %s" % name)
    else:
        check(False, "the database holds no top routing layer")


def check_chains(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    check(len(flops) > 0, "no scan flops")
    for inst in block.getInsts():
        check(not re.search(r"__e?df", inst.getMaster().getName()), "flop %s has no scan" % inst.getName())
    chained = {}
    lengths = []
    for chain in range(CHAINS):
        port = block.findBTerm("scan_in[%d]" % chain)
        if not check(port is not None and port.getNet() is not None, "scan_in[%d] is not connected" % chain):
            lengths.append(0)
            continue
        net = port.getNet()
        members = []
        domain = "pclk" if chain == 0 else "clk"
        while True:
            loads = forward_loads(net)
            shifts = [pin for pin in loads if pin.getMTerm().getName() == "SCD"]
            if not shifts:
                break
            if not check(len(shifts) == 1, "chain %d forks after %d flops" % (chain, len(members))):
                break
            flop = shifts[0].getInst()
            if not check(flop.getName() not in chained, "flop %s is in two chains" % flop.getName()):
                break
            chained[flop.getName()] = chain
            members.append(flop)
            clock = clock_port(flop.findITerm("CLK"))
            check(clock == domain, "chain %d holds %s, clocked by %s" % (chain, flop.getName(), clock or "nothing"))
            net = flop.findITerm("Q").getNet()
        lengths.append(len(members))
        if members:
            check(reaches_port(members[-1].findITerm("Q").getNet(), "scan_out[%d]" % chain),
                  "chain %d does not end on scan_out[%d]" % (chain, chain))
            check(not first_stage(members[-1], domain), "chain %d ends on synchronizer stage %s" % (chain, members[-1].getName()))
            enable = members[0].findITerm("SCE").getNet()
            check(enable is not None, "chain %d has no scan enable" % chain)
    missing = [name for name in flops if name not in chained]
    check(not missing, "%d scan flops are in no chain, such as %s" % (len(missing), " ".join(missing[:3])))
    core_lengths = lengths[1:]
    check(max(core_lengths) - min(core_lengths) <= 1, "clk chains are not balanced: %s" % core_lengths)
    for name, inst in flops.items():
        enable = inst.findITerm("SCE").getNet()
        if enable is None or not reaches_source(enable, "scan_en"):
            failures.append("scan flop %s is not enabled from scan_en" % name)
            break
    notes.append("scan chains %s" % lengths)


def reaches_source(net, port_name):
    for _ in range(64):
        for port in net.getBTerms():
            return port.getName() == port_name
        source = driver_of(net)
        if source is None or not is_buffer(source.getInst()):
            return False
        net = source.getInst().findITerm("A").getNet()
        if net is None:
            return False
    return False


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("odb")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    args = parser.parse_args()
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_outline(block, dbu)
    macros = check_macros(block, dbu)
    check_pin_inverters(macros, dbu)
    check_pins(block, dbu, args.pin_order)
    check_layers(block)
    check_chains(block)

    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL " + failure)
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


main()

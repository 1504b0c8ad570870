#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import resource
import sys
import time
import traceback
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
TECH_LEF = KIT / "libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
CELL_LEFS = [KIT / "libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef", KIT / "libs.ref/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef"]
SRAM_LEFS = KIT / "libs.ref/sky130_sram_macros/lef"
LAYER_PROPERTIES = KIT / "libs.tech/klayout/tech/sky130A.lyp"
LAYER_MAP = KIT / "libs.tech/klayout/tech/sky130A.map"
ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_ABOVE = {"li1": "mcon", "met1": "via", "met2": "via2", "met3": "via3", "met4": "via4"}
DEVICE = ["diff", "tap", "poly", "licon1"]
WORST = 20
INHERITED = {}  # what the forked extractions read


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# TECHNOLOGY LEF
def read_tech_lef(path):
    if not path.is_file():
        raise CheckError(f"missing technology LEF {path}")
    layers = {}
    layer = None
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if layer is None:
            if fields[0] == "LAYER" and len(fields) == 2:
                layer = layers.setdefault(fields[1], {"name": fields[1], "other": []})
            continue
        if fields == ["END", layer["name"]]:
            layer = None
        elif fields[0] == "THICKNESS":
            layer["thickness"] = float(fields[1])
        elif fields[0] in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            points = re.findall(r"\(\s*([-+.\deE]+)\s+([-+.\deE]+)\s*\)", line)
            if fields[1] != "PWL" or not points or not line.split("#")[0].rstrip().endswith(";"):
                raise CheckError(f"{path}:{number}: cannot read the table in: {line.strip()}")
            table = [(float(x), float(y)) for x, y in points]
            if any(b[0] < a[0] for a, b in zip(table, table[1:])):
                raise CheckError(f"{path}:{number}: the diffusion areas do not rise: {line.strip()}")
            layer[fields[0]] = table
        elif fields[0].startswith("ANTENNA") and fields[0] != "ANTENNAMODEL":
            layer["other"].append(fields[0])
    for name in ROUTING:
        for key in ("thickness", "ANTENNADIFFSIDEAREARATIO"):
            if key not in layers.get(name, {}):
                raise CheckError(f"{path}: layer {name} has no {key}")
    for name in CUT_ABOVE.values():
        if "ANTENNADIFFAREARATIO" not in layers.get(name, {}):
            raise CheckError(f"{path}: layer {name} has no ANTENNADIFFAREARATIO")
    return layers


# Past the table's last point its last segment goes on, as in OpenROAD's checker. Read flat there,
# the supply nets, which the tie cells' resistors join to the tie-high and tie-low inputs and which
# hold tens of thousands of um2 of diffusion, would break the met4 limit with their straps.
def limit(table, diffusion):
    if diffusion <= table[0][0]:
        return table[0][1]
    for (x0, y0), (x1, y1) in zip(table, table[1:]):
        if diffusion <= x1:
            return y1 if x1 == x0 else y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = table[-2:]
    return y1 if x1 == x0 else y1 + (y1 - y0) * (diffusion - x1) / (x1 - x0)


class Level:
    def __init__(self, index, tech):
        self.name = ROUTING[index]
        self.thickness = tech[self.name]["thickness"]
        self.side_table = tech[self.name]["ANTENNADIFFSIDEAREARATIO"]
        self.cut = CUT_ABOVE.get(self.name)
        self.cut_table = tech[self.cut]["ANTENNADIFFAREARATIO"] if self.cut else None

    def ratios(self, gate_area, diffusion, perimeter, cut_area):
        found = [(self.name, perimeter * self.thickness / gate_area, limit(self.side_table, diffusion))]
        if self.cut:
            found.append((self.cut, cut_area / gate_area, limit(self.cut_table, diffusion)))
        return found


# GDS LAYER NUMBERS
def read_layer_numbers(path):
    if not path.is_file():
        raise CheckError(f"missing layer properties {path}")
    numbers = {}
    for name, purpose, layer, datatype in re.findall(r"<name>(\w+)\.(\w+) - (\d+)/(\d+)</name>", path.read_text()):
        numbers[f"{name}.{purpose}"] = (int(layer), int(datatype))
    wanted = [f"{name}.drawing" for name in DEVICE + ROUTING + list(CUT_ABOVE.values())]
    wanted += [f"{name}.{purpose}" for name in ROUTING for purpose in ("pin", "label")]
    missing = [key for key in wanted if key not in numbers]
    if missing:
        raise CheckError(f"{path}: no GDS numbers for {', '.join(missing)}")
    return numbers


class Layers:
    def __init__(self, layout, numbers):
        self.layout = layout
        self.numbers = numbers

    def index(self, key):
        layer, datatype = self.numbers[key]
        found = self.layout.find_layer(layer, datatype)
        return found if found is not None else self.layout.layer(layer, datatype)


# NAMES FROM THE DEF
def placement_key(cell, trans):
    return cell, trans.disp.x, trans.disp.y, round(trans.angle) % 360, trans.is_mirror()


def read_def_instances(def_path, dbu):
    lefs = [TECH_LEF] + CELL_LEFS + sorted(SRAM_LEFS.glob("sky130_sram_*.lef"))
    for path in lefs + [LAYER_MAP]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.map_file = str(LAYER_MAP)
    config.lef_files = [str(path) for path in lefs]
    config.instance_property_name = 1
    for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
                   "produce_lef_pins", "produce_labels", "produce_lef_labels", "produce_obstructions",
                   "produce_blockages", "produce_cell_outlines", "produce_fills", "produce_regions",
                   "produce_placement_blockages"):
        setattr(config, switch, False)
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(str(def_path), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{def_path}: expected one design, found {len(tops)}")
    instances = {}
    for instance in tops[0].each_inst():
        if instance.cell.name.startswith(via_prefix):
            continue
        name = instance.property(1)
        if name is None:
            raise CheckError(f"{def_path}: instance of {instance.cell.name} without a name")
        instances[placement_key(instance.cell.name, instance.cplx_trans)] = unescape(str(name))
    return tops[0].name, instances


def read_def_nets(def_path):
    pins = {}
    wildcards = {}
    section = None
    statement = None
    with open(def_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("NETS", "SPECIALNETS"):
                    section = fields[0]
                continue
            if fields[:2] == ["END", section]:
                section = None
                continue
            if fields[0] == "-":
                statement = fields[1:]
            elif statement is not None:
                statement += fields
            else:
                continue
            if "+" in statement or statement[-1] == ";":
                end = statement.index("+") if "+" in statement else len(statement) - 1
                net = unescape(statement[0])
                tokens = statement[1:end]
                for index in range(len(tokens) - 3):
                    if tokens[index] == "(" and tokens[index + 3] == ")":
                        instance, pin = unescape(tokens[index + 1]), unescape(tokens[index + 2])
                        if instance == "*":
                            wildcards.setdefault(pin, net)
                        elif instance != "PIN":
                            pins.setdefault((instance, pin), net)
                statement = None
    return pins, wildcards


# EXTRACTION UP TO ONE LAYER
def extract(layout, top, layers, level, threads):
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = threads
    diff = l2n.make_polygon_layer(layers.index("diff.drawing"), "diff")
    poly = l2n.make_polygon_layer(layers.index("poly.drawing"), "poly")
    licon = l2n.make_polygon_layer(layers.index("licon1.drawing"), "licon1")
    gate = poly & diff
    source_drain = diff - poly
    l2n.register(gate, "gate")
    l2n.register(source_drain, "source_drain")

    # Pin shapes are added to the drawing, so that a pin drawn alone still conducts.
    metals = []
    cuts = []
    for name in ROUTING[:level + 1]:
        metal = l2n.make_polygon_layer(layers.index(f"{name}.drawing"), f"{name}.drawing") + \
            l2n.make_polygon_layer(layers.index(f"{name}.pin"), f"{name}.pin")
        l2n.register(metal, name)
        metals.append(metal)
        if name in CUT_ABOVE:
            cuts.append(l2n.make_polygon_layer(layers.index(f"{CUT_ABOVE[name]}.drawing"), CUT_ABOVE[name]))

    for region in [gate, poly, source_drain, licon] + metals + cuts:
        l2n.connect(region)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(source_drain, licon)
    l2n.connect(licon, metals[0])
    for index, metal in enumerate(metals):
        for purpose in ("label", "pin"):
            key = f"{ROUTING[index]}.{purpose}"
            l2n.connect(metal, l2n.make_text_layer(layers.index(key), f"{key}.text"))
        if index < len(cuts):
            l2n.connect(metal, cuts[index])
        if index > 0:
            l2n.connect(cuts[index - 1], metal)
    l2n.extract_netlist()
    return l2n, [gate, source_drain, metals[level], cuts[level] if level < len(cuts) else None]


# CLUSTER FIGURES
def measure(l2n, net, regions, recursive):
    gate, source_drain, metal, cut = [l2n.shapes_of_net(net, region, recursive) if region is not None else None
                                      for region in regions]
    return [gate.area(), source_drain.area(), metal.perimeter(), cut.area() if cut is not None else 0]


def evaluate(l2n, top_name, regions, level, dbu, device_at_top):
    netlist = l2n.netlist()
    top = netlist.circuit_by_name(top_name)
    if top is None:
        raise CheckError(f"the extracted netlist has no circuit {top_name}")

    # A pin that no net of the parent joins leaves the cell's net a cluster of its own.
    detached = set()
    for circuit in netlist.each_circuit():
        for subcircuit in circuit.each_subcircuit():
            child = subcircuit.circuit_ref()
            for pin in child.each_pin():
                if subcircuit.net_for_pin(pin.id()) is None:
                    net = child.net_for_pin(pin.id())
                    if net is not None:
                        detached.add((child.cell_index, net.cluster_id))

    # Cells below the top are measured on their flattened shapes, because the cells inside the SRAMs
    # overlap and a sum over them would count shared diffusion and poly twice. The top's placement is
    # legal, so a top cluster adds up its cells' figures. Its summed perimeter counts the overlap of
    # wires and via pads twice, so the cluster is flattened and measured again when the sum is over.
    figures = {}
    clusters = []
    for circuit in netlist.each_circuit_bottom_up():
        if circuit.cell_index == top.cell_index:
            continue
        for net in circuit.each_net():
            key = (circuit.cell_index, net.cluster_id)
            root = net.pin_count() == 0 or key in detached
            if net.pin_count() == 0 and l2n.shapes_of_net(net, regions[0], True).is_empty():
                continue
            figures[key] = measure(l2n, net, regions, True)
            if root and figures[key][0] > 0:
                clusters.append((circuit, net, figures[key], True))
    for net in top.each_net():
        total = [0, 0, 0, 0]
        for reference in net.each_subcircuit_pin():
            child = reference.subcircuit().circuit_ref()
            child_net = child.net_for_pin(reference.pin_id())
            part = figures.get((child.cell_index, child_net.cluster_id)) if child_net is not None else None
            if part:
                total = [a + b for a, b in zip(total, part)]
        if total[0] == 0 and not device_at_top:
            continue
        total = [a + b for a, b in zip(total, measure(l2n, net, regions, False))]
        if total[0] > 0:
            clusters.append((top, net, total, False))

    results = []
    closest = {}
    for circuit, net, total, exact in clusters:
        if total[2] == 0:
            continue
        ratios = level.ratios(*microns(total, dbu))
        if not exact and any(ratio > bound for layer, ratio, bound in ratios):
            total = measure(l2n, net, regions, True)
            ratios = level.ratios(*microns(total, dbu))
            exact = True
        gate_area, diffusion = microns(total, dbu)[:2]
        for layer, ratio, bound in ratios:
            result = {"circuit": circuit, "net": net, "layer": layer, "ratio": ratio, "limit": bound,
                      "gate": gate_area, "diffusion": diffusion, "exact": exact, "total": total}
            if ratio > bound:
                results.append(result)
            elif layer not in closest or ratio / bound > closest[layer]["ratio"] / closest[layer]["limit"]:
                closest[layer] = result

    # The cluster nearest its limit is measured flat, since a summed perimeter reads high.
    for layer, result in list(closest.items()):
        if not result["exact"]:
            total = measure(l2n, result["net"], regions, True)
            for name, ratio, bound in level.ratios(*microns(total, dbu)):
                if name == layer:
                    result.update(ratio=ratio, limit=bound, gate=microns(total, dbu)[0],
                                  diffusion=microns(total, dbu)[1])
    for result in results + list(closest.values()):
        del result["exact"], result["total"]
    return results, list(closest.values()), len(clusters)


def microns(figures, dbu):
    gate_area, diffusion, perimeter, cut_area = figures
    return gate_area * dbu * dbu, diffusion * dbu * dbu, perimeter * dbu, cut_area * dbu * dbu


# NAMES OF A CLUSTER
# Every pin of the cluster is looked up in the DEF, so that a cluster that cells join to other nets
# (a tie cell's poly resistor joins its output to the supply) is reported with them.
def name_cluster(l2n, result, gate, names, top_name, dbu):
    instances, pins, wildcards = names
    circuit, net = result.pop("circuit"), result.pop("net")
    if circuit.name != top_name:
        result.update(pins=[f"{circuit.name}:{net.expanded_name()}"], net=f"inside {circuit.name}", label="")
        return
    gates = []
    nets = {}
    for reference in net.each_subcircuit_pin():
        subcircuit = reference.subcircuit()
        child = subcircuit.circuit_ref()
        child_net = child.net_for_pin(reference.pin_id())
        key = placement_key(child.name, subcircuit.trans.to_itrans(dbu))
        if child_net is None or key not in instances:
            continue
        instance = instances[key]
        pin = reference.pin().name() or child_net.name
        def_net = pins.get((instance, pin)) or wildcards.get(pin)
        if def_net is not None:
            nets[def_net] = nets.get(def_net, 0) + 1
        area = l2n.shapes_of_net(child_net, gate, True).area() * dbu * dbu
        if area > 0:
            if def_net is None:
                raise CheckError(f"gate pin {instance}/{pin} ({child.name}) is on no DEF net")
            gates.append((area, f"{instance}/{pin}", def_net))
    if not gates:
        raise CheckError(f"cluster {net.expanded_name()} has gate area but no gate pin")
    gates.sort()
    others = sorted((name for name in nets if name != gates[0][2]), key=lambda name: (-nets[name], name))
    label = ""
    if others:
        label = f", joined with {others[0]}" + (f" and {len(others) - 1} other nets" if len(others) > 1 else "")
    result.update(pins=[pin for area, pin, def_net in gates], net=gates[0][2], label=label)


def check_level(index):
    start = time.time()
    layout, top, dbu = INHERITED["layout"], INHERITED["top"], INHERITED["layout"].dbu
    level = Level(index, INHERITED["tech"])
    l2n, regions = extract(layout, top, INHERITED["layers"], index, 1)
    results, closest, count = evaluate(l2n, top.name, regions, level, dbu, INHERITED["device_at_top"])
    if index == 0 and count == 0:
        raise CheckError("no cluster holds a gate, so the layers cannot be right")
    for result in results + closest:
        name_cluster(l2n, result, regions[0], INHERITED["names"], top.name, dbu)
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    return index, count, results, closest, time.time() - start, memory


# REPORT
def violation(result):
    net = result["net"] if result["net"].startswith("inside ") else f"net {result['net']}"
    return (f"{result['pins'][0]} ({net}{result['label']}): {result['ratio']:.0f} on {result['layer']}, "
            f"against {result['limit']:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Partial antenna ratios of every routing layer, measured on the GDS "
                                                 "with the shapes inside the cells and macros.")
    parser.add_argument("gds")
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--threads", type=int, default=4, help="extractions run at once, of one thread each")
    args = parser.parse_args()
    start = time.time()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    for path in (args.gds, args.def_path):
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    tech = read_tech_lef(TECH_LEF)
    numbers = read_layer_numbers(LAYER_PROPERTIES)

    # LAYOUT AND NAMES
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{args.gds}: expected one top cell, found {len(tops)}")
    top = tops[0]
    dbu = layout.dbu
    design, instances = read_def_instances(args.def_path, dbu)
    if design != top.name:
        raise CheckError(f"the DEF holds {design} and the GDS {top.name}")
    placed = {placement_key(instance.cell.name, instance.cplx_trans) for instance in top.each_inst()
              if not instance.cell.name.startswith("VIA_")}
    if placed != set(instances):
        raise CheckError(f"the GDS places {len(placed)} cells and the DEF {len(instances)}, "
                         f"{len(placed ^ set(instances))} of them differ")
    pins, wildcards = read_def_nets(args.def_path)
    names = (instances, pins, wildcards)
    layers = Layers(layout, numbers)
    device_at_top = any(not top.shapes(layers.index(f"{name}.drawing")).is_empty() for name in DEVICE)

    say(f"GDS antenna check of {top.name}")
    say(f"layout {args.gds}, names from {args.def_path} ({len(instances)} instances)")
    say(f"rules of {TECH_LEF}:")
    for index in range(len(ROUTING)):
        level = Level(index, tech)
        say(f"  {level.name}: side area, thickness {level.thickness} um, PWL {level.side_table}")
        if level.cut:
            say(f"  {level.cut}: cut area, PWL {level.cut_table}")
    unchecked = sorted({key for layer in tech.values() for key in layer["other"]})
    say("antenna rules of the LEF not checked: " + (", ".join(unchecked) if unchecked else "none"))
    say("gate area is poly over diff, and diffusion is diff outside poly joined through the layers up to the one "
        "checked. Tap is not counted, because it is the well and substrate contact of the supply nets. Past a "
        "table's last point its last segment is extended.")
    say("GDS layers: " + ", ".join(f"{key.split('.')[0]} {numbers[key][0]}/{numbers[key][1]}" for key in
                                   [f"{name}.drawing" for name in DEVICE + ROUTING + list(CUT_ABOVE.values())]))

    # Pin shapes outside the drawing datatype would change the geometry, so their area is stated.
    store = db.DeepShapeStore()
    outside = []
    for name in ROUTING:
        drawing = db.Region(top.begin_shapes_rec(layers.index(f"{name}.drawing")), store)
        pin = db.Region(top.begin_shapes_rec(layers.index(f"{name}.pin")), store)
        outside.append(f"{name} {(pin - drawing).area() * dbu * dbu:.3f}")
    store = None
    say("pin shapes outside the drawing (um2): " + ", ".join(outside))
    say()

    # ONE EXTRACTION PER LAYER
    # The extractions run in forked processes of one thread each, because the extractor barely
    # gains from threads and the six layers are independent.
    INHERITED.update(layout=layout, top=top, layers=layers, tech=tech, names=names, device_at_top=device_at_top)
    levels = {}
    with multiprocessing.get_context("fork").Pool(min(args.threads, len(ROUTING)), maxtasksperchild=1) as pool:
        for index, count, results, closest, seconds, memory in pool.imap_unordered(check_level,
                                                                                   reversed(range(len(ROUTING)))):
            levels[index] = (count, results, closest, seconds, memory)
            print(f"{ROUTING[index]}: {count} clusters with gates, {len(results)} over a limit, {seconds:.0f} s, "
                  f"{memory:.1f} GB", flush=True)
    violations = []
    rows = []
    nearest = []
    for index in range(len(ROUTING)):
        count, results, closest, seconds, memory = levels[index]
        level = Level(index, tech)
        violations += results
        nearest += closest
        for layer in [level.name, level.cut] if level.cut else [level.name]:
            over = [result for result in results if result["layer"] == layer]
            rows.append((layer, count, len(over), len({result["net"] for result in over}), seconds))

    say(f"{'layer':8} {'clusters':>9} {'over':>6} {'nets over':>10} {'seconds':>8}")
    for layer, count, over, nets, seconds in rows:
        say(f"{layer:8} {count:9d} {over:6d} {nets:10d} {seconds:8.0f}")
    nets = {result["net"] for result in violations}
    say(f"total: {len(nets)} nets over a limit, in {len(violations)} clusters")
    say()

    violations.sort(key=lambda result: result["ratio"] / result["limit"], reverse=True)
    say(f"WORST {WORST}")
    for result in violations[:WORST]:
        say("  " + violation(result))
    say()
    say("NEAREST A LIMIT, EACH LAYER, OF THE CLUSTERS WITHIN IT")
    for result in nearest:
        say(f"  {violation(result)} ({100 * result['ratio'] / result['limit']:.0f}%)")
    say()
    say("EVERY CLUSTER OVER A LIMIT")
    for result in violations:
        say(f"  {violation(result)}, gate {result['gate']:.4f} um2, diffusion {result['diffusion']:.4f} um2, "
            f"gate pins {' '.join(result['pins'])}")
    say()
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    largest = max(figures[4] for figures in levels.values())
    say(f"run time {time.time() - start:.0f} s with {min(args.threads, len(ROUTING))} extractions at once, "
        f"peak memory {memory:.1f} GB in the main process and {largest:.1f} GB in the largest extraction")
    say("FAIL" if violations else "PASS")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if violations else 0


# Exit status 1 is kept for a layout over a limit, so every failure to run gives 2.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"gds_antenna: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)

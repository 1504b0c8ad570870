#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
LEF_FILES = ["sky130_fd_sc_hd.lef", "sky130_ef_sc_hd.lef"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

INVERTED_INPUT_FAMILIES = ["a21bo", "a21boi", "a2bb2o", "a2bb2oi", "o21ba", "o21bai", "o2bb2a", "o2bb2ai"]
WIDE_FAMILIES = ["xor3", "xnor3", "mux4"]

# Cells that the fab list keeps but the tools must not pick, because they need a second supply,
# carry probe metal on every layer, or are a whole spare-cell macro.
TOOL_EXCLUDED = [
    (r"lpflow_", "needs a second supply or a power-down domain"),
    (r"probec?_p_", "probe cell with metal on every layer"),
    (r"macro_sparecell", "spare-cell macro"),
]


# LIBERTY PARSING
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in Liberty")


def liberty_cells(text):
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M):
        brace = match.end() - 1
        end = group_body(text, brace)
        cells[match.group(1)] = (match.start(), end + 1, text[brace:end + 1])
    return cells


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def signal_pins(body):
    pins = []
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        pin_body = body[match.end() - 1:group_body(body, match.end() - 1) + 1]
        pins.append((match.group(1), attribute(pin_body, "direction"), attribute(pin_body, "function")))
    return pins


def describe(body):
    pins = signal_pins(body)
    inputs = [name for name, direction, _ in pins if direction == "input"]
    outputs = [(name, function) for name, direction, function in pins if direction == "output"]
    facts = {"buffer": False, "inverter": False, "ff": None, "latch": None,
             "clock_gate": attribute(body, "clock_gating_integrated_cell") is not None}
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1]:
        function = re.sub(r"[\s()]", "", outputs[0][1])
        facts["buffer"] = function == inputs[0]
        facts["inverter"] = function in ("!" + inputs[0], inputs[0] + "'")
    for kind in ("ff", "latch"):
        match = re.search(r'\b' + kind + r'\s*\([^)]*\)\s*\{', body)
        if match:
            group = body[match.end() - 1:group_body(body, match.end() - 1) + 1]
            facts[kind] = {key: attribute(group, key) for key in ("clocked_on", "enable", "clear", "preset")}
    return facts


# LEF NAMES AND CLASSES
def lef_cells(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S):
        kind = re.search(r'\bCLASS\s+([^;]+);', match.group(2))
        cells[match.group(1)] = kind.group(1).split() if kind else []
    return cells


# REMOVAL RULES
def removal_reason(name, lef_class, facts):
    short = re.sub(r"^sky130_(fd|ef)_sc_hd__", "", name)
    family, _, drive = short.rpartition("_")
    physical = "WELLTAP" in lef_class or "SPACER" in lef_class or short.startswith(("tap", "fill", "decap"))
    tie = short.startswith("conb")
    if physical or tie:
        return None
    if family in WIDE_FAMILIES:
        return "three-input XOR/XNOR or four-input mux"
    if family in INVERTED_INPUT_FAMILIES:
        return "inverted-input AND-OR or OR-AND family"
    if facts is not None:
        ff = facts["ff"]
        if ff and ff["clear"] and ff["preset"]:
            return "flop with both set and reset"
        if ff and ff["clocked_on"] and ff["clocked_on"].startswith("!"):
            return "negative-edge flop"
        if facts["latch"] and not facts["clock_gate"]:
            return "latch other than a clock gate"
        plain = facts["buffer"] or facts["inverter"]
    else:
        plain = False
    if drive in ("0", "1") and not plain:
        return "drive 0 or 1"
    return None


def tool_exclusion(name):
    for pattern, reason in TOOL_EXCLUDED:
        if re.search(pattern, name):
            return reason
    return None


# RUN-TIME LIBERTY COPIES
def marked_liberty(text, cells, banned):
    pieces = []
    last = 0
    for name, (start, end, _) in sorted(cells.items(), key=lambda item: item[1][0]):
        if name not in banned:
            continue
        brace = text.index("{", start) + 1
        pieces.append(text[last:brace])
        pieces.append("\n        dont_use : true ;")
        last = brace
    pieces.append(text[last:])
    return "".join(pieces)


def derive(kit):
    lef = {}
    for name in LEF_FILES:
        lef.update(lef_cells(os.path.join(kit, "lef", name)))
    texts = {}
    cells = {}
    for corner in CORNERS:
        path = os.path.join(kit, "lib", "sky130_fd_sc_hd__%s.lib" % corner)
        texts[corner] = open(path).read()
        cells[corner] = liberty_cells(texts[corner])
    typical = cells["tt_025C_1v80"]

    missing = [name for name in typical if name not in lef]
    if missing:
        sys.exit("Liberty cells without a LEF view: " + " ".join(sorted(missing)))
    for corner in CORNERS:
        if set(cells[corner]) != set(typical):
            sys.exit("corner %s has a different cell set" % corner)

    approved = []
    removed = []
    for name in sorted(lef):
        facts = describe(typical[name][2]) if name in typical else None
        reason = removal_reason(name, lef[name], facts)
        if reason:
            removed.append((name, reason))
        else:
            approved.append(name)
    excluded = [(name, tool_exclusion(name)) for name in approved if tool_exclusion(name)]
    return approved, removed, excluded, texts, cells


def main():
    parser = argparse.ArgumentParser(description="Derive the approved sky130_fd_sc_hd list from the installed kit.")
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--kit", default=KIT)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    approved, removed, excluded, texts, cells = derive(args.kit)

    # LISTS
    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "removed.txt"), "w") as handle:
        handle.writelines("%s %s\n" % item for item in removed)
    with open(os.path.join(args.out, "excluded.txt"), "w") as handle:
        handle.writelines("%s %s\n" % item for item in excluded)
    dont_use = sorted({name for name, _ in removed + excluded})
    with open(os.path.join(args.out, "dont_use.tcl"), "w") as handle:
        handle.write("set dont_use_cells {\n")
        handle.writelines("    %s\n" % name for name in dont_use)
        handle.write("}\n")

    # MARKED LIBERTY PER CORNER
    banned = set(dont_use)
    for corner in CORNERS:
        path = os.path.join(args.out, "sky130_fd_sc_hd__%s.lib" % corner)
        with open(path, "w") as handle:
            handle.write(marked_liberty(texts[corner], cells[corner], banned))

    print("approved %d, removed %d, excluded from tools %d, kit cells %d"
          % (len(approved), len(removed), len(excluded), len(approved) + len(removed)))


if __name__ == "__main__":
    main()

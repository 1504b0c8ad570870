#!/usr/bin/env python3
"""Sum up a release comparison (scripts/handoff/compare_release.py) by group of port arcs.

Reads the report's list of moved arcs and prints, for each group and corner, the range of the
changes in ns (negative is earlier or smaller) and the number of moved arcs, as an RST table.
"""
import argparse
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(ss_100C_1v60|tt_025C_1v80|ff_n40C_1v95)\s+([-+][0-9.]+)")


def group(pin, kind):
    if kind.startswith(("max_clock_tree_path", "min_clock_tree_path")):
        return "``%s`` latency, %s" % (pin, kind[:3])
    base = re.sub(r"\[\d+\]$", "", pin)
    family = base
    if base.startswith(("rx_", "sb_", "apb_")) and base not in ("rx_ready", "sb_ready"):
        family = base.split("_")[0] + "_*"
    name = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold"}.get(kind)
    if name is None:
        sys.exit("unknown arc type %s at %s" % (kind, pin))
    return "``%s`` %s" % (family, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report of compare_release.py")
    arguments = parser.parse_args()
    changes = {}
    order = []
    listing = False
    with open(arguments.report) as handle:
        for line in handle:
            if line.startswith("ARCS MOVED"):
                listing = True
                continue
            if not listing or line.startswith("pin ") or not line.strip():
                continue
            if line.startswith("Changes are "):
                break
            match = ROW.match(line)
            if not match:
                sys.exit("unreadable line in %s: %s" % (arguments.report, line.rstrip()))
            pin, related, kind, corner, change = match.groups()
            key = group(pin, kind)
            if key not in changes:
                changes[key] = {corner: [] for corner in CORNERS}
                order.append(key)
            changes[key][corner].append(float(change))
    if not order:
        sys.exit("%s lists no moved arc" % arguments.report)
    width = max(len(key) for key in order) + 2
    rule = "=" * width + "  " + "  ".join(["=" * 26] * 3)
    print(rule)
    print("Arcs".ljust(width) + "  " + "  ".join(corner.ljust(26) for corner in CORNERS))
    print(rule)
    for key in order:
        cells = []
        for corner in CORNERS:
            values = changes[key][corner]
            if not values:
                cells.append("none moved".ljust(26))
            elif len(values) == 1:
                cells.append(("%+.3f ns" % values[0]).ljust(26))
            else:
                cells.append(("%+.3f to %+.3f ns (%d)" % (min(values), max(values), len(values))).ljust(26))
        print(key.ljust(width) + "  " + "  ".join(cells))
    print(rule)


if __name__ == "__main__":
    main()

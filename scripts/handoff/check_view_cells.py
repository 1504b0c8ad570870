#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cells"))
import check_cells

KIT_CELL = re.compile(r"\bsky130_\w+?_sc_\w+?__\w+")


# CELL NAMES BY VIEW
def mentioned(path):
    names = collections.Counter()
    with open(path, errors="replace") as handle:
        for line in handle:
            names.update(KIT_CELL.findall(line))
    return names


def spef_drivers(path):
    names = collections.Counter()
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*I "):
                match = re.search(r"\*D\s+(\S+)", line)
                if match:
                    names[match.group(1)] += 1
    return names


# A name seen only in the text (a comment, an attribute) is checked too, with no use counted.
def with_mentions(names, path):
    for name in mentioned(path):
        names.setdefault(name, 0)
    return names


def names_of(path):
    """Return the cell names that a view uses, and whether it must name some."""
    if path.endswith(".v"):
        return with_mentions(check_cells.verilog_masters(path), path), True
    if path.endswith(".gds"):
        return check_cells.gds_masters(path), True
    if path.endswith(".spef"):
        return with_mentions(spef_drivers(path), path), True
    if path.endswith((".lef", ".lib", ".sdc")):
        return mentioned(path), False
    sys.exit("%s: unknown view (Verilog, GDS, SPEF, LEF, Liberty or SDC)" % path)


def main():
    parser = argparse.ArgumentParser(description="Fail on any hand-off view that names a cell outside the approved list.")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--removed", default="build/cells/removed.txt")
    args = parser.parse_args()

    approved = {line.split()[0] for line in open(args.approved) if line.strip()}
    if len(approved) < 100:
        sys.exit("%s: only %d approved cells" % (args.approved, len(approved)))
    reasons = {}
    if os.path.exists(args.removed):
        for line in open(args.removed):
            if line.strip():
                name, _, reason = line.strip().partition(" ")
                reasons[name] = reason

    failed = False
    for path in args.views:
        if not os.path.exists(path):
            print("%s: missing" % path)
            failed = True
            continue
        names, must_name = names_of(path)
        kit = {name: count for name, count in names.items() if KIT_CELL.fullmatch(name)}
        bad = sorted(name for name in kit if name not in approved)
        print("%s: %d kit cell names, %d uses" % (path, len(kit), sum(kit.values())))
        for name in bad:
            print("  REMOVED %s (%d): %s" % (name, kit[name], reasons.get(name, "not in the approved list")))
        if must_name and not kit:
            print("  no kit cells found, so the view was not read")
            failed = True
        failed = failed or bool(bad)
    print("VIEW CELLS FAIL" if failed else "VIEW CELLS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

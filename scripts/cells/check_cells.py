#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import approved_cells

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam", "always", "initial", "logic", "specify", "endspecify"}


# MASTERS BY FORMAT
def verilog_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = set(re.findall(r"\bmodule\s+(\w+)", text))
    masters = collections.Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    for name in defined:
        masters.pop(name, None)
    return masters


def def_masters(path):
    masters = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(2)] += 1
    if not inside:
        sys.exit("%s: no COMPONENTS section" % path)
    return masters


def gds_masters(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    masters = collections.Counter()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            masters[layout.cell(instance.cell_index).name] += 1
    return masters


def masters_of(path):
    if path.endswith((".v", ".v.gz", ".sv")):
        return verilog_masters(path)
    if path.endswith(".def"):
        return def_masters(path)
    if path.endswith((".gds", ".gds2", ".gdsii")):
        return gds_masters(path)
    sys.exit("%s: unknown format (Verilog, DEF or GDS)" % path)


def main():
    parser = argparse.ArgumentParser(description="List the cell masters of netlists or layouts and fail on removed cells.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--kit", default=approved_cells.KIT)
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()
    approved, removed, _, _, _ = approved_cells.derive(args.kit)
    approved = set(approved)
    removed = dict(removed)

    failed = False
    for path in args.files:
        if not os.path.exists(path):
            print("%s: missing" % path)
            failed = True
            continue
        masters = masters_of(path)
        kit = {name: count for name, count in masters.items() if name.startswith(("sky130_fd_sc_hd__", "sky130_ef_sc_hd__"))}
        other = sorted(set(masters) - set(kit))
        bad = sorted(name for name in kit if name not in approved)
        print("%s: %d kit cell masters, %d instances, other masters: %s"
              % (path, len(kit), sum(kit.values()), " ".join(other) or "none"))
        if args.verbose:
            for name in sorted(kit):
                print("  %-44s %7d" % (name, kit[name]))
        for name in bad:
            print("  REMOVED %s (%d): %s" % (name, kit[name], removed.get(name, "not in the kit's LEF")))
        if not kit:
            print("  no kit cells found")
            failed = True
        failed = failed or bool(bad)
    print("CELLS FAIL" if failed else "CELLS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

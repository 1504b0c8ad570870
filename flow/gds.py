import os
import sys
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A")
refs = os.path.join(kit, "libs.ref")
macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
top_name = "hull_eq"

# READ THE DEF
# The LEF paths are absolute, so the GDS keeps its vias wherever the DEF lies. The kit's map puts
# pin shapes on the drawing datatype (20) as well as the pin datatype (16), with labels on 5.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sky130A.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(refs, name) for name in [
    "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    "sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef",
]] + [os.path.join(refs, "sky130_sram_macros", "lef", macro + ".lef") for macro in macros]
lefdef.produce_cell_outlines = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_path, options)

# REPLACE THE ABSTRACTS
# Every cell but the top and the generated vias is emptied and marked as a ghost, which the GDS
# reader fills. The two SRAMs share ten leaf cells, so a cell that is already there is not read
# again, or its shapes would be doubled.
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in [os.path.join(refs, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")] + \
        [os.path.join(refs, "sky130_sram_macros", "gds", macro + ".gds") for macro in macros]:
    layout.read(path, merge)

# Only the top's own tree is written, so cells of the kit that are not placed stay out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# CHECKS
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
for cell in result.top_cells():
    if cell.name != top_name:
        print("ERROR: stray top cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_path)
print("wrote %s with %d cells" % (gds_path, result.cells()))

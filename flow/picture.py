import os
import re
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
lef_files = [
    "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    "sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef",
    "sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    "sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

# CELL SIZES AND PLACEMENT
sizes = {}
for name in lef_files:
    text = open(os.path.join(kit, name)).read()
    for match in re.finditer(r"^MACRO\s+(\S+).*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

# After a functional ECO, the cells that are not in the start layout's list are drawn apart.
start_cells = None
if "start_cells_path" in globals():
    start_cells = set(open(start_cells_path).read().split())

# DRAW OUTLINES BY KIND
# Taps and fill are left out, so that the macros and the logic around them show. Each standard
# cell is drawn at least 3 um square to stay visible at this scale.
picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("hull_eq")
kinds = ["die", "macro", "logic", "flop", "buffer", "eco"]
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(pya.Box(*die))
smallest = int(3 * units)
eco_box = None
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.M):
    name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    width, height = (int(round(size * units)) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("sky130_sram"):
        kind = "macro"
    elif re.search(r"__(tap|fill|decap)", master):
        continue
    elif re.search(r"__s?e?df", master):
        kind = "flop"
    elif re.search(r"__(buf|clkbuf|clkinv)", master):
        kind = "buffer"
    else:
        kind = "logic"
    if start_cells is not None and kind != "macro" and name not in start_cells:
        kind = "eco"
    if kind != "macro":
        width = max(width, smallest)
        height = max(height, smallest)
    canvas.shapes(layers[kind]).insert(pya.Box(x, y, x + width, y + height))
    if kind == "eco":
        box = pya.Box(x, y, x + width, y + height)
        eco_box = box if eco_box is None else eco_box + box

# RENDER
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.add_missing_layers()
colours = {"die": 0x000000, "macro": 0x808080, "logic": 0x2060c0, "flop": 0xd04020, "buffer": 0x20a040,
           "eco": 0xe000e0}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = kinds[properties.source_layer - 1]
    properties.frame_color = colours[kind]
    properties.fill_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 500, 750)

# A second picture frames the ECO's cells with a margin of 100 um.
if eco_box is not None:
    margin = int(100 * units)
    frame = eco_box.enlarged(margin, margin)
    view.zoom_box(pya.DBox(frame.left * picture.dbu, frame.bottom * picture.dbu,
                           frame.right * picture.dbu, frame.top * picture.dbu))
    view.save_image(png_path.replace(".png", "_eco.png"), 750, 750)

import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: floorplan_picture.py DEF PNG")
def_path, out_path = sys.argv[1:3]

# READ THE DESIGN
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "asap7_tech_1x_201209.lef"] + \
    [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [platform + f"{shape}.lef" for shape in ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.instance_property_name = 1
config.pin_property_name = 1

# Warnings are turned off because the routing, which is not read, would
# give one for every layer and purpose.
options.warn_level = 0
design = db.Layout()
design.read(def_path, options)
top = design.top_cell()
die = top.dbbox()

# MACROS AND CELLS
units = {"window.sram_a.macro": "HEADER\nWINDOW A", "window.sram_b.macro": "HEADER\nWINDOW B",
         "action_table.bank0.memory": "ACTION BANK 0", "action_table.bank1.memory": "ACTION BANK 1"}
for level in range(8):
    units[f"tree[{level}].tree_level.lo.memory"] = "LO"
    units[f"tree[{level}].tree_level.hi.memory"] = "HI"

macros = {}
cells = []
for inst in top.each_inst():
    name = inst.property(1)
    if name in units:
        macros[name] = inst.dbbox()
    elif "_ASAP7_75t_" in inst.cell.name and not re.match(r"FILLER|DECAP|TAPCELL", inst.cell.name):
        cells.append(inst.dbbox())
missing = sorted(set(units) - set(macros))
if missing:
    sys.exit(f"floorplan_picture: macros missing from {def_path}: {' '.join(missing)}")
if any(box.empty() for box in cells + list(macros.values())):
    sys.exit(f"floorplan_picture: cells of {def_path} without a LEF view")

# Cell area is binned by the cell's centre, which is close enough for bins
# sixteen rows high.
step = 4.32
columns, rows = int(die.width() / step) + 1, int(die.height() / step) + 1
density = numpy.zeros((columns, rows))
for box in cells:
    density[int(box.center().x / step), int(box.center().y / step)] += box.area() / step ** 2

# PINS BY INTERFACE
# The label goes beside the largest group of the interface, at the given
# fraction of its span along the south edge.
interfaces = [("HEADER INGRESS", r"hdr_", "#1e8449", 0.5),
              ("RESULTS", r"res_", "#7d3c98", 0.5),
              ("CLOCKS, RESETS", r"(axi_)?clk$|rst_n$|axi_aresetn$", "#c0392b", 1.0),
              ("AXI4-LITE", r"s_axi_", "#1f5fbf", 0.5),
              ("SCAN", r"scan_|test_mode$", "#d35400", 0.0)]
pins = {label: [] for label, _, _, _ in interfaces}
for index in design.layer_indexes():
    if design.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            for label, pattern, _, _ in interfaces:
                if re.match(pattern, str(shape.property(1))):
                    pins[label].append(shape.dbbox())


def groups(boxes, gap=5.0):
    spans = []
    for box in sorted(boxes, key=lambda box: (box.left, box.bottom)):
        if spans and max(box.left - spans[-1][0].right, box.bottom - spans[-1][0].top) < gap:
            spans[-1] = (spans[-1][0] + box, spans[-1][1] + 1)
        else:
            spans.append((box, 1))
    return spans


# PICTURE LAYERS
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("floorplan")
styles = []


def layer(fill, frame=None, width=1):
    styles.append((fill, frame or fill, width))
    return picture.layer(len(styles), 0)


shades = [layer(colour) for colour in ("#ececec", "#d9d9d9", "#c2c2c2", "#a8a8a8", "#8c8c8c")]
macro_layer = layer("#dbe5f1", "#2c4a6e", 2)
plate_layer = layer("#ffffff")
outline_layer = layer(None, "#303030", 3)
pin_layers = {label: layer(colour) for label, _, colour, _ in interfaces}
text_layers = {colour: layer(colour) for colour in ["#202020"] + [colour for _, _, colour, _ in interfaces]}


def write(text, x, y, align=(0.5, 0.5), height=4.4, rotate=False, colour="#202020", plate=False):
    region = db.TextGenerator.default_generator().text(text, picture.dbu, height / 0.7, False, 0.05)
    box = region.bbox()
    region.move(-int(box.left + box.width() * align[0]), -int(box.bottom + box.height() * align[1]))
    if rotate:
        region.transform(db.Trans.R90)
    region.move(int(x / picture.dbu), int(y / picture.dbu))
    canvas.shapes(text_layers[colour]).insert(region)
    if plate:
        canvas.shapes(plate_layer).insert(region.bbox().enlarged(int(1.0 / picture.dbu)))


# DENSITY, DIE AND MACROS
for column in range(columns):
    for row in range(rows):
        if density[column, row] > 0.02:
            level = min(int(density[column, row] * len(shades)), len(shades) - 1)
            bin_box = db.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step)
            canvas.shapes(shades[level]).insert(bin_box & die)

canvas.shapes(outline_layer).insert(die)

for name, box in macros.items():
    canvas.shapes(macro_layer).insert(box)
    lines = units[name].split("\n")
    if name.startswith("action"):
        write(lines[0], box.center().x, box.center().y, height=3.5, rotate=True)
    else:
        for number, line in enumerate(lines):
            write(line, box.center().x, box.center().y + (len(lines) / 2 - number - 0.5) * 7.0)

for level in range(8):
    pair = macros[f"tree[{level}].tree_level.lo.memory"] + macros[f"tree[{level}].tree_level.hi.memory"]
    if pair.center().y < die.center().y:
        write(f"TREE LEVEL {level}", pair.center().x, pair.top + 2.0, align=(0.5, 0), plate=True)
    else:
        write(f"TREE LEVEL {level}", pair.center().x, pair.bottom - 2.0, align=(0.5, 1), plate=True)

# PIN SIDES
bar = 2.0
for label, _, colour, along in interfaces:
    spans = groups(pins[label])
    if not spans:
        sys.exit(f"floorplan_picture: no {label.lower()} pins in {def_path}")
    for span, _ in spans:
        if span.left <= die.left:
            canvas.shapes(pin_layers[label]).insert(db.DBox(die.left - bar, span.bottom, die.left, span.top))
        elif span.right >= die.right:
            canvas.shapes(pin_layers[label]).insert(db.DBox(die.right, span.bottom, die.right + bar, span.top))
        else:
            canvas.shapes(pin_layers[label]).insert(db.DBox(span.left - 0.3, die.bottom - bar, span.right + 0.3, die.bottom))

    span = max(spans, key=lambda group: group[1])[0]
    if span.left <= die.left:
        write(label, die.left - bar - 1.5, span.center().y, align=(0.5, 0), rotate=True, colour=colour)
    elif span.right >= die.right:
        write(label, die.right + bar + 1.5, span.center().y, align=(0.5, 1), rotate=True, colour=colour)
    else:
        write(label, span.left + span.width() * along, die.bottom - bar - 1.5, align=(along, 1), colour=colour)

# DENSITY KEY
key_x, key_y = die.right - 46.0, die.bottom - bar - 3.7
write("CELL DENSITY  0", key_x - 1.5, key_y, align=(1, 0.5))
for level, shade in enumerate(shades):
    canvas.shapes(shade).insert(db.DBox(key_x + 6.0 * level, key_y - 2.2, key_x + 6.0 * level + 5.0, key_y + 2.2))
write("100%", key_x + 31.0, key_y, align=(0, 0.5))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (fill, frame, width) in enumerate(styles, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int((fill or "#ffffff")[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# WINDOW
margin = 11.0
height = (die.width() + 2 * margin) * 0.52
view.zoom_box(db.DBox(die.left - margin, die.top + 3.0 - height, die.right + margin, die.top + 3.0))
view.save_image_with_options(out_path, 1000, 520, 3, 3, 0, db.DBox(), False)

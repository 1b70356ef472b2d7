import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("image")
parser.add_argument("--run", default="")
parser.add_argument("--height", type=int, default=900)
arguments = parser.parse_args()

cell_lefs = os.environ["CELL_LEFS"].split()
macro_lefs = os.environ["MACRO_LEFS"].split()
lefs = [os.environ["TECH_LEF"]] + cell_lefs + macro_lefs


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    return names


standard_cells = macro_names(cell_lefs)
srams = macro_names(macro_lefs)

# READ
# Signal routing is left out. The special routing keeps its net name as a property.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_via_geometry = False
config.produce_fills = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.produce_special_routing = True
config.special_routing_suffix = ".SPECIAL"
config.net_property_name = "NET"
config.instance_property_name = "NAME"

design = db.Layout()
design.read(arguments.definition, options)
top = design.top_cell()
dbu = design.dbu


def design_layer(name):
    for index in design.layer_indexes():
        if design.get_info(index).name == name:
            return index
    raise SystemExit(f"draw_layout: no layer {name} in {arguments.definition}")


die = db.Region(top.shapes(design_layer("OUTLINE"))).bbox()

# CELL DENSITY
# Share of each bin of eight rows (2.16 um square) that standard cells cover, counted from the die's corner.
# Fill, tap and decap cells are left out.
bin_size = round(2.16 / dbu)
columns = (die.width() + bin_size - 1) // bin_size
rows = (die.height() + bin_size - 1) // bin_size
covered = [[0] * columns for _ in range(rows)]
macros = []
cell_count = 0
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name in srams:
        macros.append((instance, box))
        continue
    if name not in standard_cells or name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    cell_count += 1
    box = box.moved(-die.left, -die.bottom)
    for row in range(box.bottom // bin_size, (box.top - 1) // bin_size + 1):
        height = min(box.top, (row + 1) * bin_size) - max(box.bottom, row * bin_size)
        for column in range(box.left // bin_size, (box.right - 1) // bin_size + 1):
            width = min(box.right, (column + 1) * bin_size) - max(box.left, column * bin_size)
            covered[row][column] += width * height

# PICTURE LAYOUT
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")


def picture_layer(name):
    return picture.layer(db.LayerInfo(name))


thresholds = [0.1, 0.3, 0.5, 0.7]
density_layers = [picture_layer(f"density_{index}") for index in range(len(thresholds))]
for row in range(rows):
    for column in range(columns):
        share = covered[row][column] / bin_size ** 2
        level = sum(share >= threshold for threshold in thresholds) - 1
        if level >= 0:
            canvas.shapes(density_layers[level]).insert(db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size).moved(die.left, die.bottom) & die)
for layer in density_layers:
    merged = db.Region(canvas.shapes(layer)).merged()
    canvas.shapes(layer).clear()
    canvas.shapes(layer).insert(merged)

macro_layer = picture_layer("macros")
label_layer = picture_layer("labels")
for instance, box in macros:
    canvas.shapes(macro_layer).insert(box)
    # u_bank_a2.u_macro is A2, u_pipeline.u_buffer_b0.u_macro is B0
    label = instance.property("NAME") or ""
    label = label.split(".")[-2].split("_")[-1].upper() if "." in label else ""
    canvas.shapes(label_layer).insert(db.Text(label, db.Trans(box.center())))

strap_layers = {}
for metal in ("M6", "M7"):
    for net in ("VDD", "VSS"):
        strap_layers[metal, net] = picture_layer(f"{metal}_{net}")
    for shape in top.shapes(design_layer(f"{metal}.SPECIAL")).each():
        net = shape.property("NET")
        if net not in ("VDD", "VSS"):
            continue
        # Each strap is drawn as its centre line, one pixel wide, so the cells below it stay visible.
        box = shape.bbox()
        if box.width() > box.height():
            line = [db.Point(box.left, box.center().y), db.Point(box.right, box.center().y)]
        else:
            line = [db.Point(box.center().x, box.bottom), db.Point(box.center().x, box.top)]
        canvas.shapes(strap_layers[metal, net]).insert(db.Path(line, 0))

die_layer = picture_layer("die")
canvas.shapes(die_layer).insert(db.Box(die))

# LEGEND
# Two lines below the die, the title above it
legend_layer = picture_layer("legend")
step = round(8 / dbu)
swatch = round(5 / dbu)
legend_top = die.bottom - step
strap_legend = die.left + die.width() * 40 // 100


def legend_text(text, x, y):
    label = db.Text(text, db.Trans(x, y))
    label.valign = db.VAlign.VAlignCenter
    canvas.shapes(legend_layer).insert(label)


y = legend_top - swatch // 2
canvas.shapes(macro_layer).insert(db.Box(die.left, y - swatch // 2, die.left + swatch, y + swatch // 2))
legend_text("SRAM macro", die.left + swatch + swatch // 2, y)
x = strap_legend
for net, text in (("VDD", "VDD"), ("VSS", "VSS straps, M6 and M7")):
    canvas.shapes(strap_layers["M6", net]).insert(db.Path([db.Point(x, y), db.Point(x + 2 * swatch, y)], 0))
    legend_text(text, x + 2 * swatch + swatch // 2, y)
    x += 7 * swatch
y -= step
for level, threshold in enumerate(thresholds):
    x = die.left + level * swatch
    canvas.shapes(density_layers[level]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
share = ", ".join(f"{round(100 * threshold)}" for threshold in thresholds)
legend_text(f"standard cells, over {share}% of area", die.left + len(thresholds) * swatch + swatch // 2, y)
run = f"run {arguments.run}, " if arguments.run else ""
legend_text(f"{top.name}, {run}final database, generated by draw_layout.py", die.left, die.top + step // 2)
legend_bottom = legend_top - step - swatch - swatch // 2

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0")
view.set_config("text-color", "#202020")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame=None, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).name}@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for level, colour in enumerate([0xdcefd6, 0xaad6a0, 0x70b865, 0x3d8a35]):
    show(density_layers[level], colour)
show(macro_layer, 0xf2d98c, 0x7a5c10, width=2)
show(strap_layers["M6", "VDD"], 0xd62728)
show(strap_layers["M7", "VDD"], 0xd62728)
show(strap_layers["M6", "VSS"], 0x1f4fbf)
show(strap_layers["M7", "VSS"], 0x1f4fbf)
show(die_layer, 0x000000, 0x202020, dither=1)
# A text's origin mark takes its layer's colour, so each text layer has the colour of what lies below it.
show(label_layer, 0xf2d98c)
show(legend_layer, 0xffffff)

frame = db.Box(die.left - round(3 / dbu), legend_bottom, die.right + round(3 / dbu), die.top + step)
view.zoom_box(db.DBox(frame) * dbu)
height = arguments.height
width = round(height * frame.width() / frame.height())
view.save_image(arguments.image, width, height)
print(f"draw_layout: {arguments.image}, {width} x {height} px, {len(macros)} macros, {cell_count} standard cells")

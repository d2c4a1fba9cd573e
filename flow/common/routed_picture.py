# Routed top picture

import argparse
import time

import klayout.db as db
import klayout.lay as lay

# kit's GDS layers: cell outline, die area, M4 to M7
BOUNDARY = (100, 0)
DIE_AREA = (235, 0)
SIGNAL_LAYERS = [(40, 0), (50, 0), (60, 0), (70, 0)]
FILLER_PREFIXES = ("FILLER", "TAPCELL", "DECAP")

# odb's orientations as KLayout's rotations and mirrors
ORIENTATIONS = {
    "R0": db.DTrans.R0, "R90": db.DTrans.R90, "R180": db.DTrans.R180, "R270": db.DTrans.R270,
    "MX": db.DTrans.M0, "MY": db.DTrans.M90, "MXR90": db.DTrans.M45, "MYR90": db.DTrans.M135,
}

# sizes in um
SIGNAL_WIDTH_LIMIT = 0.05
CELL_GAP = 0.4
TREE_WIDTH = 1.6
MARGIN = 2.0

# sizes in pixels
SPARE_MIN_SIZE = 5
LEGEND_TEXT = 13
LEGEND_GAP = 24

# fill, frame and frame width of each drawn layer, bottom first
BACKGROUND = "#0b0e13"
STYLES = {
    "partition": ("#131920", "#9aa5b1", 1),
    "routing": ("#2a3140", "#2a3140", 0),
    "logic": ("#3b4a5c", "#3b4a5c", 0),
    "sram": ("#2f7fc1", "#7fc4ff", 1),
    "die": (None, "#9aa5b1", 1),
    "tree": ("#ffc21a", "#ffc21a", 0),
    "pin": ("#ffc21a", "#ffc21a", 0),
    "buffer": ("#ffffff", "#ffffff", 0),
    "spare": ("#ff3ea5", "#ff3ea5", 0),
    "legend": ("#c8d0d9", "#c8d0d9", 0),
}
LEGEND = [
    ("sram", "SRAM"),
    ("logic", "logic cells"),
    ("tree", "H-tree"),
    ("buffer", "clock buffers"),
    ("spare", f"spare cell islands (drawn at least {SPARE_MIN_SIZE} px)"),
]

started = time.time()
parser = argparse.ArgumentParser()
parser.add_argument("--top-gds", required=True)
parser.add_argument("--partition-gds", required=True)
parser.add_argument("--shapes", required=True,
                    help="clock tree, macro sizes and spare-cell islands from routed_picture.tcl")
parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
parser.add_argument("image")
args = parser.parse_args()

# read the clock tree, the partition and the macro sizes
macros = {}
tree = {"tree": [], "pin": [], "buffer": []}
islands = {"top": [], "partition": []}
instances = []
with open(args.shapes) as shapes:
    for line in shapes:
        kind, name, *values = line.split()
        if kind in ("macro", "partition"):
            macros[name] = db.DBox(0, 0, float(values[0]), float(values[1]))
        if kind == "partition":
            partition = name
        elif kind == "wire":
            tree["tree"].append(db.DBox(*map(float, values[1:])))
        elif kind == "pin":
            tree["pin"].append(db.DBox(*map(float, values)))
        elif kind == "cell":
            tree["buffer"].append(db.DBox(*map(float, values)))
        elif kind == "spare":
            islands[name].append(db.DBox(*map(float, values[1:])))
        elif kind == "instance":
            instances.append((name, values[0], db.DBox(*map(float, values[1:]))))
print(f"picture: clock tree of {len(tree['tree'])} wires, {len(tree['buffer'])} buffers and {len(tree['pin'])} pins")

# place the partition's spare-cell islands in each of its instances, as the top's DEF places the partition
if not islands["partition"]:
    raise SystemExit(f"picture: no spare-cell islands of {partition} in {args.shapes}")
spares = list(islands["top"])
for name, orientation, placed in instances:
    if orientation not in ORIENTATIONS:
        raise SystemExit(f"picture: {name} has orientation {orientation}, which is not drawn")
    turned = ORIENTATIONS[orientation]
    move = db.DTrans(placed.p1 - (turned * macros[partition]).p1) * turned
    if (move * macros[partition]).p2.distance(placed.p2) > 1e-3:
        raise SystemExit(f"picture: {name} at {placed} does not match {partition} placed {orientation}")
    spares += [move * box for box in islands["partition"]]
print(f"picture: {len(islands['top'])} spare-cell islands in the top, {len(islands['partition'])} in {partition} "
      f"and its {len(instances)} instances")

# read the top, and the partition's own GDS only where the top's has none of its layout
layout = db.Layout()
layout.read(args.top_gds)
top = layout.top_cell()
partition_cell = layout.cell(partition)
if partition_cell.child_cells() == 0:
    partition_cell.ghost_cell = True
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(args.partition_gds, options)
    print(f"picture: {partition} read from {args.partition_gds}")
print(f"picture: {top.name} read, {partition} holds {partition_cell.child_cells()} cells, "
      f"{time.time() - started:.1f} s")

# mark the logic cells by their outlines and the macros by boxes, once per cell
# Every mark is found before the first is added, because each addition makes the next query update the whole layout.
boundary = layout.find_layer(*BOUNDARY)
found = []
for cell in layout.each_cell():
    if cell.name in macros:
        found.append((cell, "partition" if cell.name == partition else "sram", macros[cell.name]))
    elif cell.child_cells() == 0 and not cell.shapes(boundary).is_empty() and not cell.name.startswith(FILLER_PREFIXES):
        found.append((cell, "logic", cell.dbbox_per_layer(boundary)))
marks = {name: layout.layer() for name in ("partition", "sram", "logic")}
for cell, kind, box in found:
    cell.shapes(marks[kind]).insert(box)

# flatten the marks into a layout of the picture's own
# Gaps narrower than a pixel between logic cells are closed, which keeps the cell areas from turning into noise.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(STYLES)}
for name, mark in marks.items():
    region = db.Region(top.begin_shapes_rec(mark))
    if name == "logic":
        gap = round(CELL_GAP / 2 / layout.dbu)
        region = region.sized(gap).sized(-gap)
    canvas.shapes(layers[name]).insert(region)

# keep the top's signal wires above the cells, and leave the supply straps out by their width
# M2 and M3 stay out, because their supply rails and stubs are as narrow as signal wires.
for layer in SIGNAL_LAYERS:
    wires = db.Region(top.shapes(layout.find_layer(*layer)))
    wires.merged_semantics = False
    canvas.shapes(layers["routing"]).insert(wires.with_bbox_min(0, round(SIGNAL_WIDTH_LIMIT / layout.dbu), False))
die = top.dbbox_per_layer(layout.find_layer(*DIE_AREA))
canvas.shapes(layers["die"]).insert(die)
pixel = (die.width() + 2 * MARGIN) / args.width

# draw the clock tree wider than it is, so that it shows at this scale
for name, boxes in tree.items():
    grow = TREE_WIDTH / 2 if name == "tree" else TREE_WIDTH
    for box in boxes:
        canvas.shapes(layers[name]).insert(box.enlarged(grow, grow))

# draw every spare-cell island as a filled box of at least SPARE_MIN_SIZE pixels each way
# An island is two rows by 2.7 um, under two pixels tall at this scale.
least = SPARE_MIN_SIZE * pixel
for box in spares:
    canvas.shapes(layers["spare"]).insert(box.enlarged(max(least - box.width(), 0) / 2,
                                                       max(least - box.height(), 0) / 2))

# write the legend below the die
font = db.TextGenerator.default_generator()
size = LEGEND_TEXT * pixel
x = die.left
y = die.bottom - MARGIN - 2 * size
for name, label in LEGEND:
    canvas.shapes(layers[name]).insert(db.DBox(x, y, x + size, y + size))
    words = font.text(label, picture.dbu, size / font.dheight()).moved(round((x + 1.5 * size) / picture.dbu),
                                                                        round(y / picture.dbu))
    canvas.shapes(layers["legend"]).insert(words)
    x = words.bbox().right * picture.dbu + LEGEND_GAP * pixel
print(f"picture: shapes ready, {time.time() - started:.1f} s")

# set up the view
view = lay.LayoutView()
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, (fill, frame, width)) in enumerate(STYLES.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = int((fill or BACKGROUND)[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)

# write the picture
target = die.enlarged(MARGIN, MARGIN) + db.DBox(die.left, y - size, die.right, y)
height = round(args.width * target.height() / target.width())
view.save_image_with_options(args.image, args.width, height, 0, 2, 0, target, False)
print(f"picture: {args.image}, {args.width} x {height} px, {time.time() - started:.1f} s")

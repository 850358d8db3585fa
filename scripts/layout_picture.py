import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py TOP_DEF SLICE_DEF PNG LEF...
top_def = sys.argv[1]
slice_def = sys.argv[2]
png_path = sys.argv[3]
lef_paths = sys.argv[4:]

trunk_patterns = ("clock_trunk_*", "clock_tap_*", "clock_root", "clock_pad_*")
physical_prefixes = ("TAPCELL_", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_def(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [os.path.abspath(lef) for lef in lef_paths]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.instance_property_name = "instance"
    config.net_property_name = "net"
    layout = db.Layout()
    layout.read(path, options)
    return layout


def outline_layer(layout):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            return index
    fail("no OUTLINE layer")


# placed cells of a DEF, standard cells apart from macros
def placed(layout):
    outline = outline_layer(layout)
    cells = db.Region()
    macros = []
    for instance in layout.top_cell().each_inst():
        name = instance.property("instance")
        if name is None:
            continue
        master = instance.cell
        box = master.bbox_per_layer(outline).transformed(instance.trans)
        if "_ASAP7_75t_" not in master.name:
            macros.append((name, master.name, instance.trans, box))
        elif not master.name.startswith(physical_prefixes):
            cells.insert(box)
    return cells.merged(), macros


# nets with a pin on a trunk instance, read from the DEF's connection lists
def trunk_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    nets = set()
    for statement in text[start:end].split(";")[1:]:
        head = statement.split(" + ", 1)[0]
        match = re.match(r"\s*-\s+(\S+)", head)
        if not match:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for instance, pin in pins:
            instance = re.sub(r"\\(.)", r"\1", instance)
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in trunk_patterns):
                nets.add(re.sub(r"\\(.)", r"\1", match.group(1)))
    return nets


picture = db.Layout()
die_layer = picture.layer(1, 0)
slice_layer = picture.layer(2, 0)
slice_cell_layer = picture.layer(3, 0)
sram_layer = picture.layer(4, 0)
spine_cell_layer = picture.layer(5, 0)
clock_layer = picture.layer(6, 0)

# slice
slice_layout = read_def(slice_def)
picture.dbu = slice_layout.dbu
slice_top = slice_layout.top_cell()
slice_die = slice_top.bbox_per_layer(outline_layer(slice_layout))
slice_cells, srams = placed(slice_layout)
if not srams:
    fail(f"no SRAM placed in {slice_def}")
slice_picture = picture.create_cell(slice_top.name)
slice_picture.shapes(slice_layer).insert(slice_die)
slice_picture.shapes(slice_cell_layer).insert(slice_cells)
for name, master, trans, box in srams:
    slice_picture.shapes(sram_layer).insert(box)

# top
top_layout = read_def(top_def)
if abs(top_layout.dbu - picture.dbu) > 1e-12:
    fail("the two DEFs differ in database units")
top = top_layout.top_cell()
die = top.bbox_per_layer(outline_layer(top_layout))
spine_cells, blocks = placed(top_layout)
top_picture = picture.create_cell(top.name)
top_picture.shapes(die_layer).insert(die)
top_picture.shapes(spine_cell_layer).insert(spine_cells)
for name, master, trans, box in blocks:
    if master != slice_top.name:
        fail(f"{name} is a {master}, and only {slice_top.name} has a DEF here")
    if box != slice_die.transformed(trans):
        fail(f"{name}: the abstract's outline {box} differs from the DEF's die area")
    top_picture.insert(db.CellInstArray(slice_picture.cell_index(), trans))
if not blocks:
    fail(f"no {slice_top.name} placed in {top_def}")

# clock trunk
nets = trunk_nets(top_def)
wires = db.Region()
for index in top_layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.property("net") in nets and not shape.is_text():
            wires.insert(shape.polygon)
if wires.is_empty():
    fail("the trunk nets have no wires")

# widen the trunk wires and buffers to about three pixels, so they still show at README size
markers = db.Region()
found = set()
for instance in top.each_inst():
    name = instance.property("instance")
    for pattern in trunk_patterns:
        if name is not None and fnmatch.fnmatchcase(name, pattern):
            markers.insert(instance.bbox().enlarged(1500))
            found.add(pattern)
missing = [pattern for pattern in trunk_patterns if pattern not in found]
if missing:
    fail(f"no instance matches {' '.join(missing)}")
top_picture.shapes(clock_layer).insert((wires.sized(600) + markers).merged())

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
styles = (
    (die_layer, 0xf4f4f4, 0x808080),
    (slice_layer, 0xe6ebf2, 0x8a9ab0),
    (slice_cell_layer, 0x7b98c2, 0x7b98c2),
    (sram_layer, 0xe8a33c, 0x9c6200),
    (spine_cell_layer, 0x3f9b63, 0x3f9b63),
    (clock_layer, 0xd42a2a, 0xd42a2a),
)
for layer, fill, frame in styles:
    node = lay.LayerPropertiesNode()
    info = picture.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = die.to_dtype(picture.dbu).enlarged(die.width() * picture.dbu * 0.01)
view.save_image_with_options(png_path, 560, 800, 0, 2, 0, target, False)

"""Draws a placed or routed block from its DEF into a small palette PNG."""
import argparse
import struct
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--marks", required=True,
                    help="lines of 'block MASTER', 'physical MASTER', 'clock NET', 'tree NET' or 'tree_cell INST'")
parser.add_argument("--view", choices=["layout", "tree"], default="layout")
parser.add_argument("--size", type=int, default=1100, help="long side in pixels")
parser.add_argument("--title", nargs="*", default=[], help="lines above the legend")
args = parser.parse_args()

marks = {"block": set(), "physical": set(), "clock": set(), "tree": set(), "tree_cell": set()}
with open(args.marks) as file:
    for line in file:
        if line.strip():
            kind, name = line.split()
            marks[kind].add(name.replace("\\", ""))
if args.view == "tree" and not (marks["tree"] and marks["tree_cell"]):
    raise SystemExit("image.py: a tree picture needs tree nets and cells in the marks file")

# DEF with every kind of shape on a datatype of its own
NET, INSTANCE = 1, 2
config = db.LEFDEFReaderConfiguration()
config.lef_files = args.lef
config.macro_resolution_mode = 1
config.dbu = 0.001
config.create_other_layers = True
config.produce_labels = False
config.produce_lef_labels = False
config.routing_datatype = 0
config.special_routing_datatype = 1
config.pins_datatype = 2
config.lef_pins_datatype = 2
config.obstructions_datatype = 3
config.via_geometry_datatype = 5
config.special_routing_suffix = ".POWER"
config.pins_suffix = ".PIN"
config.lef_pins_suffix = ".PIN"
config.obstructions_suffix = ".OBS"
config.via_geometry_suffix = ".VIA"
config.net_property_name = NET
config.instance_property_name = INSTANCE
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
outline = names["OUTLINE"]
die = top.bbox(outline)


def metal(name):
    return int(name[1:]) if name[:1] == "M" and name[1:].isdigit() else 0


routing = {name: index for name, index in names.items() if metal(name)}
power = {name[:-6]: index for name, index in names.items() if name.endswith(".POWER") and metal(name[:-6])}

# Cell outlines, standard cells apart from macros, fill and taps left out
cells = layout.layer(db.LayerInfo("CELLS"))
macros = layout.layer(db.LayerInfo("MACROS"))
tree_cells = layout.layer(db.LayerInfo("TREE_CELLS"))
# Tree cells are drawn at least 2 um square, to be seen in a picture of the top
half_marker = 1000
found_cells = set()
for instance in top.each_inst():
    name = instance.property(INSTANCE)
    if name is None:
        continue
    name = str(name).replace("\\", "")
    master = instance.cell.name.split("$")[0]
    box = instance.bbox(outline)
    if master in marks["block"]:
        top.shapes(macros).insert(box)
    elif master not in marks["physical"]:
        top.shapes(cells).insert(box)
    if args.view == "tree" and name in marks["tree_cell"]:
        grow_x = max(0, half_marker - box.width() // 2)
        grow_y = max(0, half_marker - box.height() // 2)
        top.shapes(tree_cells).insert(box.enlarged(grow_x, grow_y))
        found_cells.add(name)

# Clock and tree wires to layers of their own
clock = layout.layer(db.LayerInfo("CLOCK"))
tree = layout.layer(db.LayerInfo("TREE"))
found_nets = set()
for index in routing.values():
    shapes = top.shapes(index)
    moved = []
    for shape in shapes.each():
        net = shape.property(NET)
        if net is None:
            continue
        net = str(net).replace("\\", "")
        if args.view == "tree" and net in marks["tree"]:
            top.shapes(tree).insert(shape)
            found_nets.add(net)
        elif net in marks["clock"]:
            top.shapes(clock).insert(shape)
        else:
            continue
        moved.append(shape)
    for shape in moved:
        shapes.erase(shape)
if args.view == "tree":
    missing = sorted(marks["tree"] - found_nets) + sorted(marks["tree_cell"] - found_cells)
    if missing:
        raise SystemExit(f"image.py: no shapes for {len(missing)} tree objects, first {missing[:5]}")

# Styles, bottom to top as KLayout draws them
background = 0x0c0e14
signal_colours = {1: 0x6c6c6c, 2: 0xe8503a, 3: 0x45c44a, 4: 0x3d8bff, 5: 0xf0c020, 6: 0xd050e0, 7: 0x30d0d0,
                  8: 0xff8c30, 9: 0xb0e040}


def dim(colour, share):
    if args.view != "tree":
        return colour
    mixed = [int(((colour >> shift) & 255) * share + ((background >> shift) & 255) * (1 - share)) for shift in (16, 8, 0)]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


styles = []
styles.append(("Macros", macros, dim(0x2c3e66, 0.6), dim(0xa8c0f0, 0.5), 1, 0))
styles.append(("Standard cells", cells, dim(0x7d6138, 0.5), dim(0x7d6138, 0.5), 0, 0))
power_layers = sorted((name for name in power if metal(name) >= 5 and not top.shapes(power[name]).is_empty()), key=metal)
power_label = f"Power straps {power_layers[0]}" if len(power_layers) == 1 else \
    f"Power straps {power_layers[0]} to {power_layers[-1]}" if power_layers else None
for name in power_layers:
    styles.append((power_label if name == power_layers[-1] else None, power[name],
                   dim(0x34384a, 0.7), dim(0x34384a, 0.7), 0, 0))
for name in sorted((name for name in routing if metal(name) >= 2), key=metal):
    if top.shapes(routing[name]).is_empty():
        continue
    colour = dim(signal_colours[metal(name)], 0.3)
    styles.append((name, routing[name], colour, colour, 0, 0))
styles.append((None, macros, dim(0xa8c0f0, 0.5), dim(0xa8c0f0, 0.5), 2, 1))
if args.view == "layout":
    styles.append(("Clock nets", clock, 0xffffff, 0xffffff, 1, 0))
else:
    styles.append(("Other clock nets", clock, dim(0xffffff, 0.45), dim(0xffffff, 0.45), 1, 0))
    styles.append(("H-tree wires", tree, 0xff3030, 0xff3030, 3, 0))
    styles.append(("H-tree buffers and gates", tree_cells, 0xffe000, 0xffe000, 2, 0))

# Legend beside the die, in pixels of the picture
styles = [style for style in styles if not top.shapes(style[1]).is_empty()]
entries = [style for style in styles if style[0]]
legend_pixels = 60 + 7 * max(len(line) for line in args.title + [style[0] for style in entries])
pixel = max(die.width() / (args.size - legend_pixels), die.height() / (args.size - 16))
row = int(24 * pixel)
legend_width = int(legend_pixels * pixel)
x = die.right + int(20 * pixel)
y = die.top - row // 2

# KLayout marks a text's origin with a dot, so the origin goes one space to the left under a
# patch of background
legend = layout.layer(db.LayerInfo("LEGEND"))
mask = layout.layer(db.LayerInfo("LEGEND.MASK"))


def label(text, x, y):
    origin = x - int(7 * pixel)
    shape = db.Text(" " + text, db.Trans(origin, y))
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(legend).insert(shape)
    top.shapes(mask).insert(db.Box(origin, y, origin, y).enlarged(int(2 * pixel), int(2 * pixel)))


for line in args.title:
    label(line, x, y)
    y -= row
y -= row // 2
legend_styles = []
for text, index, fill, frame, width, pattern in entries:
    swatch = layout.layer(db.LayerInfo(f"LEGEND.{len(legend_styles)}"))
    top.shapes(swatch).insert(db.Box(x, y - int(6 * pixel), x + int(18 * pixel), y + int(6 * pixel)))
    label(text, x + int(30 * pixel), y)
    legend_styles.append((None, swatch, fill, frame, 1, pattern))
    y -= row
styles += legend_styles
styles.append((None, legend, 0xd0d0d0, 0xd0d0d0, 1, 0))
styles.append((None, mask, background, background, 1, 0))

view = lay.LayoutView()
view.set_config("background-color", f"#{background:06x}")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(12 * pixel / 1000.0))
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.show_layout(layout, False)
view.clear_layers()
for _, index, fill, frame, width, pattern in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Rendered without oversampling so that only a few colours come out
box = die.dup()
box.right = die.right + legend_width
box = box.enlarged(int(8 * pixel), int(8 * pixel))
scale = args.size / max(box.width(), box.height())
width = round(box.width() * scale)
height = round(box.height() * scale)
image = view.get_pixels_with_options(width, height, 1, 1, 0, box.to_dtype(layout.dbu))
raw = image.to_bytes()
pixels = np.frombuffer(raw, dtype="<u4", offset=8).reshape(height, width) & 0xffffff

# Palette: the most common 256 colours, the rest to the nearest of them


def rgb(values):
    return np.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=1).astype(np.int32)


colours, inverse, counts = np.unique(pixels, return_inverse=True, return_counts=True)
order = np.argsort(-counts)
kept = colours[order[:256]]
lookup = np.empty(len(colours), dtype=np.uint8)
lookup[order[:256]] = np.arange(len(kept))
if len(colours) > 256:
    rest = order[256:]
    distance = ((rgb(colours[rest])[:, None, :] - rgb(kept)[None, :, :]) ** 2).sum(axis=2)
    lookup[rest] = distance.argmin(axis=1)
indices = lookup[inverse.reshape(height, width)]


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


palette = b"".join(struct.pack("BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in kept.tolist())
rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices]).tobytes()
with open(args.png_file, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    file.write(chunk(b"PLTE", palette))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
print(f"{args.png_file}: {width} x {height} px, {len(colours)} colours, "
      f"{len(found_nets)} tree nets and {len(found_cells)} tree cells found")

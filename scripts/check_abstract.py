#!/usr/bin/env python3
"""A block's LEF abstract against its GDS: pins by name, layer and shape, and routing metal covered by OBS or pins."""

import argparse
import os
import re
import sys

import klayout.db as db


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield word


def skip_statement(stream):
    for word in stream:
        if word == ";":
            return
    raise LefError("file ends inside a statement")


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError("file ends inside a statement")


# Geometry of a PORT or OBS block, as {layer: [(RECT or POLYGON, points in microns)]}
def read_geometry(stream, owner):
    shapes = {}
    layer = None
    for word in stream:
        if word == "END":
            return shapes
        if word == "LAYER":
            words = statement(stream)
            layer = words[0]
            shapes.setdefault(layer, [])
        elif word in ("RECT", "POLYGON"):
            words = statement(stream)
            if words and words[0] == "MASK":
                words = words[2:]
            if layer is None:
                raise LefError(f"{owner}: {word} before any LAYER")
            values = [float(value) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    raise LefError(f"{owner}: RECT with {len(values)} numbers")
                x0, y0, x1, y1 = values
                points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shapes[layer].append((word, points))
        elif word in ("VIA", "ITERATE"):
            raise LefError(f"{owner}: {word} geometry is not read by this check")
        else:
            skip_statement(stream)
    raise LefError(f"{owner}: file ends inside a block")


def read_lef(path):
    stream = tokens(path)
    lef = {"units": None, "macro": None, "size": None, "origin": (0.0, 0.0), "foreign": (0.0, 0.0),
           "pins": {}, "obs": {}}
    for word in stream:
        if word == "UNITS":
            for inner in stream:
                if inner == "END":
                    next(stream)
                    break
                words = [inner] + statement(stream)
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = int(float(words[2]))
        elif word == "MACRO":
            if lef["macro"] is not None:
                raise LefError("more than one MACRO")
            lef["macro"] = next(stream)
            read_macro(stream, lef)
        elif word == "END":
            next(stream, None)
        elif word in ("PROPERTYDEFINITIONS", "SITE", "VIA", "LAYER", "NONDEFAULTRULE", "SPACING"):
            skip_block(stream, word if word in ("PROPERTYDEFINITIONS", "SPACING") else next(stream))
        else:
            skip_statement(stream)
    if lef["macro"] is None:
        raise LefError("no MACRO")
    if lef["size"] is None:
        raise LefError("no SIZE")
    return lef


def read_macro(stream, lef):
    name = lef["macro"]
    for word in stream:
        if word == "END":
            closing = next(stream)
            if closing != name:
                raise LefError(f"MACRO {name} closed by END {closing}")
            return
        if word == "SIZE":
            words = statement(stream)
            lef["size"] = (float(words[0]), float(words[2]))
        elif word == "ORIGIN":
            words = statement(stream)
            lef["origin"] = (float(words[0]), float(words[1]))
        elif word == "FOREIGN":
            words = statement(stream)
            if len(words) >= 3:
                lef["foreign"] = (float(words[1]), float(words[2]))
        elif word == "PIN":
            read_pin(stream, lef, next(stream))
        elif word == "OBS":
            for layer, shapes in read_geometry(stream, f"{name} OBS").items():
                lef["obs"].setdefault(layer, []).extend(shapes)
        else:
            skip_statement(stream)
    raise LefError(f"MACRO {name} is not closed")


def read_pin(stream, lef, pin):
    shapes = lef["pins"].setdefault(pin, {})
    for word in stream:
        if word == "END":
            closing = next(stream)
            if closing != pin:
                raise LefError(f"PIN {pin} closed by END {closing}")
            return
        if word == "PORT":
            for layer, found in read_geometry(stream, f"PIN {pin}").items():
                shapes.setdefault(layer, []).extend(found)
        else:
            skip_statement(stream)
    raise LefError(f"PIN {pin} is not closed")


def routing_layers(path):
    layers = []
    stream = tokens(path)
    for word in stream:
        if word == "PROPERTYDEFINITIONS":
            skip_block(stream, word)
        elif word == "LAYER":
            name = next(stream)
            previous = None
            for inner in stream:
                if previous == "END" and inner == name:
                    break
                if inner == "TYPE" and previous in (None, ";"):
                    if statement(stream) == ["ROUTING"] and name not in layers:
                        layers.append(name)
                    inner = ";"
                previous = inner
        elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "UNITS", "SPACING"):
            skip_block(stream, word if word in ("UNITS", "SPACING") else next(stream))
        elif word == "END":
            next(stream, None)
        else:
            skip_statement(stream)
    return layers


def skip_block(stream, name):
    previous = None
    for word in stream:
        if previous == "END" and word == name:
            return
        previous = word
    raise LefError(f"block {name} is not closed")


# LEF/DEF layer map of a KLayout technology file, {name: (layer, datatype)}
def layer_map(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not section:
        raise LefError(f"{path} has no LEF/DEF layer map")
    found = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", section.group(1)):
        found[name] = (int(layer), int(datatype))
    if not found:
        raise LefError(f"{path}: empty LEF/DEF layer map")
    return found


def to_polygon(shape, dbu, offset):
    kind, points = shape
    scaled = []
    for x, y in points:
        value_x = (x - offset[0]) / dbu
        value_y = (y - offset[1]) / dbu
        if abs(value_x - round(value_x)) > 1e-6 or abs(value_y - round(value_y)) > 1e-6:
            raise LefError(f"point ({x}, {y}) is off the GDS grid of {dbu} um")
        scaled.append(db.Point(round(value_x), round(value_y)))
    if kind == "RECT":
        return db.Polygon(db.Box(scaled[0], scaled[1]))
    return db.Polygon(scaled)


def shape_key(polygon):
    return polygon.bbox().to_s() if polygon.is_box() else polygon.to_s()


def um(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="KLayout technology file whose LEF/DEF layer map wrote the GDS")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--show", type=int, default=10, help="problems listed per kind")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (LefError, OSError, RuntimeError, ValueError, StopIteration) as error:
        print(f"abstract: FAIL, the check could not run: {error}")
        return 2
    name = os.path.basename(args.lef)
    if failures:
        print(f"abstract {name}: FAIL, " + "; ".join(failures))
        return 1
    print(f"abstract {name}: PASS")
    return 0


def check(args):
    lef = read_lef(args.lef)
    layers = layer_map(args.map)
    routing = routing_layers(args.tech_lef)
    if not routing:
        raise LefError(f"{args.tech_lef} has no routing layer")
    if lef["origin"] != (0.0, 0.0):
        raise LefError(f"ORIGIN {lef['origin']} is not read by this check")

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    cell = layout.cell(lef["macro"])
    if cell is None:
        raise LefError(f"{args.gds} has no cell {lef['macro']}")
    offset = lef["foreign"]
    print(f"LEF {args.lef}: macro {lef['macro']}, {len(lef['pins'])} pins, OBS on {', '.join(lef['obs']) or 'no layer'}")
    print(f"GDS {args.gds}: cell {cell.name}, database unit {dbu} um")

    def index(name):
        if name not in layers:
            return None
        number, datatype = layers[name]
        return layout.layer(number, datatype)

    failures = []

    # Outline
    width, height = lef["size"]
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    die_layer = index("DIEAREA")
    die = db.Region(cell.shapes(die_layer)) if die_layer is not None else db.Region()
    gds_outline = die.bbox() if not die.is_empty() else cell.bbox()
    source = "DIEAREA shape" if not die.is_empty() else "cell extent"
    if gds_outline != outline:
        failures.append(f"SIZE {width} BY {height} but the GDS {source} is {um(gds_outline, dbu)}")
    print(f"outline: LEF {um(outline, dbu)}, GDS {source} {um(gds_outline, dbu)}")

    # Pins: each LEF shape equals a pin shape of the cell itself on the same layer, is named there by a
    # label inside it or by the shape's net property. The GDS writer puts a pin's own metal on the pin
    # purpose alone, so a pin that no drawn wire meets is only noted: it is an unconnected port.
    gds_pins = {}
    for layer in {layer for shapes in lef["pins"].values() for layer in shapes} | set(routing):
        pin_layer = index(f"{layer}.PIN")
        if pin_layer is None:
            continue
        entries = []
        for shape in cell.shapes(pin_layer).each():
            if shape.is_text():
                continue
            polygon = shape.polygon
            entries.append({"key": shape_key(polygon), "box": polygon.bbox(), "net": shape.property(1),
                            "matched": False})
        labels = []
        for kind in (".LABEL", ".PIN"):
            label_layer = index(layer + kind)
            if label_layer is None:
                continue
            for shape in cell.shapes(label_layer).each():
                if shape.is_text():
                    labels.append((shape.text.string, db.Point(shape.text.x, shape.text.y)))
        gds_pins[layer] = (entries, labels)

    checked = 0
    pin_problems = []
    unwired = []
    for pin, shapes in sorted(lef["pins"].items()):
        if not shapes:
            pin_problems.append(f"{pin} has no shape")
        for layer, found in shapes.items():
            if layer not in gds_pins:
                pin_problems.append(f"{pin} is on {layer}, which has no pin layer in the map")
                continue
            entries, labels = gds_pins[layer]
            drawn_layer = index(layer)
            for shape in found:
                checked += 1
                polygon = to_polygon(shape, dbu, offset)
                box = polygon.bbox()
                matches = [entry for entry in entries if entry["key"] == shape_key(polygon)]
                if not matches:
                    named = [entry["box"] for entry in entries if entry["net"] == pin]
                    hint = f", the GDS has {pin} at {um(named[0], dbu)}" if named else ""
                    pin_problems.append(f"{pin} {layer} {um(box, dbu)}: no GDS pin shape there{hint}")
                    continue
                inside = {text for text, point in labels if box.contains(point)}
                for entry in matches:
                    entry["matched"] = True
                nets = {entry["net"] for entry in matches if entry["net"] is not None}
                if inside and pin not in inside:
                    pin_problems.append(f"{pin} {layer} {um(box, dbu)}: the GDS label there says {', '.join(sorted(inside))}")
                elif not inside and pin not in nets:
                    said = f"its net property says {', '.join(sorted(map(str, nets)))}" if nets else "no label or net property names it"
                    pin_problems.append(f"{pin} {layer} {um(box, dbu)}: {said}")
                drawn = db.Region()
                if drawn_layer is not None:
                    drawn = db.Region(cell.begin_shapes_rec_touching(drawn_layer, box))
                if (db.Region(polygon) & drawn).is_empty():
                    unwired.append(pin)

    for layer, (entries, _) in sorted(gds_pins.items()):
        for entry in entries:
            if not entry["matched"]:
                pin_problems.append(f"GDS pin shape {entry['net'] or '(unnamed)'} {layer} {um(entry['box'], dbu)} is not in the LEF")

    print(f"pins: {checked} LEF shapes of {len(lef['pins'])} pins, {len(pin_problems)} problems")
    if unwired:
        print(f"note: no drawn metal meets the pin shape of {', '.join(sorted(set(unwired)))} (an unread or undriven port)")
    for problem in pin_problems[:args.show]:
        print(f"  {problem}")
    if len(pin_problems) > args.show:
        print(f"  ... {len(pin_problems) - args.show} more")
    if pin_problems:
        failures.append(f"{len(pin_problems)} pin mismatches, first: {pin_problems[0]}")

    # Obstructions: every routing-layer shape in the GDS, at any depth, lies inside the outline and under
    # an OBS or a pin of its layer
    outline_region = db.Region(outline)
    for layer in routing:
        drawn_layer = index(layer)
        if drawn_layer is None:
            print(f"{layer}: no GDS layer in the map, so no shape can be on it")
            continue
        metal = db.Region(cell.begin_shapes_rec(drawn_layer))
        pin_layer = index(f"{layer}.PIN")
        if pin_layer is not None:
            metal += db.Region(cell.begin_shapes_rec(pin_layer))
        metal.merge()
        cover = db.Region()
        for shape in lef["obs"].get(layer, []):
            cover.insert(to_polygon(shape, dbu, offset))
        for shapes in lef["pins"].values():
            for shape in shapes.get(layer, []):
                cover.insert(to_polygon(shape, dbu, offset))
        outside = metal - outline_region
        bare = (metal & outline_region) - cover
        print(f"{layer}: {metal.count()} merged GDS shapes, {len(lef['obs'].get(layer, []))} OBS shapes, "
              f"uncovered {bare.count()}, outside the outline {outside.count()}")
        for kind, region in (("not under OBS or a pin", bare), ("outside the outline", outside)):
            if region.is_empty():
                continue
            area = region.area() * dbu * dbu
            pieces = [um(polygon.bbox(), dbu) for polygon in list(region.each())[:args.show]]
            for piece in pieces:
                print(f"  {kind}: {layer} {piece}")
            failures.append(f"{layer}: {region.count()} GDS pieces ({area:.4f} um2) {kind}, first at {pieces[0]}")
    return failures


if __name__ == "__main__":
    sys.exit(main())

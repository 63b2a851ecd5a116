import glob
import re

import pya

# memory groups by instance name
GROUPS = [
    ("u_kv_", "KV codes", "KV", "KV", "#4477aa"),
    ("u_outlier_", "outlier lists", "outlier", "OL", "#ee6677"),
    ("u_scale_", "scales", "scale", "SC", "#228833"),
    ("u_output_", "running outputs", "output", "OUT", "#ccbb44"),
    ("u_query_buffer", "query buffer", "query buffer", "QB", "#aa3377"),
]
OTHER = ("", "other macro", "macro", "M", "#999999")

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
    "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FE": pya.Trans.M135, "FW": pya.Trans.M45,
}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

WIDTH_PIXELS = 800


def read_lef_sizes(folder):
    sizes = {}
    classes = {}
    name = None
    for path in sorted(glob.glob(folder + "/*.lef")):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes[name] = words[1]
    return sizes, classes


def read_def(path):
    design = {"components": [], "pins": []}
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    pin_place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section = None
    statement = ""
    done = set()
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = pya.Box(min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                if done == {"COMPONENTS", "PINS"}:
                    break
                continue
            if line.startswith("END " + section):
                done.add(section)
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = component.search(statement)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["components"].append((name, master, int(x), int(y), orientation))
            else:
                name = statement.split()[1]
                match = pin_place.search(statement)
                if match:
                    design["pins"].append((name, int(match.group(1)), int(match.group(2))))
            statement = ""
    return design


def placement(size, x, y, orientation):
    # a DEF location is the lower left corner of the oriented outline
    trans = pya.Trans(ORIENTATIONS[orientation])
    box = trans * pya.Box(0, 0, size[0], size[1])
    return pya.Trans(x - box.left, y - box.bottom) * trans


def group_of(instance):
    for group in GROUPS:
        if group[0] in instance:
            return group
    return OTHER


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


font = pya.TextGenerator.default_generator()


def text(label, height):
    # the font's capitals are 0.7 um tall at magnification one
    return font.text(label, layout.dbu, height / 700.0)


def text_width(label, height):
    return text(label, height).bbox().width()


def label_in(box, labels, largest, smallest):
    # the first label that fits at a legible size, turned upright where the
    # box is tall
    upright = box.height() > box.width()
    length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    for label in labels:
        height = min(largest, 0.6 * across, 0.85 * length * 1000 / text_width(label, 1000))
        if height >= smallest:
            break
    else:
        return
    region = text(label, height)
    if upright:
        region = region.transformed(pya.Trans(pya.Trans.R90))
    shift = box.center() - region.bbox().center()
    top.shapes(layer("text")).insert(region.moved(shift))


sizes, classes = read_lef_sizes(lef)
design = read_def(def_file)
die = design["die"]

# text heights in pixels, with the die about two thirds of the width
pixel = die.width() * 1.45 / WIDTH_PIXELS
label_large = 14 * pixel
label_small = 8 * pixel

top.shapes(layer("die")).insert(die)

# partitions and their memories
child = read_def(part_def) if part_def else None
macros = []
titles = []
for name, master, x, y, orientation in design["components"]:
    if child and master == child["name"]:
        size = (child["die"].width(), child["die"].height())
        trans = placement(size, x, y, orientation)
        outline = trans * child["die"]
        top.shapes(layer("partition")).insert(outline)
        title = "%s (%s)" % (name, ORIENTATION_NAMES.get(orientation, orientation))
        for inner, inner_master, inner_x, inner_y, inner_orientation in child["components"]:
            if classes.get(inner_master) == "BLOCK":
                inner_trans = placement(sizes[inner_master], inner_x, inner_y, inner_orientation)
                macros.append((inner, trans * inner_trans * pya.Box(0, 0, *sizes[inner_master])))
        titles.append((outline, title))
    elif classes.get(master) == "BLOCK":
        macros.append((name, placement(sizes[master], x, y, orientation) * pya.Box(0, 0, *sizes[master])))

unknown = []
for name, box in macros:
    group = group_of(name)
    if group is OTHER:
        unknown.append(name)
    top.shapes(layer(group[1])).insert(box)
    suffix = re.match(r"[a-z0-9]*", name.rsplit(group[0], 1)[1]).group(0) if group[0] else ""
    labels = ["%s %s" % (group[2], suffix), group[2], group[3]] if suffix else [group[2], group[3]]
    label_in(box.enlarged(-round(2 * pixel)), labels, label_large, label_small)

# partition names in the free band across the middle of each partition
for outline, title in titles:
    middle = outline.center().y
    inside = [box for name, box in macros if outline.contains(box.center())]
    if any(box.bottom < middle < box.top for box in inside):
        continue
    bottom = max([box.top for box in inside if box.top <= middle] + [outline.bottom])
    ceiling = min([box.bottom for box in inside if box.bottom >= middle] + [outline.top])
    label_in(pya.Box(outline.left, bottom, outline.right, ceiling), [title], 2 * label_large, label_small)
for name in unknown:
    print("no group for memory %s" % name)

# standard cells without fillers, decaps and taps
# Gaps of a pixel or two between cells are closed, or the fill breaks up into
# noise at this scale.
cells = pya.Region()
for name, master, x, y, orientation in design["components"]:
    if classes.get(master) == "CORE" and not re.match(r"(FILLER|DECAP|TAPCELL)", master):
        cells.insert(placement(sizes[master], x, y, orientation) * pya.Box(0, 0, *sizes[master]))
closing = round(1.5 * pixel)
top.shapes(layer("cells")).insert(cells.merged().sized(closing).sized(-closing))

# pins by edge, one lane per name prefix
lane_depth = round(14 * pixel)
lane_gap = round(3 * pixel)
tick = max(round(pixel), 30)
edges = {}
for name, x, y in design["pins"]:
    if name in ("VDD", "VSS"):
        continue
    distances = {
        "south": y - die.bottom, "north": die.top - y,
        "west": x - die.left, "east": die.right - x,
    }
    edge = min(distances, key=distances.get)
    prefix = name.split("_")[0].split("[")[0]
    prefix = {"hclk": "ahb"}.get(prefix, prefix)
    edges.setdefault(edge, {}).setdefault(prefix, []).append(x if edge in ("south", "north") else y)

for edge, groups in edges.items():
    ordered = sorted(groups, key=lambda prefix: (-len(groups[prefix]), prefix))
    start = min(min(spots) for spots in groups.values())
    for index, prefix in enumerate(ordered):
        outward = lane_gap + index * (lane_depth + lane_gap)
        label = "%s_* (%d)" % (prefix, len(groups[prefix]))
        height = 0.8 * lane_depth
        for spot in groups[prefix]:
            if edge == "south":
                box = pya.Box(spot - tick // 2, die.bottom - outward - lane_depth, spot + tick // 2, die.bottom - outward)
            elif edge == "north":
                box = pya.Box(spot - tick // 2, die.top + outward, spot + tick // 2, die.top + outward + lane_depth)
            elif edge == "west":
                box = pya.Box(die.left - outward - lane_depth, spot - tick // 2, die.left - outward, spot + tick // 2)
            else:
                box = pya.Box(die.right + outward, spot - tick // 2, die.right + outward + lane_depth, spot + tick // 2)
            top.shapes(layer("pins")).insert(box)
        region = text(label, height)
        bounds = region.bbox()
        if edge in ("south", "north"):
            middle = die.bottom - outward - lane_depth // 2 if edge == "south" else die.top + outward + lane_depth // 2
            shift = pya.Vector(start - 4 * lane_gap - bounds.right, middle - bounds.center().y)
        else:
            region = region.transformed(pya.Trans(pya.Trans.R90))
            bounds = region.bbox()
            middle = die.left - outward - lane_depth // 2 if edge == "west" else die.right + outward + lane_depth // 2
            shift = pya.Vector(middle - bounds.center().x, start - 4 * lane_gap - bounds.top)
        top.shapes(layer("text")).insert(region.moved(shift))

# legend under the die
drawn = top.bbox()
row_height = round(label_large * 1.6)
legend = [group[1] for group in GROUPS + [OTHER] if group[1] in layers] + ["cells"]
short = {group[1]: group[3] for group in GROUPS + [OTHER]}
x = drawn.left
y = drawn.bottom - row_height
for name in legend:
    title = "standard cells" if name == "cells" else "%s (%s)" % (name, short[name])
    swatch = pya.Box(x, y, x + row_height, y + round(row_height * 0.7))
    top.shapes(layer(name)).insert(swatch)
    region = text(title, label_large * 0.8)
    bounds = region.bbox()
    region.move(swatch.right + row_height // 3 - bounds.left, swatch.center().y - bounds.center().y)
    top.shapes(layer("text")).insert(region)
    x = region.bbox().right + row_height
    if x > drawn.right - 6 * row_height:
        x = drawn.left
        y -= row_height
top.shapes(layer("text")).insert(text(design["name"], 1.2 * label_large).moved(drawn.left, drawn.top + row_height // 2))

# drawing
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

styles = {
    "die": ("#ffffff", "#000000", 1, 2),
    "partition": ("#f4f4f4", "#555555", 0, 2),
    "cells": ("#d8d8d8", "#d8d8d8", 0, 0),
    "pins": ("#333333", "#333333", 0, 0),
    "text": ("#000000", "#000000", 0, 0),
}
for group in GROUPS + [OTHER]:
    color = int(group[4][1:], 16)
    channels = [(color >> shift) & 255 for shift in (16, 8, 0)]
    tint = "#%02x%02x%02x" % tuple(round(255 - 0.45 * (255 - channel)) for channel in channels)
    styles[group[1]] = (tint, group[4], 0, 2)
order = ["die", "partition", "cells"] + [group[1] for group in GROUPS + [OTHER]] + ["pins", "text"]
for name in order:
    if name not in layers:
        continue
    fill_color, frame_color, pattern, width = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.fill_color = int(fill_color[1:], 16)
    properties.frame_color = int(frame_color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
box = top.dbbox().enlarged(0.02 * top.dbbox().width(), 0.02 * top.dbbox().width())
height_pixels = round(WIDTH_PIXELS * box.height() / box.width())
view.save_image_with_options(png, WIDTH_PIXELS, height_pixels, 0, 3, 0, box, False)
print("%s: %d x %d px, %d memories" % (png, WIDTH_PIXELS, height_pixels, len(macros)))

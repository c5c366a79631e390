# ==========================================================================
# heat_map.py   congestion and IR drop maps of the tile and top
# ==========================================================================
# Run as: klayout -zz -r flow/reach_engine/heat_map.py -rd kind=KIND ...
#   kind=congestion  guide=ROUTE.guide tech=TECH.lef tile_lef=TILE.lef
#   kind=ir          voltage=NET.voltage.csv net=VDD supply=0.7 marks=MARKS.csv
# and in both def=LAYOUT.def out=FILE.png

import csv
import math
import re
import pya

settings = {name: value for name, value in globals().items() if isinstance(value, str)}
kind = settings["kind"]
out = settings["out"]

# ==========================================================================
# Colour scale
# ==========================================================================
bins = 10
colours = [0x2040a0, 0x2070d0, 0x20a0c0, 0x30b070, 0x70c030,
           0xc0c020, 0xe0a020, 0xe07020, 0xd03020, 0x900010]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
bin_layers = [layout.layer(index + 1, 0) for index in range(bins)]
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
halo_layer = layout.layer(102, 0)
mark_layer = layout.layer(103, 0)


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


def add_value(x1, y1, x2, y2, share):
    index = min(bins - 1, max(0, int(share * bins)))
    top.shapes(bin_layers[index]).insert(box(x1, y1, x2, y2))


def add_frame(x1, y1, x2, y2, width):
    corners = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)]
    top.shapes(outline_layer).insert(pya.DPath(corners, width))


# Text uses the viewer's third fixed font, 11 px a character and 12 px
# high, so its extent in um follows from the picture's scale. The font
# draws its glyphs 8 to 9 px above the anchor, so the anchor is moved
# down to put the glyphs' foot at y. Texts count as points in the cell's
# box, so their right and top edges are kept.
text_edges = [0.0, 0.0]


def add_text(text, x, y, layer=None):
    anchor = pya.DTrans(pya.DVector(x, y - 8.0 / px_per_um))
    top.shapes(layer if layer is not None else text_layer).insert(pya.DText(text, anchor))
    width = len(text) * char_um
    text_edges[0] = max(text_edges[0], x + width)
    text_edges[1] = max(text_edges[1], y + text_um)
    return width


# ==========================================================================
# Die and tiles from the DEF
# ==========================================================================
def read_def(path):
    units, design, die, tiles = 1000.0, "", None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif re.match(r"\s*- u_tile_\d+ reach_tile", line):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                tiles.append((float(match.group(1)) / units, float(match.group(2)) / units))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise ValueError("no DIEAREA in %s" % path)
    return design, die, tiles


design, die, tiles = read_def(settings["def"])
die_width, die_height = die[2] - die[0], die[3] - die[1]
tile_size = None
if tiles:
    with open(settings["tile_lef"]) as handle:
        tile_size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups()]

# The long side of the die gets the given number of pixels, and text is
# sized in pixels from that. A die taller than wide (the tile) has its
# legend beside it, any other below it.
tall = die_height > die_width
size_px = int(settings.get("size", "1200"))
px_per_um = size_px / (die_height if tall else die_width)
text_um = 12.0 / px_per_um
char_um = 11.0 / px_per_um
line_um = 1.6 * text_um


def draw_tiles(y_offset, y_limit):
    for x, y in tiles:
        top_edge = min(y + tile_size[1], y_limit)
        if y >= y_limit:
            continue
        add_frame(x, y + y_offset, x + tile_size[0], top_edge + y_offset, 1.5 / px_per_um)


# ==========================================================================
# Congestion from the route guides
# ==========================================================================
# Each gcell counts the nets whose guides cross it on a layer, against the
# tracks that the layer's pitch gives it. Blockages are not subtracted, so
# the share is a lower bound where power straps run.
if kind == "congestion":
    pitches, layer = {}, None
    with open(settings["tech"]) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["PITCH"] and layer:
                pitches[layer] = float(fields[1])
    panels = [("horizontal M2 M4 M6", ["M2", "M4", "M6"]), ("vertical M3 M5 M7", ["M3", "M5", "M7"])]
    height = float(settings.get("height", "60"))

    usage, gcell, net = {}, None, None
    with open(settings["guide"]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5:
                continue
            x1, y1, x2, y2 = [int(value) for value in fields[:4]]
            gcell = gcell or min(x2 - x1, y2 - y1)
            if fields[4] not in pitches or fields[4] == "M1":
                continue
            for column in range(x1 // gcell, x2 // gcell):
                for row in range(y1 // gcell, y2 // gcell):
                    usage.setdefault((fields[4], column, row), set()).add(net)

    step = gcell / 1000.0
    worst = {}
    for index, (title, layers) in enumerate(panels):
        y_offset = -index * (height + 3 * line_um)
        tracks = sum(step / pitches[name] for name in layers)
        cells = {}
        for (name, column, row), nets in usage.items():
            if name in layers and row * step < height:
                cells[(column, row)] = cells.get((column, row), 0) + len(nets)
        for (column, row), count in cells.items():
            share = count / tracks
            worst[title] = max(worst.get(title, 0), share)
            add_value(column * step, row * step + y_offset, (column + 1) * step,
                      (row + 1) * step + y_offset, share)
        add_frame(0, y_offset, die_width, y_offset + height, 1.5 / px_per_um)
        draw_tiles(y_offset, height)
        add_text("%s, share of tracks used" % title, 0, y_offset + height + 0.6 * text_um)
    for title, share in worst.items():
        print("congestion map %s: busiest gcell %.0f%% of its tracks" % (title, 100 * share))

    legend_y = -(height + 3 * line_um) - 2 * line_um
    legend_step = die_width / (bins + 4)
    for index in range(bins):
        x = index * legend_step
        add_value(x, legend_y, x + legend_step, legend_y + line_um, (index + 0.5) / bins)
        add_text("%d%%" % (100 * index / bins), x, legend_y - line_um)
    add_text("of tracks", bins * legend_step + text_um, legend_y)

# ==========================================================================
# IR drop from a voltage file
# ==========================================================================
# The file has a row for each supply pin with its place in um and its
# voltage. Drop is shown on a grid, each square at its worst pin.
elif kind == "ir":
    supply = float(settings["supply"])
    net = settings["net"]
    grid = float(settings.get("grid", "4"))
    worst_in = {}
    worst_pin = None
    with open(settings["voltage"]) as handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows)]
        column_x = header.index("x location")
        column_y = header.index("y location")
        column_v = header.index("voltage")
        for row in rows:
            x, y, volts = float(row[column_x]), float(row[column_y]), float(row[column_v])
            drop = supply - volts if net == "VDD" else volts
            key = (int(x // grid), int(y // grid))
            worst_in[key] = max(worst_in.get(key, 0.0), drop)
            if worst_pin is None or drop > worst_pin[0]:
                worst_pin = (drop, x, y)
    largest = worst_pin[0]

    # Scale
    # The top of the scale is rounded up to ten even steps, unless given.
    scale_mv = float(settings.get("scale_mv", "0"))
    if not scale_mv:
        raw = 1000 * largest / bins
        decade = 10 ** math.floor(math.log10(raw))
        step_mv = next(decade * factor for factor in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10)
                       if decade * factor >= raw * 0.9999)
        scale_mv = step_mv * bins
    scale = scale_mv / 1000

    for (column, row), drop in worst_in.items():
        add_value(column * grid, row * grid, min((column + 1) * grid, die_width),
                  min((row + 1) * grid, die_height), drop / scale)
    if tiles:
        draw_tiles(0, die_height)
    add_frame(0, 0, die_width, die_height, 1.5 / px_per_um)
    title = "%s %s static drop, worst %.2f mV (%.3f%% of %.2f V)" % (design, net, 1000 * largest,
                                                                   100 * largest / supply, supply)

    # Marks
    # Each hot spot gets a ring at its worst pin and a letter, which the
    # key repeats with the drop and the instance. Spots closer than a ring's
    # width share one ring and list every letter.
    marks = []
    if settings.get("marks"):
        with open(settings["marks"]) as handle:
            for row in csv.DictReader(handle):
                if row["rail"] == net:
                    marks.append((row["group"], row["instance"], float(row["x"]), float(row["y"]),
                                  float(row["drop_mv"])))
        if not marks:
            raise ValueError("no %s marks in %s" % (net, settings["marks"]))
    radius = 7.0 / px_per_um
    rings = []
    for index, (group, instance, x, y, drop_mv) in enumerate(marks):
        letter = chr(ord("A") + index)
        for ring in rings:
            if math.hypot(ring[0] - x, ring[1] - y) < 2 * radius:
                ring[2].append(letter)
                break
        else:
            rings.append([x, y, [letter]])
    for x, y, letters in rings:
        circle = [pya.DPoint(x + radius * math.cos(step * math.pi / 16), y + radius * math.sin(step * math.pi / 16))
                  for step in range(33)]
        top.shapes(halo_layer).insert(pya.DPath(circle, 5.0 / px_per_um))
        top.shapes(mark_layer).insert(pya.DPath(circle, 2.0 / px_per_um))
        label = ",".join(letters)
        label_width = len(label) * char_um
        left = x - radius - label_width - 0.4 * text_um if x > die_width / 2 else x + radius + 0.4 * text_um
        bottom = y - 0.5 * text_um
        top.shapes(halo_layer).insert(box(left - 0.3 * text_um, bottom - 0.3 * text_um,
                                          left + label_width + 0.3 * text_um, bottom + 1.3 * text_um))
        add_text(label, left, bottom, mark_layer)

    # Legend
    # Beside a tall die the key and a vertical scale stand in a column,
    # below a wide die a horizontal scale and the key stand in rows.
    key = []
    for index, (group, instance, x, y, drop_mv) in enumerate(marks):
        head = "%s  %-19s %5.2f mV  %.3f%%" % (chr(ord("A") + index), group, drop_mv, drop_mv / 10 / supply)
        place = "%s (%.2f, %.2f)" % (instance, x, y)
        key.append([head, "   " + place] if tall else [head + "  " + place])
    scale_note = "mV, %g mV = %.2f%% of %.2f V" % (scale_mv, scale_mv / 10 / supply, supply)
    if tall:
        left = die_width + 4 * text_um
        y = die_height - line_um
        for line in title.split(", "):
            add_text(line, left, y)
            y -= line_um
        y -= line_um
        for lines in key:
            for line in lines:
                add_text(line, left, y)
                y -= line_um
            y -= 0.4 * line_um
        y -= line_um
        for index in range(bins, 0, -1):
            add_value(left, y - line_um, left + 2 * text_um, y, (index - 0.5) / bins)
            add_text("%g" % round(scale_mv * index / bins, 6), left + 2.6 * text_um, y - 0.5 * text_um)
            y -= line_um
        add_text("0", left + 2.6 * text_um, y - 0.5 * text_um)
        add_text(scale_note, left, y - 2 * line_um)
    else:
        add_text(title, 0, die_height + 0.8 * text_um)
        legend_step = die_width / (bins + 4)
        y = -2 * line_um
        for index in range(bins):
            x = index * legend_step
            add_value(x, y, x + legend_step, y + line_um, (index + 0.5) / bins)
            add_text("%g" % round(scale_mv * index / bins, 6), x, y - line_um)
        add_text("%g" % scale_mv, bins * legend_step, y - line_um)
        add_text(scale_note, bins * legend_step + text_um, y + 0.3 * text_um)
        y -= 3 * line_um
        for lines in key:
            add_text(lines[0], 0, y)
            y -= line_um
    print("ir map %s: worst drop %.3f mV, scale 0 to %g mV" % (net, 1000 * largest, scale_mv))
    for index, (group, instance, x, y, drop_mv) in enumerate(marks):
        print("  mark %s %-19s %.3f mV at %s (%.2f, %.2f)" % (chr(ord("A") + index), group, drop_mv, instance, x, y))

else:
    raise ValueError("kind must be congestion or ir, not %r" % kind)

# ==========================================================================
# Image
# ==========================================================================
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("default-font-size", "2")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "map"
for number, colour in enumerate(colours):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (number + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for source, colour in (("100/0@1", 0xffffff), ("101/0@1", 0xffffff), ("102/0@1", 0x000000), ("103/0@1", 0xffffff)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
inner = top.dbbox()
margin = 10.0 / px_per_um
bounds = pya.DBox(inner.left - margin, inner.bottom - margin,
                  max(inner.right, text_edges[0]) + margin, max(inner.top, text_edges[1]) + margin)
width_px = int(round(bounds.width() * px_per_um))
height_px = int(round(bounds.height() * px_per_um))
view.zoom_box(bounds)
view.save_image(out, width_px, height_px)
print("wrote %s, %d x %d px" % (out, width_px, height_px))

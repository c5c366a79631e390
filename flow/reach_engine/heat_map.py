# ==========================================================================
# heat_map.py   congestion and IR drop maps of the top
# ==========================================================================
# Run as: klayout -zz -r flow/reach_engine/heat_map.py -rd kind=KIND ...
#   kind=congestion  guide=ROUTE.guide tech=TECH.lef
#   kind=ir          voltage=NET.voltage.csv net=VDD supply=0.7
# and in both def=LAYOUT.def tile_lef=TILE.lef out=FILE.png

import csv
import re
import pya

settings = {name: value for name, value in globals().items() if isinstance(value, str)}
kind = settings["kind"]
out = settings["out"]
width_px = int(settings.get("width", "1200"))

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


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


def add_value(x1, y1, x2, y2, share):
    index = min(bins - 1, max(0, int(share * bins)))
    top.shapes(bin_layers[index]).insert(box(x1, y1, x2, y2))


def add_text(text, x, y, size):
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.size = size
    top.shapes(text_layer).insert(shape)


# ==========================================================================
# Die and tiles from the DEF
# ==========================================================================
def read_def(path):
    units, die, tiles = 1000.0, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif re.match(r"\s*- u_tile_\d+ reach_tile", line):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                tiles.append((float(match.group(1)) / units, float(match.group(2)) / units))
            elif line.startswith("END COMPONENTS"):
                break
    return die, tiles


die, tiles = read_def(settings["def"])
die_width, die_height = die[2] - die[0], die[3] - die[1]
with open(settings["tile_lef"]) as handle:
    tile_size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups()]


def draw_tiles(y_offset, y_limit):
    for x, y in tiles:
        top_edge = min(y + tile_size[1], y_limit)
        if y >= y_limit:
            continue
        region = pya.DPolygon(box(x, y + y_offset, x + tile_size[0], top_edge + y_offset))
        top.shapes(outline_layer).insert(pya.DPath(list(region.each_point_hull()) + [region.point_hull(0)], 0.6))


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
        y_offset = -index * (height + 12)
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
        top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(0, y_offset), pya.DPoint(die_width, y_offset),
                                                    pya.DPoint(die_width, y_offset + height),
                                                    pya.DPoint(0, y_offset + height), pya.DPoint(0, y_offset)], 0.6))
        draw_tiles(y_offset, height)
        add_text("%s, share of tracks used" % title, 0, y_offset + height + 2, 5)
    legend_low, legend_high, legend_unit = 0.0, 1.0, "of tracks"
    for title, share in worst.items():
        print("congestion map %s: busiest gcell %.0f%% of its tracks" % (title, 100 * share))
    legend_y = -2 * (height + 12) + height

# ==========================================================================
# IR drop from a voltage file
# ==========================================================================
# The file has a row for each pin or node with its place in um and its
# voltage. Drop is shown on a 4 um grid, each square at its worst pin.
elif kind == "ir":
    supply = float(settings["supply"])
    net = settings["net"]
    grid = float(settings.get("grid", "4"))
    worst_in = {}
    with open(settings["voltage"]) as handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows)]
        column_x = next(i for i, name in enumerate(header) if name.startswith("x"))
        column_y = next(i for i, name in enumerate(header) if name.startswith("y"))
        column_v = next(i for i, name in enumerate(header) if name.startswith("v"))
        for row in rows:
            x, y, volts = float(row[column_x]), float(row[column_y]), float(row[column_v])
            drop = abs(supply - volts) if net != "VSS" else abs(volts)
            key = (int(x // grid), int(y // grid))
            worst_in[key] = max(worst_in.get(key, 0.0), drop)
    largest = max(worst_in.values())
    scale = float(settings.get("scale_mv", "0")) / 1000 or largest
    for (column, row), drop in worst_in.items():
        add_value(column * grid, row * grid, (column + 1) * grid, (row + 1) * grid, drop / scale)
    draw_tiles(0, die_height)
    top.shapes(outline_layer).insert(pya.DPath([pya.DPoint(0, 0), pya.DPoint(die_width, 0),
                                                pya.DPoint(die_width, die_height), pya.DPoint(0, die_height),
                                                pya.DPoint(0, 0)], 0.6))
    add_text("%s static drop, worst %.2f mV (%.2f%% of %.2f V)" % (net, 1000 * largest, 100 * largest / supply, supply),
             0, die_height + 4, 8)
    legend_low, legend_high, legend_unit = 0.0, 1000 * scale, "mV"
    legend_y = -30
    print("ir map %s: worst drop %.3f mV" % (net, 1000 * largest))

# ==========================================================================
# Legend and image
# ==========================================================================
legend_step = die_width / (bins + 4)
for index in range(bins):
    x = index * legend_step
    add_value(x, legend_y - 10, x + legend_step, legend_y - 4, (index + 0.5) / bins)
    low = legend_low + (legend_high - legend_low) * index / bins
    add_text("%.2g" % low if legend_unit != "of tracks" else "%d%%" % (100 * low), x, legend_y - 16, 4)
add_text("%s" % legend_unit, bins * legend_step + 4, legend_y - 10, 4)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "4")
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
for source, colour in (("100/0@1", 0xffffff), ("101/0@1", 0xffffff)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
# Texts count as points in the cell's box, so the top gets room for them.
inner = top.dbbox()
bounds = pya.DBox(inner.left - 6, inner.bottom - 6, inner.right + 6, inner.top + 14)
height_px = int(width_px * bounds.height() / bounds.width()) + 1
view.zoom_box(bounds)
view.save_image(out, width_px, height_px)
print("wrote %s, %d x %d px" % (out, width_px, height_px))

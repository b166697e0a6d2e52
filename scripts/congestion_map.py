import bisect
import math
import os

import klayout.db as db
import klayout.lay as lay

settings = os.environ
strip_depth = 40.0


def fail(message):
    raise SystemExit("congestion map: " + message)


# grid from the database
dbu = None
die = None
grid = {}
layers = {}
stored = {}
macros = []
for number, line in enumerate(open(settings["CONGESTION_GRID"]), 1):
    kind, *fields = line.split()
    try:
        if kind in ("capacity", "usage"):
            stored.setdefault((kind, fields[0]), {})[int(fields[1])] = list(map(float, fields[2:]))
        elif kind == "dbu":
            dbu = int(fields[0])
        elif kind == "die":
            die = list(map(int, fields))
        elif kind in ("grid_x", "grid_y"):
            grid[kind] = list(map(int, fields))
        elif kind == "layer":
            layers[fields[0]] = fields[1] == "HORIZONTAL"
        elif kind == "macro":
            macros.append((fields[0].split(".")[0], fields[1], list(map(int, fields[2:]))))
        else:
            fail("unknown line %d in the grid dump: %s" % (number, line.strip()))
    except (IndexError, ValueError):
        fail("unparsed line %d in the grid dump: %s" % (number, line.strip()))
if not layers or len(grid) != 2 or dbu is None or die is None:
    fail("no gcell grid in the dump of " + settings["CONGESTION_DB"])
if not macros:
    fail("no SRAMs in " + settings["CONGESTION_DB"])
names = list(layers)
lines_x = grid["grid_x"] + [die[2]]
lines_y = grid["grid_y"] + [die[3]]
columns = len(lines_x) - 1
rows = len(lines_y) - 1

capacity = {}
used = {}
for name in names:
    for kind, table in (("capacity", capacity), ("usage", used)):
        by_row = stored.get((kind, name), {})
        if sorted(by_row) != list(range(rows)) or any(len(values) != columns for values in by_row.values()):
            fail("incomplete %s of %s in the grid dump" % (kind, name))
        table[name] = [value for y in range(rows) for value in by_row[y]]


# gcells left out
# A horizontal layer's gcell holds the edge to its east neighbour and a vertical layer's the edge to its north
# neighbour, so the last column or row has no edge to count.
counted = {}
for name in names:
    flags = [True] * (columns * rows)
    for index in range(columns * rows):
        if (index % columns == columns - 1) if layers[name] else (index // columns == rows - 1):
            flags[index] = False
        elif not capacity[name][index] and not used[name][index]:
            flags[index] = False
    for label, edge, box in macros:
        first_x = bisect.bisect_left(lines_x, box[0])
        last_x = bisect.bisect_right(lines_x, box[2]) - 2
        first_y = bisect.bisect_left(lines_y, box[1])
        last_y = bisect.bisect_right(lines_y, box[3]) - 2
        for y in range(first_y, last_y + 1):
            for x in range(first_x, last_x + 1):
                index = y * columns + x
                if used[name][index] == capacity[name][index]:
                    flags[index] = False
    counted[name] = flags


def usage(name, index):
    if not counted[name][index]:
        return None
    if capacity[name][index]:
        return used[name][index] / capacity[name][index]
    return math.inf


# figures by layer, for the die and for each pin edge strip
def inside(index, area):
    x = (lines_x[index % columns] + lines_x[index % columns + 1]) / 2
    y = (lines_y[index // columns] + lines_y[index // columns + 1]) / 2
    return area[0] <= x < area[2] and area[1] <= y < area[3]


reach = round(strip_depth * dbu)
areas = [("die", None)]
for label, edge, box in macros:
    strip = {
        "south": (box[0], box[1] - reach, box[2], box[1]),
        "north": (box[0], box[3], box[2], box[3] + reach),
        "west": (box[0] - reach, box[1], box[0], box[3]),
        "east": (box[2], box[1], box[2] + reach, box[3]),
    }[edge]
    areas.append(("%s, %s strip" % (label, edge), strip))
members = {label: [index for index in range(columns * rows) if area is None or inside(index, area)]
           for label, area in areas}

table = []
summary = {}
for name in names:
    for label, area in areas:
        indices = [index for index in members[label] if counted[name][index]]
        total_used = sum(used[name][index] for index in indices)
        total_capacity = sum(capacity[name][index] for index in indices)
        values = [usage(name, index) for index in indices]
        if not values or not total_capacity:
            table.append("%-7s %-32s %s" % (name, label, "no capacity"))
            continue
        mean = 100 * total_used / total_capacity
        peak = "over" if math.isinf(max(values)) else "%.0f%%" % (100 * max(values))
        over = sum(value > 1 for value in values)
        high = sum(value > 0.9 for value in values)
        table.append("%-7s %-32s %6.1f%% %6s %6d %6d" % (name, label, mean, peak, over, high))
        if area is None:
            summary[name] = (mean, over)
if len(summary) != len(names):
    fail("no counted gcells on %s" % ", ".join(name for name in names if name not in summary))

pitch_x = (lines_x[1] - lines_x[0]) / dbu
pitch_y = (lines_y[1] - lines_y[0]) / dbu
with open(settings["CONGESTION_TEXT"], "w") as text_file:
    text_file.write("congestion of %s\n" % settings["CONGESTION_DB"])
    text_file.write(
        "These are the global router's own figures, as its last run stored them in the database. Usage is the\n"
        "tracks taken by wires, by blockages and by the layer adjustment, over all tracks across the gcell's edge\n"
        "on the layer. The stored grid does not hold blocked and reserved tracks apart from wires, so they count\n"
        "as used. An empty gcell therefore reads at least the adjustment's share, and gcells on an SRAM border\n"
        "read high because they are partly blocked. A gcell is over 100%% exactly where the router reports\n"
        "overflow. The usage column of the router's final congestion report (GRT-0096) counts wires over free\n"
        "tracks only, so its means are lower. Mean is total usage over total capacity of the gcells counted.\n"
        "Gcells entirely inside an SRAM with every track used are left out, and so is the last column\n"
        "(horizontal layers) or row (vertical layers), which has no edge on the layer. Gcells %.2f x %.2f um,\n"
        "%d x %d. The strips hold the gcells whose centres lie within %.0f um outside each SRAM's pin edge.\n"
        "Gcells over 90%% include those over 100%%.\n\n"
        % (pitch_x, pitch_y, columns, rows, strip_depth))
    text_file.write("%-7s %-32s %7s %6s %6s %6s\n" % ("layer", "area", "mean", "max", ">100%", ">90%"))
    text_file.write("\n".join(table) + "\n")

# picture
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
shape_layers = {}


def layer(name):
    if name not in shape_layers:
        shape_layers[name] = layout.layer(db.LayerInfo(len(shape_layers) + 1, 0, name))
    return shape_layers[name]


def text(name, string, x, y, height):
    region = db.TextGenerator.default_generator().text(string, layout.dbu, height * layout.dbu / 0.7)
    region.move(x, y - region.bbox().height() // 2)
    top.shapes(layer(name)).insert(region)


# colour bins of 10% from white through green and yellow to red, black above 100%
stops = [(0.0, (255, 255, 255)), (0.35, (90, 180, 90)), (0.7, (250, 220, 60)), (1.0, (210, 30, 30))]


def colour(value):
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            red, green, blue = (round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue


bins = [("bin %d" % step, colour(step / 9), "%d-%d" % (10 * step, 10 * step + 10)) for step in range(10)]
bins.append(("bin over", 0x000000, "over 100"))
bins.append(("bin none", 0xD8D8D8, "left out"))


def bin_of(value):
    if value is None:
        return "bin none"
    if value > 1:
        return "bin over"
    return "bin %d" % min(int(value * 10), 9)


width = die[2] - die[0]
height = die[3] - die[1]
gap = round(0.12 * height)
panels = [(name, "%s, mean %.0f%%, %d gcells over 100%%" % (name, *summary[name])) for name in names]
panels.append(("max", "highest of the four layers"))
for number, (name, title) in enumerate(panels):
    left = (number % 2) * (width + gap)
    bottom = -(number // 2) * (height + gap + gap // 2)
    regions = {}
    for index in range(columns * rows):
        if name == "max":
            values = [usage(layer_name, index) for layer_name in names]
            values = [value for value in values if value is not None]
            value = max(values) if values else None
        else:
            value = usage(name, index)
        x, y = index % columns, index // columns
        box = db.Box(lines_x[x] - die[0] + left, lines_y[y] - die[1] + bottom,
                     lines_x[x + 1] - die[0] + left, lines_y[y + 1] - die[1] + bottom)
        regions.setdefault(bin_of(value), db.Region()).insert(box)
    for bin_name, region in regions.items():
        top.shapes(layer(bin_name)).insert(region.merged())
    top.shapes(layer("outline")).insert(db.Box(left, bottom, left + width, bottom + height))
    for label, area in areas[1:]:
        top.shapes(layer("strip")).insert(db.Box(area[0] - die[0] + left, area[1] - die[1] + bottom,
                                                 area[2] - die[0] + left, area[3] - die[1] + bottom))
    for label, edge, box in macros:
        top.shapes(layer("sram")).insert(db.Box(box[0] - die[0] + left, box[1] - die[1] + bottom,
                                                box[2] - die[0] + left, box[3] - die[1] + bottom))
    text("text", title, left, bottom + height + gap // 2, round(0.045 * height))

# legend beside the last panel
legend_x = width + gap
legend_y = -2 * (height + gap + gap // 2) + height
step = round(0.07 * height)
text("text", "usage, %", legend_x, legend_y, round(0.045 * height))
entries = [(bin_name, label) for bin_name, bin_colour, label in bins]
entries += [("sram", "SRAM"), ("strip", "pin edge strip, %.0f um" % strip_depth)]
for number, (name, label) in enumerate(entries):
    y = round(legend_y - (number + 1.5) * step)
    swatch = db.Box(legend_x, y - round(0.4 * step), legend_x + step, y + round(0.4 * step))
    top.shapes(layer(name)).insert(swatch)
    top.shapes(layer("outline")).insert(swatch)
    text("text", label, legend_x + round(1.4 * step), y, round(0.5 * step))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# drawing order, last on top
styles = [(bin_name, bin_colour, bin_colour) for bin_name, bin_colour, label in bins]
styles += [("outline", 0x000000, None), ("sram", 0x2040C0, None), ("strip", 0x8020A0, None)]
styles += [("text", 0x202020, 0x202020)]
for name, frame, fill in styles:
    if name not in shape_layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(shape_layers[name]).layer, index + 1)
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else frame
    properties.dither_pattern = 0 if fill is not None else 1
    properties.transparent = False
    properties.width = 1 if name == "outline" else 2
    view.insert_layer(view.end_layers(), properties)

bounds = top.dbbox().enlarged(20, 20)
image_width = 2000
image_height = int(image_width * bounds.height() / bounds.width())
view.save_image_with_options(settings["CONGESTION_PNG"], image_width, image_height, 0, 1, 0, bounds, False)

import collections
import datetime
import os
import re
import sys

import pya

def_path = globals().get("def_file")
png_path = globals().get("png_file")
lef_paths = globals().get("lefs", "").split()
width_px = int(globals().get("width", "1100"))
title = globals().get("title", "layout")
if not def_path or not png_path or not lef_paths:
    raise RuntimeError("layout image: give -rd def_file=, -rd png_file= and -rd lefs=")

# With -rd attribute=connectivity the layout's buffers and the unnamed cells
# take a unit by the rule of scripts/power_table.py.
attribute = globals().get("attribute", "")
if attribute not in ("", "connectivity"):
    raise RuntimeError("layout image: -rd attribute= takes only connectivity")
by_connectivity = attribute == "connectivity"

# A metal-only revision marks the spares it uses and the nets it reroutes.
def read_names(path):
    names = []
    if path:
        with open(path) as listing:
            for line in listing:
                words = line.split("#")[0].split()
                if words and words[1:] != ["removed"]:
                    names.append(words[0])
        if not names:
            raise RuntimeError("layout image: %s names nothing to mark" % path)
    return names

cells_path = globals().get("mark_cells")
nets_path = globals().get("mark_nets")
mark_cells = read_names(cells_path)
mark_nets = set(read_names(nets_path))
removed_nets = 0
if nets_path:
    with open(nets_path) as listing:
        removed_nets = sum(line.split("#")[0].split()[1:] == ["removed"] for line in listing)

# LIBRARY
masters = {}
for lef_path in lef_paths:
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
                pin = None
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"DIRECTION": "", "USE": "SIGNAL"}
            elif name and pin and words[0] in ("DIRECTION", "USE"):
                masters[name]["pins"][pin][words[0]] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None

# Spacers (fill and decap), taps and end caps are left out of the picture.
def physical_only(master):
    lef_class = masters[master]["class"].split()
    return lef_class[:1] == ["ENDCAP"] or lef_class[:1] == ["CORE"] and lef_class[-1] in ("SPACER", "WELLTAP")

# DEF
design_name = ""
units_per_um = 1000.0
die = None
components = {}  # name: (master, x, y, orient)
pins = []        # (name, layer, x, y)
nets = []        # instance names on each net
net_pins = []    # [net, clock use, (instance, pin) members] of each net
port_direction = {}

section = None
statement = ""
members = None
collecting = False
pin_collecting = False
routing = False
marked_routes = []  # DEF text of each marked net
with open(def_path) as design:
    for line in design:
        stripped = line.strip()
        if section is None:
            if stripped.startswith("DESIGN "):
                design_name = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                die = tuple(int(number) for number in re.findall(r"-?\d+", stripped)[:4])
            elif stripped.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = stripped.split()[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue

        # Pins of every net, for the option
        if section == "NETS" and by_connectivity:
            if stripped.startswith("- "):
                net_pins.append([stripped.split()[1], False, []])
                pin_collecting = True
            if pin_collecting:
                head, plus, _rest = stripped.partition("+")
                net_pins[-1][2].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                pin_collecting = not plus and not head.rstrip().endswith(";")
            if "USE CLOCK" in stripped:
                net_pins[-1][1] = True

        # Net connections come before the first '+', and the routing after it is skipped
        # but for the marked nets.
        if section == "NETS":
            if stripped.startswith("- "):
                members = []
                nets.append(members)
                collecting = True
                routing = stripped.split()[1].replace("\\", "") in mark_nets
                if routing:
                    marked_routes.append([])
            if routing:
                marked_routes[-1].append(stripped)
            elif not stripped.startswith("("):
                collecting = False
            if collecting:
                head, plus, _rest = stripped.partition("+")
                members.extend(instance for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                               if instance != "PIN")
                collecting = not plus
            continue

        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if words[0] != "-":
            continue
        if section == "PINS" and "DIRECTION" in words:
            port_direction[words[1]] = words[words.index("DIRECTION") + 1]
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            continue
        x, y = int(words[place + 2]), int(words[place + 3])
        if section == "COMPONENTS":
            components[words[1]] = (words[2], x, y, words[place + 5])
        elif section == "PINS":
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else "?"
            pins.append((words[1], layer, x, y))

if die is None or not components:
    raise RuntimeError("layout image: no die area or no placed components in " + def_path)
if len(marked_routes) != len(mark_nets):
    raise RuntimeError("layout image: %d of the %d nets to mark are in %s" % (len(marked_routes), len(mark_nets), def_path))
missing = [name for name in mark_cells if name not in components]
if missing:
    raise RuntimeError("layout image: no component %s in %s" % (missing[0], def_path))

# Wire segments of the marked nets: each point after the first may repeat a
# coordinate of the one before it as '*'.
marked_segments = []
for lines in marked_routes:
    text = " ".join(lines)
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        marked_segments.extend(zip(points, points[1:]))
unknown = sorted({master for master, *_ in components.values() if master not in masters})
if unknown:
    raise RuntimeError("layout image: no LEF for " + " ".join(unknown[:5]))

# GROUPS
# Cells are grouped by the first component of their name. Synthesized logic
# that lost its name (_12345_) and logic remapped by timing repair take the
# unit that most of their neighbours on small nets belong to, spreading out
# from the named cells one level at a time.
buffer_groups = [
    ("clock tree", r"^(clkbuf|clkload|cts_|clock_|scan_clk_delay)"),
    ("hold buffers", r"^hold\d"),
    ("repair buffers", r"^(rebuffer|load_slew|wire|max_length|max_cap|split)\d"),
    ("port buffers", r"^(input|output|port_)"),
    ("scan stitching", r"^(scan_in_|scan_out_|bl_ready_shift)"),
    ("spare cells", r"^spare\d"),
]
unnamed = re.compile(r"^(_\d+_(_\d+)?|remap\d+)$")

macros = {}
group_of = {}
unit_of = {}
for name, (master, x, y, orient) in components.items():
    if masters[master]["class"].startswith("BLOCK"):
        macros[name] = (master, x, y, orient)
    elif physical_only(master):
        continue
    elif name.startswith("u_"):
        unit_of[name] = re.split(r"[./]", name, maxsplit=1)[0]
        group_of[name] = unit_of[name]
    elif unnamed.match(name):
        group_of[name] = None
    else:
        group_of[name] = next((group for group, pattern in buffer_groups if re.match(pattern, name)),
                              "other cells")

neighbours = collections.defaultdict(list)
for members in nets:
    members = [member for member in members if member in group_of]
    if 2 <= len(members) <= 32:
        for member in members:
            if group_of[member] is None:
                neighbours[member].extend(other for other in members if other != member)

pending = [name for name, group in group_of.items() if group is None]
while pending:
    found = {}
    for name in pending:
        votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)
    pending = [name for name in pending if name not in found]

inferred = 0
for name, group in group_of.items():
    if group is None:
        group_of[name] = unit_of.get(name, "unattributed logic")
        inferred += name in unit_of

# Under the option only the clock tree and the spares keep a group of their
# own, and every other standard cell takes the unit that its name or its
# connections give.
if by_connectivity:
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
    import power_table

    netlist = power_table.Netlist()
    for name, (master, *_place) in components.items():
        netlist.add_cell(name, master, "block" if name in macros else "physical" if physical_only(master) else "cell")
    for net, clock_use, members in net_pins:
        for instance, pin in members:
            if instance == "PIN":
                netlist.add_port(pin, port_direction.get(pin, ""), net, clock_use)
            elif instance in components:
                lef_pin = masters[components[instance][0]]["pins"].get(pin, {"DIRECTION": "", "USE": ""})
                netlist.add_pin(instance, pin, lef_pin["DIRECTION"], net, lef_pin["USE"] == "CLOCK")
    units, how = power_table.attribute_units(netlist, power_table.ClockTrace(netlist))
    other_groups = {"clock tree": "clock tree", "spare": "spare cells", "unattributed": "unattributed logic"}
    for name in group_of:
        group_of[name] = units[name] if how[name] in ("name", "connectivity") else other_groups[how[name]]
    attribution = collections.Counter(how[name] for name in group_of)

# COLOURS
# The twelve units with the most named cells get a colour each, the others
# share one. Named cells change little from placement to the final layout,
# so both pictures keep the same colours.
unit_palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
                "#e377c2", "#17becf", "#bcbd22", "#393b79", "#556b2f", "#9edae5"]
group_colours = {
    "other units": "#ffe000",
    "clock tree": "#000000",
    "hold buffers": "#606060",
    "repair buffers": "#a8a8a8",
    "port buffers": "#ff00ff",
    "scan stitching": "#00a0a0",
    "spare cells": "#00ff00",
    "other cells": "#d0d0d0",
    "top-level logic": "#8b0000",
    "unattributed logic": "#d0d0d0",
}
named = collections.Counter(group for name, group in group_of.items() if name.startswith("u_"))
counts = collections.Counter(group_of.values())
units = sorted(named, key=lambda group: (-named[group], group))
small_units = units[len(unit_palette):]
for name, group in group_of.items():
    if group in small_units:
        group_of[name] = "other units"
counts["other units"] = sum(counts.pop(unit) for unit in small_units)
colour_of = dict(zip(units, unit_palette))
colour_of.update(group_colours)
groups = units[:len(unit_palette)] + [group for group in group_colours if counts[group]]

# INTERFACES
# Ports are named by interface, and each interface keeps to one edge.
interfaces = [
    ("blender", r"^bl_"),
    ("panel", r"^pn_"),
    ("AXI", r"^axi_"),
    ("register port", r"^cfg_"),
    ("scan", r"^scan_"),
    ("clock and reset", r"^(clk|rst)_"),
]

def edge_of(x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)

pin_groups = collections.defaultdict(list)
for name, layer, x, y in pins:
    if name in ("VDD", "VSS"):
        continue
    interface = next((label for label, pattern in interfaces if re.match(pattern, name)), "other")
    pin_groups[(interface, edge_of(x, y))].append((layer, x, y))

# LAYOUT
# Layers are drawn in the order they are made, the last on top.
layout = pya.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell(design_name or "layout")
um = units_per_um
layer_styles = []

def new_layer(name, fill, frame=None, width=1, hollow=False):
    number = len(layer_styles) + 1
    layer_styles.append((number, name, fill, frame or fill, width, 1 if hollow else 0))
    return top.shapes(layout.layer(number, 0, name))

def footprint(master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + int(round(width * um)), y + int(round(height * um)))

die_box = pya.Box(*die)
new_layer("core", "#f4f4f4").insert(die_box)
cell_shapes = {group: new_layer(group, colour_of[group]) for group in groups}
macro_fill = "#fffff0"
macro_shapes = new_layer("macros", macro_fill)
label_shapes = new_layer("labels", "#000000")
covers = {"#ffffff": new_layer("cover", "#ffffff"), macro_fill: new_layer("macro cover", macro_fill)}
outline_shapes = new_layer("outlines", "#000000", hollow=True)
signal_pins = new_layer("ports", "#303030")
clock_pins = new_layer("clock and reset ports", "#e00000")

# Labels
# Texts are set in the view's stroke font, whose characters are about 0.93
# of the text size wide and whose descenders reach 0.35 below the line, so
# lines are set 1.45 apart. The view marks each text's origin with a dot,
# so every line starts with a space at its origin and a box of the
# background colour is laid over that point.
narrow, medium, wide = set("iljI.,:;'|"), set("frt()[]"), set("wWM-")

def text_length(string, height):
    return height * sum(0.45 if char in narrow else 0.62 if char in medium else 1.4 if char == "m"
                        else 1.15 if char in wide else 0.76 if char == " " else 0.93 for char in string)

def label(string, height, x, y, rotate=False, align="centre", background="#ffffff"):
    lines = string.split("\n")
    pitch = 1.45 * height
    for index, line in enumerate(lines):
        across = (index - (len(lines) - 1) / 2) * pitch
        start = -text_length(" " + line, height) / 2 if align == "centre" else 0
        if rotate:
            origin = pya.Point(int(x + across), int(y + start))
        else:
            origin = pya.Point(int(x + start), int(y - across))
        text = pya.Text(" " + line, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, origin.x, origin.y))
        text.size = int(height)
        text.halign = pya.Text.HAlignLeft
        text.valign = pya.Text.VAlignCenter
        label_shapes.insert(text)
        covers[background].insert(pya.Box(origin, origin).enlarged(int(0.35 * um), int(0.35 * um)))

# Standard cells
for name, group in group_of.items():
    cell_shapes[group].insert(footprint(*components[name]))

# Marks
# Rerouted wires are drawn 1 um wide, and each used spare gets a ring, so
# that both show at the picture's scale.
if mark_cells or marked_segments:
    wire_shapes = new_layer("rerouted nets", "#ff0000")
    ring_shapes = new_layer("used spares", "#0000ff", hollow=True, width=3)
    for (x0, y0), (x1, y1) in marked_segments:
        wire_shapes.insert(pya.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(int(0.5 * um), int(0.5 * um)))
    for name in mark_cells:
        box = footprint(*components[name])
        used_shapes = ring_shapes
        used_shapes.insert(box.enlarged(int(2.5 * um), int(2.5 * um)))

# Macros
# A macro is named by its path down to the last indexed level, on one line
# or broken at the dots, whichever gives the larger text.
def short_name(name):
    parts = re.split(r"[./]", name.replace("\\", ""))
    indexed = [index for index, part in enumerate(parts) if "[" in part]
    return parts[: indexed[-1] + 1] if indexed else parts[:1]

outline_shapes.insert(die_box)
macro_height = 3.6 * um
for name, placement in sorted(macros.items()):
    box = footprint(*placement)
    macro_shapes.insert(box)
    outline_shapes.insert(box)
    parts = short_name(name)
    tall = box.height() > box.width()
    along = (box.height() if tall else box.width()) - 2 * um
    across = (box.width() if tall else box.height()) - 1.5 * um
    best = None
    for text in (".".join(parts), "\n".join(parts)):
        lines = text.split("\n")
        height = min(macro_height, along / max(text_length(" " + line, 1) for line in lines),
                     (across - 0.5 * um) / (1.45 * len(lines) - 0.1))
        if best is None or height > best[1]:
            best = (text, height)
    label(best[0], best[1], box.center().x, box.center().y, rotate=tall, background=macro_fill)

# Ports
# Each port is a tick outside its edge, and each interface is named beside
# its ticks, in a further row where two names on one edge would overlap.
tick = 2.0 * um
half = 0.3 * um
for (interface, edge), members in pin_groups.items():
    shapes = clock_pins if interface == "clock and reset" else signal_pins
    for _layer, x, y in members:
        shapes.insert({
            "west": pya.Box(die[0] - tick, y - half, die[0], y + half),
            "east": pya.Box(die[2], y - half, die[2] + tick, y + half),
            "south": pya.Box(x - half, die[1] - tick, x + half, die[1]),
            "north": pya.Box(x - half, die[3], x + half, die[3] + tick),
        }[edge])

edge_height = 4.0 * um
edge_gap = tick + 0.8 * um
edge_pitch = 1.3 * edge_height
edge_rows = dict.fromkeys(("west", "east", "south", "north"), 0)
for edge in edge_rows:
    on_edge = sorted(((interface, members) for (interface, side), members in pin_groups.items()
                      if side == edge and interface not in ("clock and reset", "other")),
                     key=lambda item: min(member[1] + member[2] for member in item[1]))
    placed = []
    for interface, members in on_edge:
        text = "%s (%s)" % (interface, ", ".join(sorted({member[0] for member in members})))
        position = [member[2] if edge in ("west", "east") else member[1] for member in members]
        middle = (min(position) + max(position)) / 2
        length = text_length(text, edge_height)
        row = 0
        while any(row == other_row and abs(middle - other_middle) < (length + other_length) / 2 + 2 * um
                  for other_middle, other_length, other_row in placed):
            row += 1
        placed.append((middle, length, row))
        edge_rows[edge] = max(edge_rows[edge], row + 1)
        offset = edge_gap + (row + 0.5) * edge_pitch
        if edge == "west":
            label(text, edge_height, die[0] - offset, middle, rotate=True)
        elif edge == "east":
            label(text, edge_height, die[2] + offset, middle, rotate=True)
        elif edge == "south":
            label(text, edge_height, middle, die[1] - offset)
        else:
            label(text, edge_height, middle, die[3] + offset)

def margin(edge):
    return int(edge_gap + max(edge_rows[edge], 0.5) * edge_pitch + 1 * um)

area = pya.Box(die[0] - margin("west"), die[1] - margin("south"), die[2] + margin("east"), die[3] + margin("north"))

# Legend
macro_masters = collections.Counter(placement[0] for placement in macros.values())
entries = [(cell_shapes[group], "%s %d" % (group, counts[group])) for group in groups]
if mark_cells or marked_segments:
    entries.append((ring_shapes, "used spare %d" % len(mark_cells)))
    entries.append((wire_shapes, "rerouted net %d (and %d removed)" % (len(mark_nets), removed_nets)))
entries.append((macro_shapes, "macro"))
entries.append((signal_pins, "signal port"))
entries.append((clock_pins, "clock or reset port"))

legend_height = 3.4 * um
row_pitch = 5.4 * um
swatch = int(2.0 * legend_height)
column_width = max(text_length(text, legend_height) for _shapes, text in entries) + swatch + 3 * um
columns = max(1, int(area.width() // column_width))
column_width = area.width() // columns
legend_top = area.bottom - 1 * um
for index, (shapes, text) in enumerate(entries):
    x = area.left + (index % columns) * column_width
    y = legend_top - (index // columns) * row_pitch
    box = pya.Box(x, int(y - legend_height), x + swatch, int(y))
    shapes.insert(box)
    if shapes is macro_shapes:
        outline_shapes.insert(box)
    label(text, legend_height, box.right + 0.9 * um, y - legend_height / 2, align="left")
legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * row_pitch

# Caption
written = datetime.datetime.fromtimestamp(os.path.getmtime(def_path)).strftime("%Y-%m-%d %H:%M")
run = "/".join(os.path.abspath(def_path).split(os.sep)[-2:])
paragraphs = [
    "%s of %s (%s, written %s)." % (title.capitalize(), design_name, run, written),
    ("Routing is drawn only for the rerouted nets, 1 um wide." if marked_segments else "Routing is not drawn.")
    + " Cell counts leave out fill, decap and taps.",
    "Unnamed logic and the layout's buffers take the unit of the cells they drive, or else of the cells "
    "that drive them, and logic that reaches only ports is top-level logic."
    if by_connectivity else "Unnamed synthesized logic takes the unit of the cells it connects to.",
]
caption_height = 3.0 * um
lines = []
for paragraph in paragraphs:
    lines.append("")
    for word in paragraph.split():
        candidate = (lines[-1] + " " + word).strip()
        if text_length(" " + candidate, caption_height) > 0.95 * area.width() and lines[-1]:
            lines.append(word)
        else:
            lines[-1] = candidate
# The caption starts half a micron inside the picture: a text whose origin
# lies on the picture's edge is left out when the picture's height rounds up.
caption_top = legend_bottom - 1.0 * um
for index, line in enumerate(lines):
    label(line, caption_height, area.left + 0.5 * um, caption_top - (index + 0.5) * 1.45 * caption_height,
          align="left")
area = area + pya.Box(area.left, int(caption_top - len(lines) * 1.45 * caption_height - 1 * um), area.right, area.top)

# The view leaves out texts outside the shapes' extent, so the extent is
# marked with white corners.
for corner in (area.p1, area.p2):
    covers["#ffffff"].insert(pya.Box(corner, corner).enlarged(1, 1))

# PICTURE
# Lines are drawn four times as wide as a screen pixel and the picture is
# oversampled twice, which keeps the stroke font and the outlines bold.
view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "2"), ("apply-text-trans", "true")):
    view.set_config(key, value)
view.clear_layers()
for number, name, fill, frame, frame_width, pattern in layer_styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = frame_width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height_px = int(round(width_px * area.height() / area.width()))
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0.25, area.to_dtype(layout.dbu), False)

print("layout image: %s, %d cells, %d macros, %d ports" % (def_path, len(group_of), len(macros), len(pins)))
if by_connectivity:
    print("layout image: %d standard cells, %d by name, %d by connectivity, %d unattributed, "
          "%d in the clock tree, %d spare cells" % (len(group_of), attribution["name"], attribution["connectivity"],
                                                     attribution["unattributed"], attribution["clock tree"],
                                                     attribution["spare"]))
else:
    print("layout image: %d of %d unnamed cells placed in a unit through their nets"
          % (inferred, inferred + counts["unattributed logic"]))
for group in groups:
    print("  %-24s %6d" % (group, counts[group]))
if small_units:
    print("layout image: other units are " + " ".join(small_units))
for master, count in sorted(macro_masters.items()):
    print("  %-24s %6d" % (master, count))
print("layout image: wrote %s (%d x %d pixels)" % (png_path, width_px, height_px))

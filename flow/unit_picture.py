# ============================================================================
# unit_picture.py  final layout with cells coloured by unit
# ============================================================================

import argparse
import collections
import re
import time

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()
start = time.time()

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
units = [
    ("lane0",      "lane 0",                  "#1f5fbf"),
    ("lane1",      "lane 1",                  "#f08c1e"),
    ("lane2",      "lane 2",                  "#2a9d3a"),
    ("lane3",      "lane 3",                  "#8a4fc7"),
    ("lane4",      "lane 4",                  "#2bb5c9"),
    ("lane5",      "lane 5",                  "#a0662b"),
    ("crossbar",   "crossbar",                "#e0202a"),
    ("correction", "correction",              "#f2d21b"),
    ("unpacker",   "load unpacker",           "#9ccc3c"),
    ("packer",     "result packer",           "#e86fc0"),
    ("sequencer",  "sequencer, AXI4-Lite",    "#3a3a8c"),
    ("buffer",     "clock tree, buffers",     "#bdbdbd"),
    ("spare",      "spare cells",             "#000000"),
]

# Named cells take the unit of their hierarchy, in this order.
name_rules = [
    (re.compile(r"^u_engine\.u_lane\[(\d+)\]\."), "lane"),
    (re.compile(r"^u_engine\.u_correction\."),     "correction"),
    (re.compile(r"^u_unpacker\."),                 "unpacker"),
    (re.compile(r"^u_packer\."),                   "packer"),
    (re.compile(r"^u_"),                           "sequencer"),
]

# Cells inserted by the layout flow: clock tree, hold, repair, port and scan
# buffers.
buffer_rule = re.compile(r"^(clkbuf|hold|rebuffer|port_buffer|load_slew|scan_out_buffer|bank_clock_buffer|scan_lockup)")
skipped_rule = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
# A cell with a clock pin, or a macro, ends every walk below.
sizes = {}
outputs = collections.defaultdict(set)
walk_stops = collections.defaultdict(set)
sequential = set()
macros = set()
for path in args.lef:
    cell = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif cell is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                sizes[cell] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK" and pin is None:
                macros.add(cell)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                outputs[cell].add(pin)
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                sequential.add(cell)
                walk_stops[cell].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None

# Scan inputs are left out of the walk, so that the scan enable tree and the
# chains do not pull cells into the unit at the far end of a chain.
for cell in sequential:
    walk_stops[cell].update({"SI", "SE"})

# ----------------------------------------------------------------------------
# Placement and connectivity from the DEF
# ----------------------------------------------------------------------------
instances = {}
nets = {}
die = None
section = None
statement = []
connections = None
connection_rule = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS":
            statement += words
            if statement[-1] != ";":
                continue
            name, cell = statement[1].replace("\\", ""), statement[2]
            for place in ("PLACED", "FIXED"):
                if place in statement:
                    at = statement.index(place)
                    x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
                    if not skipped_rule.match(cell):
                        instances[name] = (cell, x, y, orient)
            statement = []
        elif section == "NETS":
            if words[0] == "-":
                connections = nets[words[1]] = []
                text = line.split(" + ")[0] if " + " in line else line
                connections.extend(connection_rule.findall(text))
                if " + " in line or line.rstrip().endswith(";"):
                    connections = None
            elif connections is not None:
                if words[0] == "+" or words[0] == ";":
                    connections = None
                else:
                    connections.extend(connection_rule.findall(line))

# ----------------------------------------------------------------------------
# Driver and loads of each net
# ----------------------------------------------------------------------------
drivers_of = collections.defaultdict(list)
loads_of = collections.defaultdict(list)
for connections in nets.values():
    driver = []
    loads = []
    for name, pin in connections:
        name, pin = name.replace("\\", ""), pin.replace("\\", "")
        if name == "PIN" or name not in instances:
            continue
        cell = instances[name][0]
        if pin in outputs[cell]:
            driver.append(name)
        elif pin not in walk_stops[cell]:
            loads.append((name, pin))
    for name, pin in loads:
        drivers_of[name].extend(driver)
    for name in driver:
        loads_of[name].extend(load for load, pin in loads)

# ----------------------------------------------------------------------------
# Units of named cells
# ----------------------------------------------------------------------------
unit_of = {}
for name, (cell, x, y, orient) in instances.items():
    if buffer_rule.match(name):
        unit_of[name] = "buffer"
        continue
    if name.startswith("spare_"):
        unit_of[name] = "spare"
        continue
    for rule, unit in name_rules:
        match = rule.match(name)
        if match:
            unit_of[name] = unit + match.group(1) if unit == "lane" else unit
            break

def is_stop(name):
    return instances[name][0] in sequential or instances[name][0] in macros

def walk(sources, neighbours):
    # Level by level from the sources; a cell reached by several units at
    # the same depth takes the one that reaches it most often. Flow buffers
    # pass the walk on but stay grey, and spare cells keep their own colour.
    visited = set(name for name, unit in sources)
    frontier = sources
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name, unit in frontier:
            for other in neighbours[name]:
                if other not in visited and not is_stop(other):
                    votes[other][unit] += 1
        visited.update(votes)
        frontier = []
        for other, counter in votes.items():
            unit = counter.most_common(1)[0][0]
            own = unit_of.setdefault(other, unit)
            frontier.append((other, unit if own in ("buffer", "spare") else own))

# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------
# The crossbar has no registers of its own. Its AND-OR select is everything
# in the fan-in of the lanes' operand registers, back to the exchange and
# select registers.
crossbar_sinks = [name for name in instances
                  if re.match(r"^u_engine\.u_lane\[\d+\]\.operand\[", name) and is_stop(name)]
walk([(name, "crossbar") for name in crossbar_sinks], drivers_of)

# ----------------------------------------------------------------------------
# Generated cells
# ----------------------------------------------------------------------------
# Each cell without a hierarchical name takes the unit of the nearest
# registers or macros it feeds, walking back from their data inputs over
# nets. A cell that feeds no register (output port logic, constants) then
# takes the unit of the nearest cells that drive it. What is left is drawn
# grey with the buffers.
registers = [(name, unit_of[name]) for name in instances if is_stop(name) and name in unit_of]
walk(registers, drivers_of)
assigned = [(name, unit) for name, unit in unit_of.items() if unit not in ("buffer", "spare")]
walk(assigned, loads_of)
for name in instances:
    unit_of.setdefault(name, "buffer")

# ----------------------------------------------------------------------------
# Crossbar wiring
# ----------------------------------------------------------------------------
# Only the nets into and out of the crossbar's cells are drawn, so that the
# exchange shows without hiding the cells.
crossbar_nets = {net for net, connections in nets.items()
                 if any(unit_of.get(name.replace("\\", "")) == "crossbar" for name, pin in connections)}
point_rule = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
wires = []
net = None
section = None
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = "NETS"
        elif section != "NETS":
            continue
        elif words[0] == "END":
            break
        elif words[0] == "-":
            net = words[1] if words[1] in crossbar_nets else None
        if net is None or not ("ROUTED" in words or words[0] == "NEW"):
            continue
        points = []
        x = y = None
        for column, row in point_rule.findall(line.split("ROUTED")[-1]):
            x = x if column == "*" else int(column)
            y = y if row == "*" else int(row)
            points.append(db.Point(x, y))
        if len(points) > 1:
            wires.append(db.Path(points, 200))

counts = collections.Counter(unit_of[name] for name in instances if instances[name][0] not in macros)
for key, label, colour in units:
    print(f"{label:24s} {counts[key]:7d}")

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------
# One layer per unit for the cells and one for the banks of that unit, then
# the crossbar wires, names and die outline.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
cell_layers = {key: layout.layer(1 + index, 0) for index, (key, text, colour) in enumerate(units)}
macro_layers = {key: layout.layer(21 + index, 0) for index, (key, text, colour) in enumerate(units)}
wire_layer = layout.layer(40, 0)
text_layer = layout.layer(41, 0)
die_layer = layout.layer(42, 0)
wire_colour = "#f08080"

for name, (cell, x, y, orient) in instances.items():
    width, height = (round(size * 1000) for size in sizes[cell])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layers = macro_layers if cell in macros else cell_layers
    top.shapes(layers[unit_of[name]]).insert(db.Box(x, y, x + width, y + height))

for wire in wires:
    top.shapes(wire_layer).insert(wire)
top.shapes(die_layer).insert(db.Box(die).enlarged(150))

def label(text, height, centre=None, left=None):
    # KLayout's stroke font, thickened to stay legible at about three
    # pixels per micron
    shapes = db.Region()
    for row, line in enumerate(text.split("\n")):
        glyphs = db.TextGenerator.default_generator().text(line, layout.dbu, height / 0.7)
        glyphs.move(-glyphs.bbox().center().x, -round(row * height * 1600))
        shapes += glyphs
    shapes = shapes.sized(round(height * 40))
    box = shapes.bbox()
    if centre is not None:
        shapes.move(centre.x - box.center().x, centre.y - box.center().y)
    else:
        shapes.move(left.x - box.left, left.y - box.center().y)
    top.shapes(text_layer).insert(shapes)

# Bank names
for name, (cell, x, y, orient) in instances.items():
    if cell in macros:
        lane = re.match(r"^u_engine\.u_lane\[(\d+)\]\.", name)
        width, height = (round(size * 1000) for size in sizes[cell])
        label(f"bank\n{lane.group(1)}" if lane else "constant\nbank", 3.6,
              centre=db.Point(x + width // 2, y + height // 2))

# Legend east of the die
legend = [(cell_layers[key], text) for key, text, colour in units]
legend.insert(7, (wire_layer, "crossbar wires"))
for row, (layer, text) in enumerate(legend):
    x = die.right + 8000
    y = die.top - 5000 - row * 10500
    top.shapes(layer).insert(db.Box(x, y - 2500, x + 5000, y + 2500))
    label(text, 3.4, left=db.Point(x + 7500, y))

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

def show(layer, fill, frame, width=0, solid=True):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

def pale(colour):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - (255 - channel) * 0.3):02x}" for channel in channels)

# Later layers are drawn on top, so the wires go under the cells.
show(wire_layer, wire_colour, wire_colour)
for key, text, colour in units:
    show(cell_layers[key], colour, colour)
    show(macro_layers[key], pale(colour), "#202020", width=2)
show(die_layer, "#ffffff", "#202020", width=1, solid=False)
show(text_layer, "#101010", "#101010")

# No oversampling: a cell narrower than a pixel still fills one, so each
# unit reads as a solid area instead of a pale blend with the background.
view.max_hier()
picture = top.bbox().enlarged(2000)
height = round(args.width * picture.height() / picture.width())
view.save_image_with_options(args.out, args.width, height, 0, 1, 0, picture.to_dtype(layout.dbu), False)
print(f"{args.out}: {args.width} x {height} px, {len(instances)} cells, {time.time() - start:.0f} s")

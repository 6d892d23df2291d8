# ==========================================================================
# clock_image.py
# Picture of the routed clock trees
# ==========================================================================

# $PYTHON_EXE scripts/clock_image.py --def final.def --lef A.lef --lef B.lef --out clock.png

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--clocks", default="clk,ring_clk")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ==========================================================================
# Masters
# ==========================================================================

sizes = {}
directions = {}
for lef_file in arguments.lef:
    macro = None
    pin = None
    with open(lef_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def cell_function(master):
    if master not in directions:
        fail(f"no LEF macro {master}")
    if "lgcp" in master:
        return "gate"
    kinds = sorted(directions[master].values())
    if kinds == ["INPUT", "OUTPUT"]:
        return "buffer"
    return "sink"


# ==========================================================================
# DEF
# ==========================================================================

with open(arguments.def_file) as stream:
    text = stream.read()


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {arguments.def_file}")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]

components = {}
for words in section("COMPONENTS"):
    if words[0] != "-":
        continue
    name, master = words[1], words[2]
    location = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            location = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
    components[name] = (master, location)

connections = {}
routes = {}
instance_pins = {}
port_nets = {}
for words in section("NETS"):
    if words[0] != "-":
        continue
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        instance, pin = words[index + 1], words[index + 2]
        if instance == "PIN":
            port_nets[pin] = name
        else:
            pins.append((instance, pin))
            instance_pins.setdefault(instance, {})[pin] = name
        index = words.index(")", index) + 1
    connections[name] = pins
    routes[name] = words[index:]

# ==========================================================================
# Clock nets by level
# ==========================================================================


def output_net(instance):
    master = components[instance][0]
    for pin, direction in directions[master].items():
        if direction == "OUTPUT":
            return instance_pins.get(instance, {}).get(pin)
    return None


# Each net reached from a clock port, with the groups below it: a gate's
# name, or "" for registers that no gate serves.
clock_nets = {}
tree_cells = {}


def walk(net, under_gate):
    groups = set()
    leaf = False
    for instance, pin in connections.get(net, []):
        master = components[instance][0]
        if directions[master].get(pin) != "INPUT":
            continue
        function = cell_function(master)
        child = output_net(instance) if function != "sink" else None
        if function == "gate" and pin == "CLK" and child:
            tree_cells[instance] = "gate"
            walk(child, True)
            groups.add(instance)
        elif function == "buffer" and child:
            tree_cells[instance] = "buffer"
            groups |= walk(child, under_gate)
        else:
            leaf = True
            if not under_gate:
                groups.add("")
    clock_nets[net] = "below" if under_gate or leaf else ("trunk" if len(groups) > 1 else "above")
    return groups


for port in arguments.clocks.split(","):
    if port not in port_nets:
        fail(f"no clock port {port} in {arguments.def_file}")
    walk(port_nets[port], False)
    clock_nets[port_nets[port]] = "trunk"
if len(clock_nets) < 2 or not tree_cells:
    fail(f"no clock nets below the ports {arguments.clocks}")

# ==========================================================================
# Drawing
# ==========================================================================

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "memory", "below", "above", "trunk", "buffer", "gate"], 1)}


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                           db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                           db.DPoint(die[0], die[1])], 4.0))

for name, (master, location) in components.items():
    if location is None or master not in sizes:
        continue
    width, height = sizes[master]
    if width * height < 10000.0:
        continue
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(layers["memory"]).insert(box(x, y, x + width, y + height))

# Routed segments, or a line from driver to each load where a net has none
routed_nets = 0
wire_widths = {"trunk": 5.0, "above": 4.0, "below": 1.5}
for net, level in clock_nets.items():
    shapes = top.shapes(layers[level])
    wire_width = wire_widths[level]
    words = routes[net]
    previous = None
    drawn = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "+"):
            previous = None
            index += 1
            continue
        if word in ("RECT", "VIRTUAL", "MASK"):
            index += 6 if word == "RECT" else (2 if word == "MASK" else 1)
            previous = None if word != "MASK" else previous
            continue
        if word == "(":
            x_word, y_word = words[index + 1], words[index + 2]
            x = previous[0] if x_word == "*" else float(x_word) / units
            y = previous[1] if y_word == "*" else float(y_word) / units
            if previous is not None and (x, y) != previous:
                shapes.insert(db.DPath([db.DPoint(*previous), db.DPoint(x, y)], wire_width))
                drawn += 1
            previous = (x, y)
            index = words.index(")", index) + 1
            continue
        index += 1
    if drawn:
        routed_nets += 1
        continue
    points = []
    for instance, pin in connections[net]:
        location = components[instance][1]
        if location is not None:
            points.append((location[0], location[1], directions[components[instance][0]].get(pin)))
    drivers = [point for point in points if point[2] == "OUTPUT"]
    for point in points:
        if drivers and point[2] != "OUTPUT":
            shapes.insert(db.DPath([db.DPoint(*drivers[0][:2]), db.DPoint(*point[:2])], wire_width))

dot = 5.0
for instance, function in tree_cells.items():
    location = components[instance][1]
    if location is None:
        continue
    size = dot * (1.6 if function == "gate" else 1.0)
    top.shapes(layers[function]).insert(box(location[0] - size / 2, location[1] - size / 2,
                                            location[0] + size / 2, location[1] + size / 2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
# Later layers are drawn over earlier ones.
colours = {
    "die": 0xff000000,
    "memory": 0xffc8c8c8,
    "below": 0xff80a8e8,
    "above": 0xffe09000,
    "trunk": 0xffd01010,
    "buffer": 0xff303030,
    "gate": 0xff109010,
}
for name, colour in colours.items():
    properties = lay.LayerProperties()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(box(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10))
height = int(arguments.width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20))
view.save_image(arguments.out, arguments.width, height)

counts = {level: sum(1 for value in clock_nets.values() if value == level) for level in ("trunk", "above", "below")}
print(f"clock image: {len(clock_nets)} clock nets ({routed_nets} routed; trunk {counts['trunk']}, above gates "
      f"{counts['above']}, below gates and leaves {counts['below']}), "
      f"{sum(1 for f in tree_cells.values() if f == 'buffer')} buffers, "
      f"{sum(1 for f in tree_cells.values() if f == 'gate')} gates, {arguments.out}")

"""Picture of a placed srsc from its DEF, with the standard cells coloured by unit."""
import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

units = ["u_in_framer", "u_spatial_dft", "u_corner_turn", "u_delay_idft", "u_power", "u_topk", "u_out_framer"]
colours = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa65628, 0xf781bf]
hidden_masters = ("TAPCELL", "FILLER", "DECAP", "VIA")
global_nets = {"clk", "rst_n", "scan_en"}
fanout_limit = 64


def fail(message):
    sys.exit(f"layout_image.py: {def_file}: {message}")


# Components, pins and nets from the DEF text
# Routing in the NETS section is skipped line by line, because a routed DEF
# holds millions of wire tokens that the picture does not need.
cell_index = {}
pin_points = []
net_members = []
net_kinds = []


# KLayout drops the DEF escapes from instance names (u_topk.held_iq\[0\])
def unescape(name):
    return name.replace("\\", "")


def add_statement(section, words):
    if section == "COMPONENTS":
        cell_index[unescape(words[1])] = len(cell_index)
    elif section == "PINS":
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        for place, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[place + 1] == "(":
                pin_points.append((int(words[place + 2]), int(words[place + 3])))
    elif section == "NETS":
        members = []
        pins = 0
        place = 2
        while place < len(words) and words[place] == "(":
            close = words.index(")", place)
            pins += 1
            cell = cell_index.get(unescape(words[place + 1]))
            if cell is not None:
                members.append(cell)
            place = close + 1
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if words[1] in global_nets or pins > fanout_limit:
            kind = "skipped"
        elif use == "CLOCK":
            kind = "clock"
        else:
            kind = "signal"
        net_members.append(members)
        net_kinds.append(kind)


finished = set()
section = None
statement = []
in_wiring = False
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and not statement:
            if words[1:2] != [section]:
                fail(f"{section} section ends with '{line.strip()}'")
            finished.add(section)
            section = None
            continue
        if in_wiring and "+" not in words and ";" not in words:
            continue
        for word in words:
            if word == ";":
                add_statement(section, statement)
                statement = []
                in_wiring = False
            elif word == "+":
                statement.append(word)
                in_wiring = False
            elif not in_wiring:
                statement.append(word)
                if section == "NETS" and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and statement[-2] == "+":
                    in_wiring = True

for name in ("COMPONENTS", "PINS", "NETS"):
    if name not in finished:
        fail(f"no complete {name} section (truncated or not a placed DEF)")


def unit_of_name(name):
    return next((unit for unit in units if name.startswith(unit + ".")), None)


# Unit of every cell through the netlist
# We search breadth-first from the cells named by a unit, one level at a time.
# A cell reached at a level takes the unit with most votes, where each of its
# nets gives one vote shared among the units already on it, because first
# arrival would favour whichever unit comes first in the DEF. Clock nets are
# searched after the signal nets, so that a clock-tree buffer takes the unit
# of the flops that it drives and no unit spreads through the tree into logic.
cell_unit = [None] * len(cell_index)
for name, index in cell_index.items():
    cell_unit[index] = unit_of_name(name)
if not any(cell_unit):
    fail(f"no component name starts with a unit ({', '.join(units)})")

cell_nets = [[] for _ in cell_unit]
for net, members in enumerate(net_members):
    if net_kinds[net] != "skipped":
        for cell in members:
            cell_nets[cell].append(net)

net_searched = bytearray(len(net_members))
for kind in ("signal", "clock"):
    frontier = [cell for cell, unit in enumerate(cell_unit) if unit]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in cell_nets[cell]:
                if net_kinds[net] != kind or net_searched[net]:
                    continue
                net_searched[net] = 1
                members = net_members[net]
                counts = collections.Counter(cell_unit[member] for member in members if cell_unit[member])
                total = sum(counts.values())
                for member in members:
                    if not cell_unit[member]:
                        for unit, count in counts.items():
                            votes[member][unit] += count / total
        for cell, ballot in votes.items():
            cell_unit[cell] = max(ballot, key=ballot.get)
        frontier = list(votes)

# Cell boxes from KLayout
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.instance_property_name = "name"
config.produce_via_geometry = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

styles = dict(zip(units, colours))
styles.update(other=0x999999, macro=0x303030, pin=0x000000, label=0x000000, outline=0x000000)
layer_names = list(styles)
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("srsc")
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(layer_names)}

die = top.bbox()
canvas.shapes(layers["outline"]).insert(die)
named_counts = collections.Counter()
reached_counts = collections.Counter()
unknown = []
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("fakeram"):
        canvas.shapes(layers["macro"]).insert(box)
        continue
    if master.startswith(hidden_masters) or not name:
        continue
    if name not in cell_index:
        unknown.append(name)
        continue
    unit = cell_unit[cell_index[name]] or "other"
    canvas.shapes(layers[unit]).insert(box)
    if unit_of_name(name):
        named_counts[unit] += 1
    else:
        reached_counts[unit] += 1
if unknown:
    fail(f"{len(unknown)} KLayout instances are not DEF components, first {unknown[0]}")
if not named_counts:
    fail("KLayout read no standard cells with a unit name")

# I/O pins
if not pin_points:
    fail("no placed I/O pins")
pin_size = int(1.5 / picture.dbu)
for x, y in pin_points:
    left = min(max(x - pin_size // 2, die.left), die.right - pin_size)
    bottom = min(max(y - pin_size // 2, die.bottom), die.top - pin_size)
    canvas.shapes(layers["pin"]).insert(db.Box(left, bottom, left + pin_size, bottom + pin_size))

# Legend below the die, in two rows
# Each label starts inside its swatch, because the view marks a text's
# origin with a dot.
legend_labels = {unit: unit for unit in units}
legend_labels.update(other="other", macro="SRAM macro", pin="I/O pin")
text_height = die.height() // 50
column_width = die.width() // 5
for number, (name, label) in enumerate(legend_labels.items()):
    x = die.left + number % 5 * column_width
    y = die.bottom - (2 + number // 5 * 2) * text_height
    canvas.shapes(layers[name]).insert(db.Box(x, y, x + text_height, y + text_height))
    text = db.Text(" " + label, db.Trans(db.Point(x + text_height * 3 // 4, y + text_height // 8)))
    text.size = text_height
    canvas.shapes(layers["label"]).insert(text)

# Drawn from a scratch GDS of the boxes, one colour a layer
scratch = out_file + ".gds"
picture.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
view.max_hier()
for layer in view.each_layer():
    name = layer_names[layer.source_layer - 1]
    layer.fill_color = styles[name]
    layer.frame_color = styles[name]
    layer.dither_pattern = 1 if name == "outline" else 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.zoom_fit()
view.save_image(out_file, 1600, 820)
os.remove(scratch)

# Colour table
total = sum(named_counts.values()) + sum(reached_counts.values())
print(f"{'unit':<14} {'colour':<8} {'named':>7} {'reached':>8} {'share':>6}")
for name in units + ["other"]:
    cells = named_counts[name] + reached_counts[name]
    print(f"{name:<14} #{styles[name]:06x} {named_counts[name]:>7} {reached_counts[name]:>8} {100 * cells / total:>5.1f}%")
print(f"{'total':<14} {'':<8} {sum(named_counts.values()):>7} {sum(reached_counts.values()):>8} {total:>7}")
print(f"{len(pin_points)} pins, {net_kinds.count('skipped')} nets skipped (clk, rst_n, scan_en or over {fanout_limit} pins)")

import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

design_file, png_file = sys.argv[1], sys.argv[2]
picture_width = int(os.environ.get("PICTURE_WIDTH", "1000"))

# DATABASE
if not os.path.isfile(design_file):
    sys.exit(f"picture: {design_file} not found")
database = odb.dbDatabase.create()
if design_file.endswith(".def"):
    platform_dir = os.environ["PLATFORM_DIR"]
    lef_files = [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
    for tag in ("L", "R", "SL"):
        lef_files.append(f"{platform_dir}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"):
        lef_files.append(f"{platform_dir}/lef/{macro}.lef")
    for lef_file in lef_files:
        odb.read_lef(database, lef_file)
    odb.read_def(database.getTech(), design_file)
else:
    odb.read_db(database, design_file)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"picture: no block in {design_file}")
micron = block.getDbUnitsPerMicron()

# UNITS AND COLOURS
unit_colours = {
    "banks 0, 2, 4, 6": 0x1f5fa8,
    "banks 1, 3, 5, 7": 0x74aee0,
    "ports 0 and 2": 0xd95f02,
    "ports 1 and 3": 0xfdae6b,
    "scheduler": 0x2ca02c,
    "issue": 0x9467bd,
    "collectors": 0xd62728,
    "completion": 0xe6b800,
    "registers": 0x8c564b,
    "resets and walk": 0x17becf,
    "tree and buffers": 0x333333,
    "no unit found": 0xbbbbbb,
}
unit_order = list(unit_colours)


def unit_of(name):
    head = name.split(".", 1)[0]
    match = re.fullmatch(r"u_(bank|port)_(\d+)", head)
    if match:
        kind, index = match.group(1), int(match.group(2))
        if kind == "bank":
            return "banks 0, 2, 4, 6" if index % 2 == 0 else "banks 1, 3, 5, 7"
        return "ports 0 and 2" if index % 2 == 0 else "ports 1 and 3"
    simple = {"u_scheduler": "scheduler", "u_issue": "issue", "u_collectors": "collectors",
              "u_completion": "completion", "u_registers": "registers", "u_walk": "resets and walk"}
    if head in simple:
        return simple[head]
    if re.fullmatch(r"u_\w+_(reset_sync|clock_mux)", head):
        return "resets and walk"
    return None


# CELLS BY UNIT
# Synthesis keeps hierarchical names only on flops, clock gates and memories, and names its other
# cells _<number>_. Each of those takes the unit of most of its neighbours on small nets, spreading
# out from the named cells. Cells inserted by the flow (tree, repair and port buffers, ties) are
# drawn as one group but still pass units on.
physical_masters = re.compile(r"^(TAPCELL|FILLER|DECAP)")
cells = []
cell_index = {}
units = []
inserted = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or physical_masters.match(master.getName()):
        continue
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        continue
    name = inst.getName()
    cell_index[name] = len(cells)
    cells.append(inst)
    unit = unit_of(name)
    units.append(unit)
    inserted.append(unit is None and not re.fullmatch(r"_\d+_", name))
if not cells:
    sys.exit(f"picture: no placed standard cells in {design_file}")

small_nets = []
large_nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    members = [cell_index.get(iterm.getInst().getName()) for iterm in net.getITerms()]
    members = [member for member in members if member is not None]
    if len(members) > 24 or net.getSigType() == "CLOCK":
        large_nets.append(members)
    elif len(members) > 1:
        small_nets.append(members)


def spread_units(nets):
    neighbours = collections.defaultdict(list)
    for members in nets:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
    frontier = [index for index, unit in enumerate(units) if unit is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for other in neighbours[index]:
                if units[other] is None:
                    votes[other][units[index]] += 1
        frontier = []
        for index, tally in votes.items():
            best = max(tally.values())
            units[index] = min((unit for unit, count in tally.items() if count == best), key=unit_order.index)
            frontier.append(index)


# Clock, reset and select nets would carry one unit across the die, so they are used only for
# the few cells that no small net reaches.
spread_units(small_nets)
spread_units(small_nets + large_nets)

drawn_units = []
for index, unit in enumerate(units):
    if inserted[index]:
        drawn_units.append("tree and buffers")
    else:
        drawn_units.append(unit or "no unit found")
unit_counts = collections.Counter(drawn_units)
for unit in unit_order:
    print(f"picture: {unit_counts[unit]:7d} cells  {unit}")

# MACRO ROLES
macro_labels = []
role_counts = collections.Counter()
for inst in macros:
    master = inst.getMaster().getName()
    name = inst.getName()
    bank = re.search(r"bank\D*(\d+)", name)
    port = re.search(r"port\D*(\d+)", name)
    if master == "fakeram_256x128" and bank:
        role, lines = "vector", [f"bank {bank.group(1)}", "vec"]
    elif master == "fakeram_256x64" and bank:
        role, lines = "tag", [f"bank {bank.group(1)}", "tag"]
    elif master == "fakeram_256x64" and port:
        role, lines = "coarse", [f"port {port.group(1)}", "coarse"]
    elif master == "fakeregfile_64x64":
        role, lines = "target", ["target"]
    elif master == "fakeregfile_32x46":
        role, lines = "address", ["addr"]
    else:
        sys.exit(f"picture: macro {name} ({master}) has no known role")
    role_counts[role] += 1
    macro_labels.append((inst, lines))
expected_roles = {"vector": 8, "tag": 8, "coarse": 4, "target": 1, "address": 1}
if dict(role_counts) != expected_roles:
    sys.exit(f"picture: expected macros {expected_roles}, found {dict(role_counts)}")

# PIN GROUPS
pin_groups = [
    (r"(req|cpl)0_", "port 0", "west", 0xd95f02),
    (r"(req|cpl)1_", "port 1", "west", 0xfdae6b),
    (r"(req|cpl)2_", "port 2", "west", 0xd95f02),
    (r"(req|cpl)3_", "port 3", "west", 0xfdae6b),
    (r"ack\d", "ack", "north", 0xd62728),
    (r"mc\d", "multicast", "north", 0x9467bd),
    (r"cfg_clk$", "cfg_clk", "south", 0x000000),
    (r"clk$|scan_clk$", "clk, scan_clk", "south", 0x000000),
    (r"(cfg_)?rst_n$|test_mode$|scan_", "resets, scan", "south", 0x17becf),
    (r"cfg_", "register port", "south", 0x8c564b),
]
group_boxes = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = next((index for index, (pattern, *_) in enumerate(pin_groups) if re.match(pattern, name)), None)
    if group is None:
        sys.exit(f"picture: pin {name} belongs to no pin group")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            group_boxes[group].append(box)
for index, (_, label, *_) in enumerate(pin_groups):
    if not group_boxes[index]:
        sys.exit(f"picture: no placed pins in group {label}")

# DRAWING
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
styles = []


# Layers are drawn in the order they are made, each over the ones before.
def layer_for(fill, frame=None):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame))
    return index


def ring(box, width):
    outer = kdb.Region(box)
    return outer - outer.sized(-um(width))


def um(value):
    return int(round(value * micron))


font = kdb.TextGenerator.default_generator()


def text_region(text, height, x, y, align="center", vertical=False):
    # The font's glyphs are 0.7 um tall at unit magnification.
    region = font.text(text, layout.dbu, height / 0.7)
    box = region.bbox()
    if vertical:
        region.transform(kdb.Trans(kdb.Trans.R90, kdb.Vector(0, 0)))
        box = region.bbox()
        region.move(um(x) - box.center().x, um(y) - box.center().y)
        return region
    shift_x = {"center": box.center().x, "left": box.left, "right": box.right}[align]
    region.move(um(x) - shift_x, um(y) - box.center().y)
    return region


die = block.getDieArea()
core = block.getCoreArea()
die_width = die.dx() / micron
die_height = die.dy() / micron

cell_layers = {unit: layer_for(unit_colours[unit]) for unit in unit_order}
for inst, unit in zip(cells, drawn_units):
    bbox = inst.getBBox()
    top.shapes(cell_layers[unit]).insert(kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))

macro_layer = layer_for(0xe4e4e4, 0x000000)
text_layer = layer_for(0x000000)
for inst, lines in macro_labels:
    bbox = inst.getBBox()
    box = kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    top.shapes(macro_layer).insert(box)
    size = 4.6 if box.width() / micron > 12 else 4.0
    pitch = size * 1.35
    centre_x = box.center().x / micron
    centre_y = box.center().y / micron
    for line, text in enumerate(lines):
        offset = (line - (len(lines) - 1) / 2) * pitch
        top.shapes(text_layer).insert(text_region(text, size, centre_x + offset, centre_y, vertical=True))

outline_layer = layer_for(0x000000)
core_layer = layer_for(0x8c8c8c)
top.shapes(outline_layer).insert(ring(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()), 0.7))
top.shapes(core_layer).insert(ring(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()), 0.5))

# PIN TICKS AND LABELS
tick_length = 3.0
pin_text = 4.4
label_gap = 1.0
edge_labels = collections.defaultdict(list)
for index, (_, label, edge, colour) in enumerate(pin_groups):
    tick_layer = layer_for(colour)
    along = []
    for box in group_boxes[index]:
        if edge == "west":
            centre = (box.yMin() + box.yMax()) // 2
            tick = kdb.Box(die.xMin() - um(tick_length), centre - um(0.12), die.xMin(), centre + um(0.12))
        else:
            centre = (box.xMin() + box.xMax()) // 2
            base = die.yMin() if edge == "south" else die.yMax()
            direction = -1 if edge == "south" else 1
            tick = kdb.Box(centre - um(0.12), base, centre + um(0.12), base + direction * um(tick_length))
        top.shapes(tick_layer).insert(tick)
        along.append(centre / micron)
    edge_labels[edge].append(((min(along) + max(along)) / 2, label))


# Each label is centred on its group and clamped to the edge. A label that would overlap one
# already placed goes a row further out, with a leader back to its group.
def edge_rows(labels, low, high, gap=4.0):
    placed = []
    occupied = collections.defaultdict(list)
    for centre, label in sorted(labels):
        width = text_region(label, pin_text, 0, 0).bbox().width() / micron
        start = min(max(centre - width / 2, low), high - width)
        row = 0
        while any(begin < start + width + gap and start - gap < end for begin, end in occupied[row]):
            row += 1
        occupied[row].append((start, start + width))
        placed.append((start + width / 2, label, row, centre))
    return placed


label_pitch = pin_text * 1.6
leader_layer = layer_for(0x666666)
for centre, label, row, _ in edge_rows(edge_labels["west"], 0, die_height):
    x = -tick_length - label_gap - pin_text / 2
    top.shapes(text_layer).insert(text_region(label, pin_text, x, centre, vertical=True))
edge_depth = {}
for edge, direction, base in (("north", 1, die_height), ("south", -1, 0.0)):
    placed = edge_rows(edge_labels[edge], 0, die_width)
    for centre, label, row, group_centre in placed:
        near = base + direction * (tick_length + label_gap + row * label_pitch)
        y = near + direction * pin_text / 2
        top.shapes(text_layer).insert(text_region(label, pin_text, centre, y))
        if row:
            leader_start = base + direction * tick_length
            leader = kdb.Box(um(group_centre - 0.15), um(min(leader_start, near)),
                             um(group_centre + 0.15), um(max(leader_start, near)))
            top.shapes(leader_layer).insert(leader)
    edge_depth[edge] = tick_length + label_gap + pin_text + max(row for *_, row, _ in placed) * label_pitch

# LEGEND
legend_text = 4.6
legend_units = [unit for unit in unit_order if unit != "no unit found" or unit_counts[unit]]
columns = 4
column_width = die_width / columns
legend_top = -edge_depth["south"] - 4.0
for position, unit in enumerate(legend_units):
    column = position % columns
    row = position // columns
    x = column * column_width
    y = legend_top - row * legend_text * 1.6 - legend_text / 2
    swatch = kdb.Box(um(x), um(y - legend_text / 2), um(x + legend_text), um(y + legend_text / 2))
    top.shapes(cell_layers[unit]).insert(swatch)
    top.shapes(text_layer).insert(text_region(unit, legend_text, x + legend_text * 1.6, y, align="left"))
legend_rows = (len(legend_units) + columns - 1) // columns
legend_bottom = legend_top - legend_rows * legend_text * 1.6

# RENDERING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, fill, frame in styles:
    properties = lay.LayerProperties()
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

left = -tick_length - label_gap - pin_text - 2.0
right = die_width + 2.0
bottom = legend_bottom - 1.0
upper = die_height + edge_depth["north"] + 1.0
area = kdb.DBox(left, bottom, right, upper)
picture_height = int(round(picture_width * area.height() / area.width()))
view.save_image_with_options(png_file, picture_width, picture_height, 0, 1, 0, area, False)
print(f"picture: {png_file}, {picture_width} x {picture_height} px")

import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
# an ECO's list of added cells, which are drawn over the units, spare cells apart
added_file = sys.argv[4] if len(sys.argv) > 4 else None
# with a label, every listed cell is drawn alike under that label, spares too
added_label = sys.argv[5] if len(sys.argv) > 5 else None

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + sorted(
    glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*_c2_bm_bist.lef")))

units = [
    ("mf", "matched filter", r"u_mf[._]", "#3d6fb6"),
    ("slot_wr", "slot writer", r"u_slot_wr\.", "#f0923b"),
    ("slot_port", "slot ports", r"u_slot_buf\[\d+\]\.u_port\.", "#4f9d48"),
    ("corr", "correlator", r"u_corr\.", "#d9453d"),
    ("eq", "equalizer", r"u_eq\.|u_state_ram\.", "#9467bd"),
    ("demap", "demapper", r"u_demap\.", "#d4b82c"),
    ("apb", "APB and registers", r"u_apb\.|u_regs\.", "#3fb0b0"),
]
other_colour = "#b8b8b8"
added_colour = "#000000"
spare_colour = "#e0218a"
# added cells are small, so each is drawn this much larger on every side, in um
added_mark = 6.0
macro_roles = [
    (r"u_mf_ram\.u_macro$", "filter history"),
    (r"u_slot_buf\[(\d+)\]\.u_port\.u_sram\.u_macro$", "slot buffer {}"),
    (r"u_state_ram\.u_macro$", "engine state"),
]
physical_cells = re.compile(r"sg13g2_(fill|decap)")
scan_pins = {"SCD", "SCE"}
# nets wider than this (resets, enables, scan enable) say nothing about where a cell belongs
widest_net = 32
# gaps between the cells of one unit up to twice this, in um, are closed
closing = 3.0

# cell sizes
sizes = {}
for lef_file in lef_files:
    master = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# placed cells, regions and connections
cells = {}
regions = {}
nets = []
section = None
statement = ""
with open(def_file) as layout:
    for line in layout:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(value) / scale for value in (words[2], words[3], words[6], words[7])]
        elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "NETS":
            if words[0] == "-":
                nets.append([words[1], [], False])
                reading_pins = True
            if "+" in words:
                reading_pins = False
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    nets[-1][2] = True
            if reading_pins or words[0] == "-":
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split(" + ")[0])
                nets[-1][1].extend((instance, pin) for instance, pin in pins if instance != "PIN")
        elif section in ("REGIONS", "COMPONENTS"):
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "REGIONS":
                regions[words[1]] = [float(value) / scale for value in (words[3], words[4], words[7], words[8])]
            elif "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
                cell_width, cell_height = sizes[words[2]]
                if words[at + 5] in ("E", "W", "FE", "FW"):
                    cell_width, cell_height = cell_height, cell_width
                cells[words[1].replace("\\", "")] = (words[2], (x, y, x + cell_width, y + cell_height))

# units of the named cells
unit_of = {}
for name in cells:
    for unit, _, pattern, _ in units:
        if re.match(pattern, name):
            unit_of[name] = unit
            break
unnamed = [unit for unit, _, _, _ in units if unit not in unit_of.values()]
if unnamed:
    sys.exit(f"picture: no cell of {', '.join(unnamed)} in {def_file}")

# units of the unnamed cells
# synthesis names only registers after the RTL, so each other cell takes the unit that most of its
# neighbours have, working outward from the registers
neighbours = collections.defaultdict(set)
for _, pins, clock in nets:
    if clock or len(pins) > widest_net:
        continue
    members = [instance.replace("\\", "") for instance, pin in pins if pin not in scan_pins]
    for member in members:
        neighbours[member].update(members)
front = set(unit_of)
while front:
    votes = collections.defaultdict(collections.Counter)
    for name in front:
        for neighbour in neighbours[name]:
            if neighbour not in unit_of and neighbour in cells:
                votes[neighbour][unit_of[name]] += 1
    for name, counter in votes.items():
        unit_of[name] = max(sorted(counter), key=counter.get)
    front = set(votes)

# picture layout
# one layer for each unit, then the other cells, macros, outlines and texts
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
unit_layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _, _) in enumerate(units)}
other_layer, macro_layer, die_layer, region_layer, halo_layer, text_layer = [
    layout.layer(number, 0) for number in (20, 50, 60, 70, 89, 90)]
added_layer, spare_layer = layout.layer(30, 0), layout.layer(31, 0)
legend_layers = [layout.layer(100 + index, 0) for index in range(len(units) + 6)]


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def text(string, x, y, height, anchor="centre", halo=False):
    generator = db.TextGenerator.default_generator()
    shape = generator.text(string, layout.dbu, height / (generator.height() * generator.dbu()))
    bounds = shape.bbox()
    shift_x = round(x / layout.dbu) - (bounds.center().x if anchor == "centre" else bounds.left)
    shift_y = round(y / layout.dbu) - bounds.center().y
    shape.move(shift_x, shift_y)
    top.shapes(text_layer).insert(shape)
    if halo:
        top.shapes(halo_layer).insert(db.Region(shape.bbox()).sized(round(0.25 * height / layout.dbu)))


# macros and cells by unit
unit_shapes = collections.defaultdict(db.Region)
for name, (master, cell_box) in cells.items():
    if physical_cells.match(master):
        continue
    if master.startswith("RM_IHPSG13"):
        top.shapes(macro_layer).insert(box(*cell_box))
        matches = [(role, re.match(pattern, name)) for pattern, role in macro_roles]
        roles = [role.format(*match.groups()) for role, match in matches if match]
        if not roles:
            sys.exit(f"picture: macro {name} has no role")
        text(roles[0], (cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2,
             min(40.0, 0.5 * (cell_box[3] - cell_box[1])))
        continue
    unit_shapes[unit_layers.get(unit_of.get(name), other_layer)].insert(
        db.Box(*[round(value / layout.dbu) for value in cell_box]))

# cells as areas
# fill cells take the gaps between them, so gaps of a few microns are closed
reach = round(closing / layout.dbu)
for number, shapes in unit_shapes.items():
    top.shapes(number).insert(shapes.sized(reach).sized(-reach))

# cells that an ECO added
added = set()
if added_file:
    with open(added_file) as listing:
        added = set(listing.read().split())
    mark = round(added_mark / layout.dbu)
    for name in added:
        if name not in cells or physical_cells.match(cells[name][0]):
            continue
        layer = spare_layer if name.startswith("spare_") and not added_label else added_layer
        top.shapes(layer).insert(db.Box(*[round(value / layout.dbu) for value in cells[name][1]]).enlarged(mark, mark))

# global routing's congestion, where PICTURE_CONGESTION names the router's report: each gcell edge used above the
# adjusted capacity, drawn larger on every side, in three shades by the tracks over it
congestion_file = os.environ.get("PICTURE_CONGESTION")
congestion_shades = [(1, "#ffd92f", "over by 1 to 4"), (5, "#fc8d3c", "over by 5 to 9"),
                     (10, "#bd0026", "over by 10 or more")]
congestion_layers = [layout.layer(40 + index, 0) for index in range(len(congestion_shades))]
if congestion_file:
    places = 0
    with open(congestion_file) as report:
        excess = None
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                excess = int(found.group(1))
            found = re.search(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)", line)
            if found and excess is not None:
                shade = max(index for index, (least, _, _) in enumerate(congestion_shades) if excess >= least)
                mark = round(4.0 / layout.dbu)
                top.shapes(congestion_layers[shade]).insert(
                    db.Box(*[round(float(value) / layout.dbu) for value in found.groups()]).enlarged(mark, mark))
                places += 1
                excess = None
    print(f"picture: {places} congested gcell edges from {congestion_file}")

# die and engine region
top.shapes(die_layer).insert(box(*die))
for region in regions.values():
    top.shapes(region_layer).insert(box(*region))
    text("engine region", (region[0] + region[2]) / 2, region[3] + 30, 28, halo=True)

# legend below the die, in two rows, or three for an ECO's picture
entries = [(name, colour) for _, name, _, colour in units] + [("other cells", other_colour)]
if added_label:
    entries += [(added_label, added_colour)]
elif added_file:
    entries += [("added in release 1.1", added_colour), ("spare cells", spare_colour)]
if congestion_file:
    entries += [(name, colour) for _, colour, name in congestion_shades]
columns = 4 if len(entries) > 8 else (len(entries) + 1) // 2
column_width = (die[2] - die[0]) / columns
for index, (name, colour) in enumerate(entries):
    x = die[0] + (index % columns) * column_width
    y = die[1] - 80 - (index // columns) * 70
    top.shapes(legend_layers[index]).insert(box(x, y - 20, x + 40, y + 20))
    text(name, x + 56, y, 36, anchor="left")

# image
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


# each layer solid or, without a fill, as an outline
def show(index, fill, frame=None, line_width=0):
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


for unit, _, _, colour in units:
    show(unit_layers[unit], colour)
show(other_layer, other_colour)
show(added_layer, added_colour)
show(spare_layer, spare_colour)
for index, (_, colour, _) in enumerate(congestion_shades):
    show(congestion_layers[index], colour)
show(macro_layer, "#eeeeee", "#555555", line_width=1)
show(die_layer, None, "#222222", line_width=1)
show(region_layer, None, "#000000", line_width=2)
for index, (name, colour) in enumerate(entries):
    show(legend_layers[index], colour)
show(halo_layer, "#ffffff")
show(text_layer, "#111111")

margin = 30
target = box(die[0] - margin, die[1] - 80 - 70 * ((len(entries) - 1) // columns) - 50, die[2] + margin, die[3] + margin)
height = round(width * target.height() / target.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, target, False)
counts = collections.Counter(unit_of.get(name, "other") for name, (master, _) in cells.items()
                             if not physical_cells.match(master) and not master.startswith("RM_IHPSG13"))
print(f"picture: {png_file}, {width} x {height} px, cells by unit: "
      + ", ".join(f"{unit} {counts[unit]}" for unit in [unit for unit, _, _, _ in units] + ["other"]))

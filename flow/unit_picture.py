# Cells coloured by unit: klayout -b -r flow/unit_picture.py -rd def_file=DEF -rd png=PNG
import glob
import os
import re
import struct
import zlib

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef/fakeregfile_128x64.lef")]

# Units with their colours and top-level instances
units = [
    ("front end", "#3b6fb6", ["u_shot_in", "u_splitter", "u_dir", "u_dispatch"]),
    ("lanes", "#2ca02c", ["g_lane"]),
    ("arbiter and crossbar", "#9467bd", ["u_arbiter", "u_crossbar"]),
    ("banks", "#ff7f0e", ["g_bank"]),
    ("eviction", "#d62728", ["u_evict"]),
    ("APB", "#17becf", ["u_regs", "u_core_reset", "u_apb_reset"]),
    ("clock and repair", "#9a9a9a", []),
]
neutral = "clock and repair"
unit_of_instance = {instance: name for name, color, instances in units for instance in instances}

# Macro sizes, classes and output pins
macros = {}
for lef in lefs:
    macro = None
    pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "class": "", "outputs": set()})
            elif macro is None:
                continue
            elif words[0] == "SIZE" and macro["size"] is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not macro["class"]:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macro["outputs"].add(pin)

# Components and nets of the DEF
database_units = 1000
design = None
die = None
notch = None
cells = {}
sinks = {}
place_pattern = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
section = None
net_text = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
            section = words[0]
            continue

        if section == "COMPONENTS":
            component_text = line if words[0] == "-" else component_text + line
            if ";" in line:
                component = component_text.split()
                placement = place_pattern.search(component_text)
                if not placement:
                    raise RuntimeError("component %s is not placed" % component[1])
                cells[component[1]] = [component[2], int(placement.group(1)), int(placement.group(2)),
                                       placement.group(3), None]

        elif section == "NETS":
            if words[0] == "-":
                net_text = line
            elif net_text is not None and words[0] == "(":
                net_text += line
            if net_text is not None and (words[0] not in ("-", "(") or ";" in line or "+" in line):
                connections = pin_pattern.findall(net_text.split(" + ")[0])
                net_text = None
                drivers = [instance for instance, pin in connections if instance in cells
                           and pin in macros[cells[instance][0]]["outputs"]]
                loads = [instance for instance, pin in connections if instance in cells
                         and instance not in drivers]
                for driver in drivers:
                    sinks.setdefault(driver, set()).update(loads)

        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            box = pya.Box(*[int(value) for value in re.findall(r"-?\d+", line)[-4:]])
            if box.p2 == die.p2:
                notch = box

        elif words[0] == "DIEAREA":
            corners = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        elif words[0] == "UNITS":
            database_units = int(words[3])
        elif words[0] == "DESIGN":
            design = words[1]

missing = sorted({cell[0] for cell in cells.values()} - set(macros))
if missing:
    raise RuntimeError("no LEF macro for " + " ".join(missing))
if notch is None:
    raise RuntimeError("no placement blockage in the northeast corner of the die")

# Units by hierarchy prefix
# A backslash escapes a slash that belongs to a name, so only bare slashes separate levels.
pending = set()
for name, cell in cells.items():
    macro_class = macros[cell[0]]["class"]
    if macro_class.endswith("SPACER") or macro_class.endswith("WELLTAP"):
        cell[4] = "physical"
        continue
    levels = re.split(r"(?<!\\)/", name)
    if len(levels) > 1:
        cell[4] = unit_of_instance.get(re.match(r"\w*", levels[0]).group())
    if cell[4] is None:
        pending.add(name)
top_level_cells = len(pending)

# Units of top-level cells from their loads
# A cell takes a unit only when every cell it drives has settled on that same unit. Loops that
# never settle, mixed loads and cells that drive only ports are drawn as clock and repair. Cells
# that drive no cell, such as the dummy clock loads and output buffers, get no say in their
# driver's unit, since otherwise one dummy load would grey out a whole clock tree.
dead_ends = {name for name in pending if not sinks.get(name)}
changed = True
while changed:
    changed = False
    for name in list(pending):
        load_units = {cells[load][4] for load in sinks.get(name, ()) if load not in dead_ends}
        if not load_units:
            load_units = {neutral}
        if None in load_units:
            continue
        cells[name][4] = load_units.pop() if len(load_units) == 1 else neutral
        pending.discard(name)
        changed = True
for name in pending:
    cells[name][4] = neutral

# Picture layout
layout = pya.Layout()
layout.dbu = 1.0 / database_units
top = layout.create_cell("unit_picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, color, instances) in enumerate(units)}
register_layer = layout.layer(20, 0)
outline_layer = layout.layer(21, 0)
text_layer = layout.layer(23, 0)
note_layer = layout.layer(24, 0)

counts = {name: 0 for name, color, instances in units}
areas = dict(counts)
register_files = 0
for name, (master, x, y, orientation, unit) in cells.items():
    if unit == "physical":
        continue
    width, height = [round(size * database_units) for size in macros[master]["size"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if macros[master]["class"].startswith("BLOCK"):
        top.shapes(register_layer).insert(box)
        register_files += 1
        continue
    top.shapes(layers[unit]).insert(box)
    counts[unit] += 1
    areas[unit] += width * height

outline = pya.Region(die) - pya.Region(notch)
if outline.count() != 1 or outline[0].num_points() != 6:
    raise RuntimeError("die outline is not an L")
top.shapes(outline_layer).insert(outline)

# Image frame
# Sizes are in pixels. The die keeps its aspect ratio, the legend takes a column to its right and the
# caption a line below it, so nothing is drawn in the notch.
die_pixels = 700
margin = 16
legend_pixels = 240
caption_pixels = 30
pixel = die.width() / die_pixels
width_pixels = margin + die_pixels + legend_pixels + margin
height_pixels = margin + round(die.height() / pixel) + caption_pixels
frame_left = die.left - margin * pixel
frame_bottom = die.top + margin * pixel - height_pixels * pixel
target = pya.DBox(frame_left, frame_bottom, frame_left + width_pixels * pixel,
                  frame_bottom + height_pixels * pixel).transformed(pya.DCplxTrans(layout.dbu))

# Legend beside the lower arm
entries = [(name, layers[name]) for name, color, instances in units] + [("register file", register_layer)]
left = die.right + 36 * pixel
line_y = notch.bottom - 24 * pixel
for label, layer in entries:
    top.shapes(layer).insert(pya.Box(left, line_y - 6 * pixel, left + 20 * pixel, line_y + 6 * pixel))
    label_text = pya.Text(label, left + 30 * pixel, line_y)
    label_text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(label_text)
    line_y -= 24 * pixel

micron = database_units
top.shapes(text_layer).insert(pya.Box(left, line_y - 1 * pixel, left + 20 * micron, line_y + 2 * pixel))
scale_text = pya.Text("20 \u00b5m", left + 20 * micron + 10 * pixel, line_y)
scale_text.valign = pya.Text.VAlignCenter
top.shapes(text_layer).insert(scale_text)

# Caption and run name
caption_y = die.bottom - 22 * pixel
top.shapes(text_layer).insert(pya.Text("Placed cells of %s by unit" % design, die.left, caption_y))
run_name = globals().get("run", "")
if run_name:
    run_text = pya.Text(run_name, frame_left + (width_pixels - margin) * pixel, caption_y)
    run_text.halign = pya.Text.HAlignRight
    top.shapes(note_layer).insert(run_text)

# View
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(layers[name], color, color, 0, 1) for name, color, instances in units]
styles += [(register_layer, "#fde3c8", "#303030", 0, 2), (outline_layer, "#202020", "#202020", 1, 2),
           (note_layer, "#707070", "#707070", 0, 0), (text_layer, "#202020", "#202020", 0, 0)]
for layer, fill, frame, pattern, width in styles:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.max_hier()

# Image
# No oversampling: blending the sub-pixel cells doubles the PNG size and pales the unit colours.
view.save_image_with_options(png, width_pixels, height_pixels, 0, 1, 0, target, False)

# Generator note
# KLayout names no generator in the PNG, so we insert a text chunk right after the 33-byte header.
with open(png, "rb") as stream:
    image = stream.read()
keyword = b"Software\0flow/unit_picture.py"
chunk = struct.pack(">I", len(keyword)) + b"tEXt" + keyword
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + keyword) & 0xffffffff)
with open(png, "wb") as stream:
    stream.write(image[:33] + chunk + image[33:])

# Summary
total = sum(counts.values())
total_area = sum(areas.values())
print("%d standard cells, %d of them top-level, %d register files" % (total, top_level_cells, register_files))
for name, color, instances in units:
    print("%-22s %7d cells %5.1f %%  %8.1f um2 %5.1f %%" % (
        name, counts[name], 100.0 * counts[name] / total, areas[name] * layout.dbu ** 2,
        100.0 * areas[name] / total_area))

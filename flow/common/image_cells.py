import hashlib
import os
import re
import sys
import textwrap

import pya

# units by instance prefix, in legend order
UNITS = {
    "pic_top": [
        ("u_sequencer", r"u_sequencer\.", 0xD62728),
        ("u_desc_west", r"u_desc_west\.", 0x1F5FD0),
        ("u_desc_east", r"u_desc_east\.", 0x19B8D0),
        ("u_index", r"u_index\.", 0xFF8C00),
        ("u_event_if", r"u_event_if\.", 0x2CA02C),
        ("u_apb", r"u_apb\.", 0x9467BD),
        ("clock muxes, reset synchronizers", r"u_(clk_\w+|pclk)_mux\.|u_\w+_reset_sync\.", 0xE377C2),
    ],
    "pic_lane": [
        ("u_lookup", r"u_lookup\.", 0xD62728),
        ("g_pipeline (rewrite)", r"g_pipeline\[", 0x1F5FD0),
        ("g_bank (bank, write buffer)", r"g_bank\[", 0xFF8C00),
        ("u_dispatch", r"u_dispatch\.", 0x2CA02C),
        ("u_table", r"u_table\.", 0x9467BD),
        ("u_counters", r"u_counters\.", 0x8C564B),
        ("u_arbiter", r"u_arbiter\.", 0xE377C2),
    ],
}

# Synthesis flattens the units, and only their flops, clock gates and a few
# instantiated cells keep the unit's name. The rest are counted here by the
# names that synthesis and the layout flow give them, and only those with a
# colour are drawn.
OTHERS = {
    "pic_top": [
        ("port buffers", r"port_buffer\d+$", 0xB8A000),
        ("synthesis logic under numbered names", r"_\d+_$", None),
        ("repair buffers (rebuffer, load_slew)", r"(rebuffer|load_slew)\d+$", None),
        ("gates rebuilt by setup repair (remap)", r"remap\d+$", None),
        ("reset flops of the top level", r"(core_rst_n|core_rst_late_n|lane_rst_n)[\[$]", None),
        ("tie cells", r"_\d+__\d+$", None),
    ],
    "pic_lane": [
        ("synthesis logic under numbered names", r"_\d+_$", None),
        ("repair buffers and inverters (rebuffer, load_slew)", r"(rebuffer|load_slew)\d+$", None),
        ("gates rebuilt by setup repair (remap)", r"remap\d+$", None),
        ("port buffers (input, output)", r"(input|output)\d+$", None),
        ("flops of the lane level (reserve_ok)", r"reserve_ok\[", None),
        ("tie cells", r"_\d+__\d+$", None),
    ],
}
FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
DENSITY_STEPS = [0.2, 0.4, 0.6, 0.8]
DENSITY_GREYS = [0xE8E8E8, 0xD9D9D9, 0xB8B8B8, 0x969696, 0x6E6E6E]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_WORDS = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}
# the view's default font is about 8 pixels a character at any zoom
CHARACTER_PIXELS = 8


def fail(message):
    print(f"image_cells: {message}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is None:
        fail(f"{name} is not set")
    return default


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes, blocks


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    components = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for match in pattern.finditer(text, start, end):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    declared = int(re.search(r"COMPONENTS (\d+) ;", text[start:start + 40]).group(1))
    return die, components, declared


level = setting("LEVEL")
if level not in UNITS:
    fail(f"LEVEL must be one of {', '.join(UNITS)}, not '{level}'")
def_path = setting("DEF_FILE")
image = setting("IMAGE")
width = int(setting("IMAGE_WIDTH", "1600"))
run = os.environ.get("IMAGE_RUN", "")
for path in [def_path] + setting("LEF_FILES").split():
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")

sizes, blocks = read_lef(setting("LEF_FILES").split())
die, components, declared = read_def(def_path)
if len(components) != declared:
    fail(f"{len(components)} of the {declared} components in {def_path} are placed")
unknown = sorted({master for _, master, _, _, _ in components if master not in sizes})
if unknown:
    fail(f"no LEF size for {', '.join(unknown[:5])}")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
numbers = {}


def layer(name):
    if name not in numbers:
        numbers[name] = len(numbers) + 1
    return layout.layer(pya.LayerInfo(numbers[name], 0, name))


# cells by unit, macros, and the area of standard cells in each bin; a bin
# is two rows square at the top and one in the lane, a few pixels across
rows = 2 if level == "pic_top" else 1
bin_size = 1.08 * rows
columns = int((die[2] - die[0]) / bin_size) + 1
lines = int((die[3] - die[1]) / bin_size) + 1
area = [[0.0] * columns for _ in range(lines)]
units = UNITS[level]
entries = units + OTHERS[level]
counts = [0] * len(entries)
flops = 0
unmatched = 0
physical = {}
macros = []
for name, master, x, y, orient in components:
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master in blocks:
        macros.append((name, master, x, y, w, h))
        continue
    kind = PHYSICAL.match(master)
    if kind:
        physical[kind.group(1)] = physical.get(kind.group(1), 0) + 1
        continue
    for index, (_, pattern, colour) in enumerate(entries):
        if re.match(pattern, name):
            if colour is not None:
                top.shapes(layer(f"unit{index}")).insert(pya.DBox(x, y, x + w, y + h))
            counts[index] += 1
            if index < len(units) and FLOP.match(master):
                flops += 1
            break
    else:
        unmatched += 1
    # each cell's area goes to the bins that it overlaps
    for row in range(int((y - die[1]) / bin_size), int((y + h - die[1]) / bin_size) + 1):
        for column in range(int((x - die[0]) / bin_size), int((x + w - die[0]) / bin_size) + 1):
            if row < lines and column < columns:
                left = die[0] + column * bin_size
                bottom = die[1] + row * bin_size
                overlap = (min(x + w, left + bin_size) - max(x, left)) * (min(y + h, bottom + bin_size) - max(y, bottom))
                area[row][column] += max(overlap, 0.0)
missing = [label for (label, _, _), count in zip(units, counts) if count == 0]
if missing:
    fail(f"no placed cell of {', '.join(missing)} in {def_path}")
standard = sum(counts) + unmatched
named = sum(counts[:len(units)])

for row in range(lines):
    for column in range(columns):
        share = area[row][column] / bin_size ** 2
        if share > 0:
            step = sum(share > limit for limit in DENSITY_STEPS)
            left = die[0] + column * bin_size
            bottom = die[1] + row * bin_size
            top.shapes(layer(f"density{step}")).insert(pya.DBox(left, bottom, left + bin_size, bottom + bin_size))

for name, master, x, y, w, h in macros:
    kind = "lane" if master.startswith("pic_") else "sram"
    top.shapes(layer(kind)).insert(pya.DBox(x, y, x + w, y + h))
    label = re.sub(r"^u_index\.g_(leaf|summary)\[(\d+)\].*", r"\1 \2", name)
    label = re.sub(r"^g_bank\[(\d+)\].*", r"bank \1", label)
    text = pya.DText(label, pya.DTrans(pya.DVector(x + w / 2, y + h / 2)))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("label")).insert(text)
top.shapes(layer("die")).insert(pya.DBox(*die))

# legend under the die, in die units so that it scales with the picture
scale = (die[2] - die[0]) / width
swatch = 14 * scale
line_height = 24 * scale
indent = 1.6 * swatch
split = 3 if level == "pic_top" else 1
column_width = (die[2] - die[0]) / split


def wrap(text, span):
    return textwrap.wrap(text, int(span / scale / CHARACTER_PIXELS) - 2, break_on_hyphens=False)


digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()[:12]
title = f"{level}, placed: {os.path.basename(def_path)} sha256 {digest}" + (f", {run}" if run else "")
srams = sum(1 for _, master, _, _, _, _ in macros if not master.startswith("pic_"))
aside = [f"{count:,} {PHYSICAL_WORDS[kind]}" for kind, count in sorted(physical.items())]
if srams:
    aside.append(f"{srams} SRAMs")
if len(macros) > srams:
    aside.append(f"{len(macros) - srams} lanes")
besides = ", ".join(aside[:-1]) + " and " + aside[-1] if len(aside) > 1 else "".join(aside)
total = f"{standard:,} placed standard cells" + (f" besides {besides}" if besides else "")
header = wrap(title, die[2] - die[0]) + wrap(total, die[2] - die[0])

unit_rows = [(None, line, False) for line in wrap(
    f"{named:,} cells named under a unit's instance ({flops:,} flops)", column_width)]
for index, (label, _, _) in enumerate(units):
    unit_rows.append((f"unit{index}", f"{label} ({counts[index]:,})", True))
coloured = any(colour is not None for _, _, colour in OTHERS[level])
flow_rows = [(None, line, False) for line in wrap(
    f"{standard - named:,} cells under other names, the units' logic among them. "
    + ("Those without a swatch show only in the density." if coloured else "They show only in the density."),
    column_width)]
for index, (label, _, colour) in enumerate(entries[len(units):], len(units)):
    if counts[index]:
        flow_rows.append((f"unit{index}" if colour is not None else None, f"{label} ({counts[index]:,})", True))
if unmatched:
    flow_rows.append((None, f"cells under names not listed above ({unmatched:,})", True))
key_rows = []
for step in range(len(DENSITY_GREYS)):
    low = 0 if step == 0 else DENSITY_STEPS[step - 1]
    high = DENSITY_STEPS[step] if step < len(DENSITY_STEPS) else 1
    key_rows.append((f"density{step}", f"cell density {low:.0%} to {high:.0%}" if step < len(DENSITY_STEPS)
                     else f"cell density over {low:.0%}", True))
key_rows.append(("sram", "SRAM", True))
if level == "pic_top":
    key_rows.append(("lane", "lane partition", True))
gap = [(None, "", False)]
groups = [unit_rows, flow_rows, key_rows] if split == 3 else [unit_rows + gap + flow_rows + gap + key_rows]


def write(text, x, y):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y + swatch / 2)))
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("legend")).insert(label)


for number, line in enumerate(header):
    write(line, die[0], die[1] - (number + 1) * line_height)
for number, rows in enumerate(groups):
    x = die[0] + number * column_width
    for position, (name, text, entry) in enumerate(rows):
        y = die[1] - (len(header) + position + 1.5) * line_height
        if name:
            top.shapes(layer(name)).insert(pya.DBox(x, y, x + swatch, y + swatch))
        write(text, x + indent if entry else x, y)
bottom = die[1] - (len(header) + max(len(rows) for rows in groups) + 1.5) * line_height

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.set_config("min-inst-label-size", "0")


def show(name, fill, frame=None, dither=0, frame_width=0):
    if name not in numbers:
        return
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[name]}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for step, grey in enumerate(DENSITY_GREYS):
    show(f"density{step}", grey)
show("sram", 0xC7E9C0, 0x41AB5D)
show("lane", 0xFCE0E0, 0xC05050)
for number, (_, _, colour) in enumerate(entries):
    if colour is not None:
        show(f"unit{number}", colour)
show("die", 0xFFFFFF, 0x000000, dither=1, frame_width=1)
show("label", 0x000000)
show("legend", 0x000000)

view.max_hier_levels = 1
margin = 4 * scale
extent = pya.DBox(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin)
height = int(round(width * extent.height() / extent.width()))
view.zoom_box(extent)
view.save_image(image, width, height)
print(f"image_cells: {image}, {width} x {height} pixels, {len(components)} components, {total}, "
      + ", ".join(f"{label} {count}" for (label, _, _), count in zip(entries, counts))
      + (f", other names {unmatched}" if unmatched else ""))

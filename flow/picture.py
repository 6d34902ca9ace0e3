import os
import re
import struct
import zlib
from collections import Counter, defaultdict

import pya

# UNITS
# Legend label, colour and top-level instances, in legend order. The thread shades alternate
# light and dark, so that neighbouring tiles differ.
THREAD_COLOURS = ["#1f5fa8", "#86b8e6", "#9adbc9", "#0d7f78", "#3c3c9e", "#b0b0ec", "#a6dca6", "#2d7f3a"]
GROUPS = [
    ("u_pipe (lookup, compare)", "#f28e1c", ["u_pipe"]),
    ("u_tlb", "#d9262b", ["u_tlb"]),
    ("u_reload, u_rc_queue", "#8c4fb8", ["u_reload", "u_rc_queue"]),
    ("u_snoop", "#e5c21a", ["u_snoop"]),
    ("u_inval", "#8a5a36", ["u_inval"]),
    ("u_ahb_regs, u_cfg_cdc, u_mbist", "#e868b6", ["u_ahb_regs", "u_cfg_cdc", "u_mbist"]),
]
OTHER = ("other and top level", "#b4b4b4")
MACRO = "SRAM macro"
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
THREAD = re.compile(r"^g_thread\[(\d+)\]\.")
group_of_instance = {top: label for label, _, tops in GROUPS for top in tops}


# A cell keeps its hierarchical name if it is a register or was instantiated in the RTL; the
# cells that synthesis and the layout steps made have flat names and get no unit here.
def named_unit(name):
    match = THREAD.match(name)
    if match:
        return "g_thread[%s]" % match.group(1)
    if "." in name:
        return group_of_instance.get(name.split(".")[0], OTHER[0])
    if "$" in name:
        return OTHER[0]
    return None


# LIBRARY
sizes = {}
blocks = set()
for lef in os.environ["PICTURE_LEFS"].split():
    macro = None
    with open(lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)

# DEF
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
cells = {}
macros = {}
nets = []
with open(os.environ["PICTURE_DEF"]) as file:
    section = None
    net = None
    for line in file:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = pya.Box(*[int(number) for number in re.findall(r"-?\d+", line)[:4]])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or SKIPPED_MASTERS.match(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            width, height = (round(size * dbu) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
            name = name.replace("\\", "")
            if master in blocks:
                macros[name] = box
            else:
                cells[name] = box
        else:
            # Connections end at the first "+" of a net; its wires follow.
            if line.lstrip().startswith("- "):
                net = []
                nets.append(net)
                line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if net is None:
                continue
            head = line.split("+")[0]
            net.extend(instance.replace("\\", "") for instance in connection.findall(head) if instance != "PIN")
            if "+" in line or ";" in line:
                net = None

# ATTRIBUTION
# Most combinational cells of the flat netlist are named _NNNN_. Each unnamed cell takes the
# unit that holds most of the named pins on its nets. A cell with no named neighbour is tried
# again in the next round, once its neighbours have a unit.
unit = {name: named_unit(name) for name in list(cells) + list(macros)}
nets_of = defaultdict(list)
for members in nets:
    for name in members:
        if name in unit and unit[name] is None:
            nets_of[name].append(members)
for _ in range(4):
    decided = {}
    for name, member_lists in nets_of.items():
        if unit[name] is not None:
            continue
        votes = Counter(unit[other] for members in member_lists for other in members
                        if other != name and unit.get(other))
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    unit.update(decided)

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("hron_mmu_units")
threads = sorted({u for u in unit.values() if u and u.startswith("g_thread")}, key=lambda u: int(u[9:-1]))
legend = [(thread, THREAD_COLOURS[index % len(THREAD_COLOURS)]) for index, thread in enumerate(threads)]
legend += [(label, colour) for label, colour, _ in GROUPS] + [OTHER]
layers = {label: layout.layer(index + 1, 0) for index, (label, _) in enumerate(legend)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

for name, box in cells.items():
    top.shapes(layers[unit[name] or OTHER[0]]).insert(box)


def frame(box, width):
    return pya.Region(box) - pya.Region(box.enlarged(-width, -width))


line_width = round(0.5 * dbu)
for box in macros.values():
    top.shapes(outline_layer).insert(frame(box, line_width))
top.shapes(outline_layer).insert(frame(die, line_width // 2))

# LEGEND
# Three columns under the die. The labels use the viewer's own font, which keeps its size in
# pixels, so the legend is laid out in pixels of the final picture.
width = int(os.environ.get("PICTURE_WIDTH", "640"))
margin = die.width() // 60
pixel = (die.width() + 2 * margin) / width
entries = [(label, layers[label], False) for label, _ in legend] + [(MACRO, outline_layer, True)]
rows = (len(entries) + 2) // 3
columns = [0, 0.2, 0.56]
for index, (label, layer, outlined) in enumerate(entries):
    x = die.left + columns[index // rows] * die.width()
    y = die.bottom - margin - (index % rows + 1) * 17 * pixel
    swatch = pya.Box(int(x), int(y), int(x + 18 * pixel), int(y + 10 * pixel))
    top.shapes(layer).insert(frame(swatch, int(pixel)) if outlined else pya.Region(swatch))
    text = pya.Text(label, pya.Trans(pya.Point(int(x + 24 * pixel), int(y + 5 * pixel))))
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

# PICTURE
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                   ("text-visible", "true"), ("text-color", "#000000"), ("text-font", "0")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
drawn = [(layers[label], colour) for label, colour in legend] + [(outline_layer, "#000000"), (text_layer, "#000000")]
for layer, colour in drawn:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

picture_box = top.dbbox().enlarged(margin * layout.dbu, margin * layout.dbu)
height = int(width * picture_box.height() / picture_box.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 2, 0, picture_box, False)

# The picture names its generator in a text chunk after the header.
with open(os.environ["PICTURE_PNG"], "rb") as file:
    png = file.read()
text = b"Comment\0Drawn by flow/picture.py from " + os.environ["PICTURE_DEF"].encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 25
with open(os.environ["PICTURE_PNG"], "wb") as file:
    file.write(png[:header_end] + chunk + png[header_end:])

# SUMMARY
counts = Counter(unit[name] or OTHER[0] for name in cells)
by_name = sum(1 for name in cells if named_unit(name) is not None)
left = sum(1 for name in cells if unit[name] is None)
print("picture: %d cells, %d with a unit by name, %d by their nets, %d with none, %d macros" % (
    len(cells), by_name, len(cells) - by_name - left, left, len(macros)))
for label, _ in legend:
    print("picture: %-32s %6d cells" % (label, counts[label]))

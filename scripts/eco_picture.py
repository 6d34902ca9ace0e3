import os
import re
import struct
import zlib

import pya

# CHANGES OF THE ECO
added = {}
for line in open(os.environ["PICTURE_CHANGES"]):
    words = line.split()
    if words[:1] == ["added"]:
        added[words[1].replace("\\", "")] = words[2]
if not added:
    raise SystemExit("eco_picture: the change report lists no added cell")

# LIBRARY
sizes = {}
blocks = set()
for lef in os.environ["PICTURE_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["CLASS", "BLOCK"]:
            blocks.add(macro)

# DEF
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
cells, macros, found = [], [], {}
section = None
for line in open(os.environ["PICTURE_DEF"]):
    if section is None:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = pya.Box(*[int(number) for number in re.findall(r"-?\d+", line)[:4]])
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = component.match(line)
    if not match or re.match(r"^(FILLER|TAPCELL)", match.group(2)):
        continue
    name, master, x, y, orient = match.groups()
    width, height = (round(size * dbu) for size in sizes[master])
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    name = name.replace("\\", "")
    if master in blocks:
        macros.append(box)
    elif name in added:
        found[name] = box
    else:
        cells.append(box)
missing = sorted(set(added) - set(found))
if missing:
    raise SystemExit("eco_picture: %d added cells are not placed in the DEF, such as %s" % (len(missing), missing[0]))

# LAYOUT
# Each new cell is drawn as a 2.5 um square, so that single cells show at the picture's scale.
layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("hron_mmu_eco")
cell_layer, gate_layer, flop_layer, outline_layer, text_layer = (layout.layer(index, 0) for index in range(1, 6))
for box in cells:
    top.shapes(cell_layer).insert(box)
mark = round(1.25 * dbu)
for name, box in found.items():
    layer = flop_layer if added[name].startswith("SDF") else gate_layer
    top.shapes(layer).insert(pya.Box(box.center().x - mark, box.center().y - mark, box.center().x + mark, box.center().y + mark))
line_width = round(0.5 * dbu)
for box in macros + [die]:
    top.shapes(outline_layer).insert(pya.Region(box) - pya.Region(box.enlarged(-line_width, -line_width)))

# PICTURE
view = pya.LayoutView()
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-color", "#000000"), ("text-font", "0")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, colour in [(cell_layer, "#d8d8d8"), (gate_layer, "#d9262b"), (flop_layer, "#1f5fa8"),
                      (outline_layer, "#000000"), (text_layer, "#000000")]:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
width = int(os.environ.get("PICTURE_WIDTH", "640"))
margin = die.width() // 60
picture_box = die.to_dtype(layout.dbu).enlarged(margin * layout.dbu, margin * layout.dbu)
height = int(width * picture_box.height() / picture_box.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 2, 0, picture_box, False)

with open(os.environ["PICTURE_PNG"], "rb") as file:
    png = file.read()
text = b"Comment\0Drawn by scripts/eco_picture.py from " + os.environ["PICTURE_DEF"].encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(os.environ["PICTURE_PNG"], "wb") as file:
    file.write(png[:33] + chunk + png[33:])
print("eco_picture: %d new cells, %d of them flops" % (len(found), sum(added[n].startswith("SDF") for n in found)))

#!/usr/bin/env python3
"""Writes bad copies of an eight-thread layout for the floorplan check: one pin moved off its
plan, two response pins swapped, tile 6's registers moved 60 um east, and the TLB strip's cells
and the rows under the stack moved into the thread band."""
import re
import sys

final_def, global_def, out_final, out_global = sys.argv[1:5]

text = open(final_def).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def pin_entry(name):
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    match = re.search(r"^\s*- (?:%s|%s) \+ NET.*?;$" % (re.escape(name), escaped), text, re.M | re.S)
    if not match:
        sys.exit("floorplan8_bad: no pin %s" % name)
    return match


def placed(entry):
    return re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)


# Pin req_ea[5] 3 um up the edge, then rsp_ra[3] and rsp_ra[4] swapped.
entry = pin_entry("req_ea[5]")
place = placed(entry.group(0))
moved = entry.group(0).replace(place.group(0), "+ %s ( %s %d )" % (place.group(1), place.group(2), int(place.group(3)) + int(3 * scale)))
text = text[:entry.start()] + moved + text[entry.end():]
first = pin_entry("rsp_ra[3]")
second = pin_entry("rsp_ra[4]")
first_place = placed(first.group(0))
second_place = placed(second.group(0))
text = text.replace(first.group(0), first.group(0).replace(first_place.group(0), second_place.group(0)))
text = text.replace(second.group(0), second.group(0).replace(second_place.group(0), first_place.group(0)))
open(out_final, "w").write(text)

# Tile 6 away from its macros, and the TLB strip emptied into the thread band.
text = open(global_def).read()
tiles = re.findall(r"^\s*- tile_\d+ \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M)
if not tiles:
    sys.exit("floorplan8_bad: no tile regions")
band_east = max(int(x) for x in tiles)
strip_east = band_east + int(22 * scale)
tlb = re.search(r"^\s*- tlb_entries( \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+", text, re.M).group(0)
boxes = [tuple(map(int, box)) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", tlb)]
stack_bottom = min(box[3] for box in boxes)
stack_east = max(box[2] for box in boxes)


def move(match):
    name, master, status, x, y = match.groups()
    x = int(x)
    if name.replace("\\", "").startswith("g_thread[6].") and master.startswith("SDFH"):
        x += int(60 * scale)
    elif band_east <= x < strip_east or (x >= band_east and int(y) < stack_bottom and x < stack_east):
        x = 1080 + (x - band_east) % (band_east - 1080)
    return "    - %s %s + %s ( %d %s )" % (name, master, status, x, y)


text = re.sub(r"^\s*- (\S+) (\S+) \+ (PLACED) \( (-?\d+) (-?\d+) \)", move, text, flags=re.M)
open(out_global, "w").write(text)

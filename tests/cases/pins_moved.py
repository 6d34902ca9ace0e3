#!/usr/bin/env python3
"""Writes a copy of a routed DEF with pin req_ea[5] one M4 track (0.048 um) up its edge, for
the pin comparison."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
entry = re.search(r"^\s*- (?:req_ea\[5\]|req_ea\\\[5\\\]) \+ NET.*?;$", text, re.M | re.S)
if not entry:
    sys.exit("pins_moved: no pin req_ea[5]")
place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group(0))
moved = entry.group(0).replace(place.group(0), "+ %s ( %s %d )" % (place.group(1), place.group(2), int(place.group(3)) + 48 * scale // 1000))
open(target, "w").write(text[:entry.start()] + moved + text[entry.end():])

#!/usr/bin/env python3
import os
import re
import sys

source, folder = sys.argv[1:3]
text = open(source).read()


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("hold_census_bad: %s not found in %s" % (what, source))
    return changed


# BAD NETLIST
# A supply statement that the census does not read, port rc_ready without its declaration, the
# first hold buffer fed from a net that nothing drives, and the first scan flop clocked from one.
bad = replace_once(text, r"^( wire \S+;\n)", r" supply1 VDD;\n\1", "a wire declaration")
bad = replace_once(bad, r"^ input rc_ready;\n", "", "port rc_ready")
bad = replace_once(bad, r"^( (?:BUFx\d|HB\dxp67)_ASAP7_75t_R hold\d+ \(\.A\()[^)]+\)", r"\1census_open)", "a hold buffer")
bad = replace_once(bad, r"^( SDFHx\d_ASAP7_75t_\w+ \S+\s+\(\.CLK\()[^)]+\)", r"\1census_no_clock)", "a scan flop")
open(os.path.join(folder, "hold_census_bad.v"), "w").write(bad)

# NO HOLD BUFFERS
# The same netlist with every hold buffer renamed, as a layout written before hold repair.
renamed, count = re.subn(r"^( (?:BUFx\d+|HB\dxp67)_ASAP7_75t_R (?:eco\d+_)?)hold(\d+) ", r"\1buffer\2 ", text, flags=re.M)
if count == 0:
    sys.exit("hold_census_bad: no hold buffers in %s" % source)
open(os.path.join(folder, "hold_census_no_hold.v"), "w").write(renamed)

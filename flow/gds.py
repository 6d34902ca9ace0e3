import os
import sys
import pya

technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["GDS_LEFS"].split()
lefdef.macro_layout_files = os.environ["GDS_CELLS"].split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# Every standard cell must have come from the kit's layouts; only the SRAMs stay abstract.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram") and cell.cell_index() != top.cell_index()]
if empty:
    print("gds: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

layout.write(os.environ["GDS_OUT"])
print("gds: wrote %s, top %s, %d cells" % (os.environ["GDS_OUT"], top.name, layout.cells()))

"""Write a GDS again without time stamps, so that the same layout gives the same bytes.

usage: write_gds.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: write_gds.py IN.gds OUT.gds")
source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
if layout.top_cell() is None:
    sys.exit(f"{source}: no top cell")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: {layout.top_cell().name}, {layout.cells()} cells, written without time stamps")

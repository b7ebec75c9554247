# usage: prefix_vias.py IN.gds OUT.gds PREFIX
# A GDS merge joins cells of the same name, so a hardened block's VIA_* cell
# would take on the shapes of the level above's via of that name, and the
# other way round. The block's via cells get a prefix of their own, and the
# file is written without time stamps, so that the same layout gives the
# same bytes.
import sys

import klayout.db as db

source, target, prefix = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
if not renamed:
    sys.exit(f"{source}: no VIA_ cell to rename")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: {renamed} via cells renamed with {prefix}")

import sys

import klayout.db as kdb

# DELIBERATE TEST BUG
# A rectangle of Active (11/0) in the top cell of the metal top's merged GDS, as if the fix had changed a base
# layer.
gds_file = sys.argv[1]
layout = kdb.Layout()
layout.read(gds_file)
top = layout.cell("atb_top")
if top is None:
    sys.exit(f"no cell atb_top in {gds_file}")
top.shapes(layout.layer(11, 0)).insert(kdb.Box(200000, 60000, 200500, 60500))
layout.write(gds_file)
print("added an Active rectangle to atb_top")

# ============================================================================
# topmetal2_box.py : deliberate test bug, TopMetal2 box in the release 1.5 GDS
# ============================================================================

import os
import sys

import klayout.db as db

GDS = "build/xpic_rls_fast/final.gds"

layout = db.Layout()
layout.read(GDS)
top = layout.top_cell()
srams = [layout.cell(index) for index in top.each_child_cell()
         if layout.cell(index).name.startswith("RM_IHPSG13_1P_64x64")]
if not srams:
    sys.exit(f"no 64x64 SRAM cell below {top.name} in {GDS}")

# TopMetal2 is 134/0 in the kit's layer map
srams[0].shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 2000, 2000))
layout.write(GDS + ".new.gds")
os.replace(GDS + ".new.gds", GDS)
print(f"TopMetal2 box in {srams[0].name} of {GDS}")

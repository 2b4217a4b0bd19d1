import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# LAYERS
# Signals stay on Metal1 to Metal5, and nothing of the block lies on TopMetal2, which belongs to the chip.
section = None
faults = []
with open(def_file) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words and words[0] in ("PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[:2] == ["END", section]:
            section = None
        elif section == "NETS" and ("TopMetal1" in words or "TopMetal2" in words):
            faults.append(f"line {number}: signal wire above Metal5")
        elif section in ("PINS", "SPECIALNETS") and "TopMetal2" in words:
            faults.append(f"line {number}: {section.lower()} on TopMetal2")
if faults:
    sys.exit(f"gds: {len(faults)} faults in {def_file}, first at {faults[0]}")

# READER
# The technology's options map the DEF layers. Its LEF paths would count from the DEF's folder, so they are given
# in full here, or the vias would be lost.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", name + ".lef")
                    for name in ["sg13g2_tech", "sg13g2_stdcell"] + macros]
config.read_lef_with_def = False

# Cells come from the kit's layouts alone, never from their LEF views.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(platform, "gds", name + ".gds") for name in ["sg13g2_stdcell"] + macros]

layout = db.Layout()
layout.read(def_file, options)

# CHECKS
# Every cell that the DEF places must have drawn content. Some cells inside the SRAM layouts are empty by design.
top = layout.top_cell()
missing = [layout.cell(index).name for index in top.each_child_cell()
           if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).bbox().empty()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")

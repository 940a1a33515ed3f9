# ibc_bank GDS merge

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top = "ibc_bank"

# Read the DEF with the platform's layer map
# Cells come in as empty placeholders, to be filled from the kit's GDS.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Fill the cells from the kit's GDS
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))
    print(f"gds: merged {name}")

# Check that only the SRAM is left without layout
# The kit ships no layout for the SRAM, so it stays an empty cell that sign-off
# treats as a black box.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if cell.name.startswith("fakeram_"):
            cell.clear()
            continue
        if cell.name != top:
            missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"gds: top cells {tops}, expected {top}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")

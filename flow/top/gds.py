# ibc_top GDS merge

import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
top = "ibc_top"
partition = "ibc_bank"

# Read the DEF with the platform's layer map
# Cells and the partition come in as empty placeholders, to be filled below.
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
] + [os.path.abspath(bank_lef)]
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Fill the partition and its cells from its own GDS
# Its vias are named by its own DEF and may clash with the top's, so a clash
# is read as a new cell. Placeholders are filled whatever the setting.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
layout.read(bank_gds, gds_options)
if layout.cell(partition) is None or layout.cell(partition).is_ghost_cell():
    print(f"gds: {bank_gds} holds no {partition}")
    sys.exit(1)
print(f"gds: merged {bank_gds}")

# Fill the remaining cells from the kit's GDS
# Cells already filled from the partition are kept as they are.
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name), gds_options)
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

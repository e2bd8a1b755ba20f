import os
import sys

import klayout.db as db

# The LEF files are given by absolute path. A technology file's relative paths count from the DEF's folder, and a
# DEF read from elsewhere then loses its vias with only a warning.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
technology = db.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]]
                    + os.environ["MACRO_LEFS"].split()]
lefdef.read_lef_with_def = True
# Pins and their labels on the purposes that the kit's decks read (pin 2, text 25), from the kit's layer map.
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")

# DEF
layout = db.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.cell(os.environ["DESIGN_TOP"])
if top is None:
    sys.exit(f"no cell {os.environ['DESIGN_TOP']} in {os.environ['FINAL_DEF']}")

# CELL LAYOUTS
# The cells that the DEF brought in are abstracts. They are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.environ["STDCELL_GDS"]] + os.environ["MACRO_GDS"].split():
    layout.read(path)

# TOP CELL ONLY
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top.name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    # The SRAMs' bit-cell placeholders are empty in the kit's GDS.
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_"):
        print(f"empty cell {cell.name}")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
print(f"{stream.cells()} cells, {vias} via cells")
if vias == 0:
    errors += 1
    print("no via cells: the DEF's vias were lost")
if errors:
    sys.exit(f"{errors} errors in the stream")
stream.write(os.environ["FINAL_GDS"])
print(f"wrote {os.environ['FINAL_GDS']}")

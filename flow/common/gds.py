# GDS of a routed level

import glob
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
results = os.environ["RESULTS"]
level = os.environ["LEVEL"]
srams = os.environ.get("SRAM_CELLS", "").split()
blocks = os.environ.get("BLOCKS", "").split()
abstracts = os.environ["ABSTRACTS"]

# Read the DEF with the platform's layer map; the LEFs are named by their full paths, because the
# technology file's own paths count from the DEF's folder and would lose the vias
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{sram}.lef" for sram in srams]
lef_files += [f"{abstracts}/{block}/views/{block}.lef" for block in blocks]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
print(f"Reading {results}/final.def")
layout.read(f"{results}/final.def", options)
top = layout.cell(level)

# Empty the cells that the LEFs drew, keeping the vias, and read the drawn cells in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_layouts = sorted(glob.glob(f"{platform}/gds/*.gds"))
cell_layouts += [f"{abstracts}/{block}/final.gds" for block in blocks]
for path in cell_layouts:
    print(f"Reading {path}")
    layout.read(path)

# Copy the top cell's tree alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(level).copy_tree(top)

# Stop on a cell without a layout; the kit's SRAMs (fakeram*) have none and stay empty as black
# boxes, also inside the partitions at the top
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            print(f"SRAM {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(1)

merged.write(f"{results}/final.gds")
print(f"Writing {results}/final.gds")

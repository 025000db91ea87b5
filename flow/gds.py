# GDS stream-out

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]
macros = os.environ["MACROS"].split()
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_FILE"]

# Read the DEF with the LEFs named in full, so that no path depends on the DEF's folder
lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lef_files += [f"{sram_dir}/lef/{macro}.lef" for macro in macros]
cell_gds = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram_dir}/gds/{macro}.gds" for macro in macros]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = f"{platform}/sg13g2.map"
config.produce_pins = True
config.produce_lef_pins = True
options.lefdef_config = config

print(f"GDS: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Replace each cell's LEF abstract by its layout from the cells' or the SRAMs' GDS
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}
replaced = set()
for path in cell_gds:
    source = db.Layout()
    source.read(path)
    for name in sorted(placed - replaced):
        source_cell = source.cell(name)
        if source_cell is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source_cell)
        replaced.add(name)
missing = placed - replaced
if missing:
    sys.exit(f"GDS: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

layout.write(gds_file)
print(f"GDS: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells", flush=True)

import os
import sys

import klayout.db as db

# ARGUMENTS
# The LEF files come before "--" and the cells' GDS files after it.
arguments = sys.argv[1:]
split = arguments.index("--")
def_file, gds_file, technology_file, map_file = arguments[:4]
lef_files = [os.path.abspath(path) for path in arguments[4:split]]
cell_files = [os.path.abspath(path) for path in arguments[split + 1:]]

# READER
# LEF paths are given whole, because the technology's own would count from the
# DEF's folder, and a DEF read without them loses its vias.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.abspath(map_file)
config.macro_layout_files = cell_files
config.macro_resolution_mode = 0
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)

# CHECKS
# Every instantiated cell must come from a GDS, not from its LEF outline. The
# SRAMs' bit-cell kit cells are empty in the kit's own GDS.
top = layout.top_cell()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
allowed = [name for name in empty if "BITKIT" in name]
missing = sorted(set(empty) - set(allowed))
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing[:20]))

# WRITER
# No dates in the library and structure headers, so that an unchanged layout
# gives the same file byte for byte and a sign-off run of it stays valid.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file} with top cell {top.name} and {layout.cells()} cells")

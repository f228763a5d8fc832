# GDS merge of a routed level

import os
import sys

import klayout.db as db


def env_list(name):
    return os.environ.get(name, "").split()


design = os.environ["FLOW_LEVEL"]
def_file = os.environ["FLOW_DEF"]
gds_file = os.environ["FLOW_GDS"]
lefs = [os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"]]
lefs += env_list("FLOW_MACRO_LEFS") + env_list("FLOW_LAYOUT_LEFS")
cell_gds = env_list("FLOW_GDS_CELLS")

# Read the DEF with the kit's layer map. Every cell that the DEF places is
# left as an empty ghost cell, which the cell layouts fill below.
print(f"merge_gds: reading {def_file}", flush=True)
tech = db.Technology()
tech.load(os.environ["FLOW_LAYER_TECH"])
options = tech.load_layout_options
layer_map = os.path.join(os.path.dirname(os.environ["FLOW_LAYER_TECH"]), options.lefdef_config.map_file)
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
print(f"merge_gds: {len(ghosts)} cells to fill from their layouts", flush=True)

# Fill the ghost cells. A cell that is already drawn keeps its first layout,
# so the kit's cells inside a partition's GDS are not drawn twice.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    print(f"merge_gds: reading {path}", flush=True)
    layout.read(path, cell_options)

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

# Keep the design's own tree alone; the cell libraries bring unused cells.
top = layout.cell(design)
if top is None:
    sys.exit(f"merge_gds: no top cell {design} in {def_file}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    sys.exit("merge_gds: more than one top cell left")

layout.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {layout.cells()} cells", flush=True)

# ============================================================================
# stream.py : final DEF merged with cell layouts into GDS
# ============================================================================

import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

block = os.environ["BLOCK"]
flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Hardened blocks come with their own GDS, read ahead of the cell libraries.
# The SRAM macros have none and stay as black boxes.
block_gds = []
if block == "coburg_me":
    lefs += [os.path.abspath("build/me_tile/me_tile.lef"), os.path.join(platform, "lef", "fakeram_256x64.lef")]
    block_gds = [os.path.abspath("build/me_tile/final.gds")]
black_boxes = ("fakeram_256x64",)

for path in lefs + cell_gds + block_gds:
    if not os.path.isfile(path):
        sys.exit(f"stream: {path} is missing")

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The .lyt names its LEF by a path relative to the DEF's folder, so the LEF
# list is given here in full and the .lyt serves for its layer map and
# reader settings
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(f"build/{block}/final.def", options)
top = layout.cell(block)
if top is None:
    sys.exit(f"stream: no cell {block} in the DEF")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in block_gds:
    layout.read(path)

libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or not cell.is_empty():
        continue
    for library in libraries:
        if library.has_cell(cell.name):
            mapping = db.LayerMapping()
            mapping.create_full(layout, library)
            cell.copy_shapes(library.cell(cell.name), mapping)
            break
    if cell.is_empty() and cell.name not in black_boxes:
        missing.append(cell.name)

if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

orphans = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"stream: cells outside the top: {' '.join(orphans[:20])}")

layout.write(f"build/{block}/final.gds")
print(f"stream: build/{block}/final.gds with {layout.cells()} cells")

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stream_gds.py : final GDS from the routed DEF and kit cells
# ---------------------------------------------------------------------------
# Run as: $PYTHON_EXE scripts/stream_gds.py DEF GDS
import json
import os
import re
import sys

import klayout.db as kdb

def_path, gds_path = sys.argv[1], sys.argv[2]
with open(os.environ.get("DESIGN_JSON", "design.json")) as handle:
    design = json.load(handle)
top_name = design["top"]

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lef_files = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(srams, "lef", macro + ".lef") for macro in design["macros"]]
gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(srams, "gds", macro + ".gds") for macro in design["macros"]]

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
# Every LEF is named by its absolute path. A path relative to the DEF's
# folder, as a technology file gives it, loses the signal vias with only a
# warning when the DEF is read from elsewhere.
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = kdb.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream_gds: {def_path} has no cell {top_name}")

# The LEF abstracts are emptied and filled from the kit's GDS below. Vias
# that the DEF defines stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ---------------------------------------------------------------------------
# Kit cells
# ---------------------------------------------------------------------------
for path in gds_files:
    layout.read(path)

streamed = kdb.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top_name)
streamed_top.copy_tree(top)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every cell that the DEF places has a layout. Some SRAM leaf cells are
# empty in the kit's own GDS and are not counted.
errors = 0
for index in streamed_top.each_child_cell():
    cell = streamed.cell(index)
    if cell.is_empty():
        print(f"stream_gds: cell {cell.name} has no GDS")
        errors += 1

# Each via layer of the map must carry cuts, or the vias were lost.
via_layers = {}
with open(layer_map) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and re.fullmatch(r"Via[1-4]", fields[0]) and "VIA" in fields[1].split(","):
            via_layers[fields[0]] = (int(fields[2]), int(fields[3]))
for name, (number, datatype) in sorted(via_layers.items()):
    index = streamed.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = streamed_top.begin_shapes_rec(index)
        while not shapes.at_end() and count < 1000:
            count += 1
            shapes.next()
    if count == 0:
        print(f"stream_gds: no {name} cuts in the layout")
        errors += 1
    else:
        print(f"stream_gds: {name} ({number}/{datatype}) present")

if errors:
    sys.exit(f"stream_gds: {errors} errors, {gds_path} not written")
streamed.write(gds_path)
print(f"stream_gds: wrote {gds_path} with {streamed.cells()} cells")

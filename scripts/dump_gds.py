#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# dump_gds.py : canonical text dump of a GDS layout
# ---------------------------------------------------------------------------
# Run as: $PYTHON_EXE scripts/dump_gds.py GDS DUMP [--full]
#
# Each cell gets one line a layer with its shape count and a hash of its
# sorted shapes, and the placements of its child cells in sorted order.
# With --full the shapes of the top cell are written out too. The library
# header, which holds the time of writing, is left out.
import hashlib
import sys

import klayout.db as kdb

arguments = [argument for argument in sys.argv[1:] if argument != "--full"]
full = "--full" in sys.argv[1:]
if len(arguments) != 2:
    sys.exit("usage: dump_gds.py GDS DUMP [--full]")
gds_path, dump_path = arguments

layout = kdb.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"dump_gds: {gds_path} has {len(tops)} top cells")
top = tops[0]


def shape_text(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return f"other {shape}"


layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))

with open(dump_path, "w") as out:
    out.write(f"dbu {layout.dbu}\n")
    out.write(f"top {top.name}\n")
    for cell in sorted(layout.each_cell(), key=lambda item: item.name):
        out.write(f"cell {cell.name} bbox {cell.bbox()}\n")

        # Shapes, hashed by layer
        for index in layers:
            shapes = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            if not shapes:
                continue
            info = layout.get_info(index)
            digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
            out.write(f"  layer {info.layer}/{info.datatype} shapes {len(shapes)} sha256 {digest}\n")
            if full and cell.cell_index() == top.cell_index():
                out.writelines(f"    {text}\n" for text in shapes)

        # Child placements
        placements = sorted(f"  place {layout.cell(child.cell_index).name} {child.cplx_trans} "
                            f"array {child.na}x{child.nb} {child.a} {child.b}"
                            for child in cell.each_inst())
        out.writelines(line + "\n" for line in placements)

print(f"dump_gds: {gds_path} -> {dump_path}, {layout.cells()} cells, {len(layers)} layers")

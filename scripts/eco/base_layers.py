"""Digest of a GDS's base layers: the layers under M1, which a metal-only
change must leave as they are.

Each cell's digest covers its own shapes on those layers and the digests and
placements of the child instances that hold any, so via cells and other
metal-only content do not count. Usage: base_layers.py GDS TOPCELL
"""
import hashlib
import sys

import klayout.db as kdb

# well, fin, gate, dummy gate, gate cut, active, n and p select, LIG, LISD, V0
BASE_LAYERS = [(1, 0), (2, 0), (7, 0), (8, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0), (17, 0), (18, 0)]


def cell_digest(layout, cell, layers, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    parts = []
    for number, layer in layers:
        shapes = sorted(str(shape.polygon) for shape in cell.shapes(layer).each() if shape.polygon is not None)
        if shapes:
            parts.append(f"layer {number}")
            parts.extend(shapes)
    children = []
    for inst in cell.each_inst():
        child = cell_digest(layout, layout.cell(inst.cell_index), layers, memo)
        if child:
            children.append(f"{child} {inst.cell_inst}")
    parts.extend(sorted(children))
    digest = hashlib.sha256("\n".join(parts).encode()).hexdigest() if parts else ""
    memo[cell.cell_index()] = digest
    return digest


def main():
    gds, top_name = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"base_layers: no cell {top_name} in {gds}")
    layers = []
    for number, datatype in BASE_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            layers.append((f"{number}/{datatype}", index))
    if len(layers) < 8:
        sys.exit(f"base_layers: only {len(layers)} base layers found in {gds}")
    digest = cell_digest(layout, top, layers, {})
    print(f"base layers {' '.join(number for number, _ in layers)}")
    print(f"sha256 {digest}")


main()

"""GDS of a made test case: the platform's cell layouts placed as an
instance list of scripts/eco/instances.tcl gives them.

  case_gds.py INSTANCES CELL_GDS TOP OUT [LAYER X1 Y1 X2 Y2]

The optional box (LAYER as number/datatype, corners in nm) is drawn in the
top cell as an extra shape.
"""
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) not in (5, 10):
        sys.exit(__doc__)
    instances, cell_gds, top_name, out = sys.argv[1:5]
    layout = kdb.Layout()
    layout.read(cell_gds)
    top = layout.create_cell(top_name)

    with open(instances) as handle:
        for line in handle:
            name, master, x, y, orient = line.split()[:5]
            cell = layout.cell(master)
            if cell is None:
                sys.exit(f"case_gds: no layout of {master} in {cell_gds}")
            if orient != "R0":
                sys.exit(f"case_gds: {name} is placed {orient}, and only R0 is drawn")
            top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(int(x) / 1000, int(y) / 1000)))

    if len(sys.argv) == 10:
        number, datatype = (int(value) for value in sys.argv[5].split("/"))
        x1, y1, x2, y2 = (int(value) / 1000 for value in sys.argv[6:10])
        top.shapes(layout.layer(number, datatype)).insert(kdb.DBox(x1, y1, x2, y2))

    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)


main()

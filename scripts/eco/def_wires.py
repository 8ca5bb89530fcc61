"""Regular wiring of a DEF's nets, for the metal-only ECO.

  def_wires.py rects DEF SKIP     every RECT patch of the nets not named in
                                  the file SKIP, as absolute boxes:
                                  NET LAYER X1 Y1 X2 Y2
  def_wires.py wires DEF NETS     the wiring of each net named in the file
                                  NETS, one routing step a line (net, path,
                                  point, via, rect, end), for eco/splice.tcl
  def_wires.py extend WIRES EXT   the file WIRES with each line-end
                                  extension of the file EXT (eco/extend.tcl:
                                  NET LAYER X Y DX1 DY1 DX2 DY2) added to
                                  its net as a path of one point and a RECT
  def_wires.py patches WIRES      every RECT patch of the file WIRES (the
                                  output of wires), as rects gives them
  def_wires.py boxes WIRES        boxes that cover every wire of the file
                                  WIRES (the output of wires), 0.5 um wider
                                  on each side, for the router's own check in
                                  eco/drc.tcl: X1 Y1 X2 Y2 a line

Coordinates stay in the DEF's units, which equal the database's. A wiring
element that this reader does not know (MASK, VIRTUAL, TAPER, STYLE, a via
orientation, and TAPER in a carried net) stops it with an error rather
than being dropped.
"""
import sys


def net_entries(path):
    """Yields (name, tokens) for each entry of the NETS section."""
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            entry.extend(line.split())
            if entry and entry[-1] == ";":
                if entry[0] != "-":
                    sys.exit(f"def_wires: cannot read the net entry {' '.join(entry[:4])}")
                yield entry[1], entry[2:-1]
                entry = []
    if not inside:
        sys.exit(f"def_wires: {path} has no NETS section")
    sys.exit(f"def_wires: {path} ends inside its NETS section")


def wiring(name, tokens):
    """Routing steps of a net's + ROUTED (or FIXED, COVER) wiring."""
    steps = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
            break
        index += 1
    else:
        return steps
    expect_layer = True
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if expect_layer:
            steps.append(("path", token))
            expect_layer = False
            index += 1
            continue
        if token == "NEW":
            expect_layer = True
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                sys.exit(f"def_wires: net {name}: cannot read the point {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            steps.append(("point", x, y, *[int(value) for value in values[2:]]))
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                sys.exit(f"def_wires: net {name}: cannot read a RECT")
            steps.append(("rect", *[int(value) for value in tokens[index + 2:index + 6]]))
            index += 7
            continue
        if token == "TAPER":
            steps.append(("taper",))
            index += 1
            continue
        if token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE", "SHAPE"):
            sys.exit(f"def_wires: net {name}: the wiring element {token} is not read")
        if token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            sys.exit(f"def_wires: net {name}: a via orientation is not read")
        steps.append(("via", token))
        index += 1
    return steps


def boxes(path, margin):
    """Each segment's box, widened by margin and merged with a neighbour
    where the merged box is at most 1.3 times their areas together."""
    found = []
    last = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in ("net", "path"):
                last = None
            elif fields[0] == "point":
                point = (int(fields[1]), int(fields[2]))
                ends = (last or point, point)
                found.append((min(p[0] for p in ends) - margin, min(p[1] for p in ends) - margin,
                              max(p[0] for p in ends) + margin, max(p[1] for p in ends) + margin))
                last = point

    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1])

    merged = True
    while merged:
        merged = False
        kept = []
        for box in found:
            for index, other in enumerate(kept):
                union = (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))
                if area(union) <= 1.3 * (area(box) + area(other)):
                    kept[index] = union
                    merged = True
                    break
            else:
                kept.append(box)
        found = kept
    return found


def extend(wires_path, extensions_path):
    """The wiring file with the extensions added before each net's end."""
    added = {}
    with open(extensions_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 8:
                sys.exit(f"def_wires: cannot read the extension '{line.strip()}'")
            added.setdefault(fields[0], []).append(fields[1:])
    current = None
    used = set()
    with open(wires_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "net":
                current = fields[1]
            elif fields[0] == "end" and current in added:
                for layer, x, y, *rect in added[current]:
                    print("path", layer)
                    print("point", x, y)
                    print("rect", *rect)
                used.add(current)
            print(line, end="")
    if used != set(added):
        sys.exit(f"def_wires: extensions of {len(set(added) - used)} nets found no wiring, "
                 f"such as {sorted(set(added) - used)[0]}")


def absolute_rects(steps):
    """Each RECT of a net's routing steps as (layer, x1, y1, x2, y2): the
    rectangle is relative to the path's last point."""
    layer = None
    point = None
    for step in steps:
        if step[0] == "path":
            layer = step[1]
        elif step[0] == "point":
            point = step[1:3]
        elif step[0] == "rect":
            x1, y1, x2, y2 = step[1:]
            yield layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2


def wires_file(path):
    """Yields (name, steps) for each net of a wires file."""
    name = None
    steps = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "net":
                name, steps = fields[1], []
            elif fields[0] == "end":
                yield name, steps
            elif fields[0] in ("point", "rect"):
                steps.append((fields[0], *[int(value) for value in fields[1:]]))
            else:
                steps.append(tuple(fields))


def names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "boxes":
        for box in boxes(sys.argv[2], 500):
            print(*box)
        return
    if len(sys.argv) == 3 and sys.argv[1] == "patches":
        for name, steps in wires_file(sys.argv[2]):
            for rect in absolute_rects(steps):
                print(name, *rect)
        return
    if len(sys.argv) == 4 and sys.argv[1] == "extend":
        extend(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 4 or sys.argv[1] not in ("rects", "wires"):
        sys.exit(__doc__)
    command, def_path, list_path = sys.argv[1:]
    listed = names(list_path)
    found = set()
    for name, tokens in net_entries(def_path):
        if command == "rects":
            if name in listed:
                continue
            for rect in absolute_rects(wiring(name, tokens)):
                print(name, *rect)
        elif name in listed:
            found.add(name)
            print("net", name)
            for step in wiring(name, tokens):
                if step[0] == "taper":
                    sys.exit(f"def_wires: net {name}: a taper to the default rule is not carried")
                print(*step)
            print("end")
    if command == "wires" and found != listed:
        sys.exit(f"def_wires: {len(listed - found)} listed nets are not in {def_path}, such as {sorted(listed - found)[0]}")


main()

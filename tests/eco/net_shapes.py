"""Routing of each net in two DEFs of one design, compared for the ECO tests.

  net_shapes.py others A B NETS   every net not named in the file NETS has
                                  the same routing in A and B
  net_shapes.py listed A B NETS   every net named in NETS has the same
                                  routing in A and B
  net_shapes.py wired DEF NETS    the nets with regular wiring in DEF are
                                  exactly those named in NETS

Wires and RECTs are compared as merged areas on each layer, drawn by
KLayout's DEF reader (with TECH_LEF and SC_LEF), so that a regular wire and
the special wire that holds it compare equal when they cover the same area.
That reader does not name the net of a via, so vias are compared as via
name and place, read from the DEF's text. Net names are compared without
their escapes, since that reader drops them. Each difference is printed, and
the exit status is 1 if there is any.
"""
import os
import sys

import klayout.db as kdb


def plain(name):
    return name.replace("\\", "")


def entries(path, section):
    """Yields (name, tokens) for each entry of a NETS or SPECIALNETS section."""
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            entry.extend(line.split())
            if entry and entry[-1] == ";":
                yield plain(entry[1]), entry[2:-1]
                entry = []


def vias(tokens):
    """(via, x, y) of every via in an entry's wiring."""
    found = []
    wiring = False
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            wiring = keyword in ("ROUTED", "FIXED", "COVER", "SHIELD") or (wiring and keyword == "SHAPE")
            index += 2
        elif not wiring:
            index += 1
        elif token in ("(", "RECT"):
            start = index + 1 if token == "(" else index + 2
            close = tokens.index(")", start)
            if token == "(":
                x, y = tokens[start:start + 2]
                point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            index = close + 1
            if token == "(" and index < len(tokens) and tokens[index] not in ("(", "NEW", "RECT", "+"):
                found.append((tokens[index], *point))
                index += 1
        else:
            index += 1
    return found


def net_vias(path):
    found = {}
    for section in ("NETS", "SPECIALNETS"):
        for name, tokens in entries(path, section):
            found.setdefault(name, []).extend(vias(tokens))
    return {name: sorted(placed) for name, placed in found.items()}


def net_areas(path):
    """{(net, layer): merged region} of every wire and RECT."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]]
    config.produce_net_names = True
    config.net_property_name = 1
    layout.read(path, options)
    top = layout.top_cell()
    areas = {}
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            net = shape.property(1)
            if net is not None:
                areas.setdefault((net, layout.get_info(layer).name), kdb.Region()).insert(shape.polygon)
    for region in areas.values():
        region.merge()
    return areas


def wired(path, named):
    found = set()
    for name, tokens in entries(path, "NETS"):
        if any(tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")
               for index in range(len(tokens) - 1)):
            found.add(name)
    for name in sorted(found - named):
        print(f"{name}: regular wiring, but not named")
    for name in sorted(named - found):
        print(f"{name}: named, but no regular wiring")
    return len(found ^ named)


def compare(first, second, chosen):
    differences = 0
    first_areas = net_areas(first)
    second_areas = net_areas(second)
    for key in sorted(set(first_areas) | set(second_areas)):
        if not chosen(key[0]):
            continue
        extra = first_areas.get(key, kdb.Region()) ^ second_areas.get(key, kdb.Region())
        if not extra.is_empty():
            box = extra.bbox()
            print(f"{key[0]} {key[1]}: the wires differ over {extra.area()} nm2 within "
                  f"{box.left} {box.bottom} {box.right} {box.top}")
            differences += 1
    first_vias = net_vias(first)
    second_vias = net_vias(second)
    for name in sorted(set(first_vias) | set(second_vias)):
        if not chosen(name):
            continue
        for via, x, y in sorted(set(first_vias.get(name, [])) ^ set(second_vias.get(name, []))):
            where = first if (via, x, y) in first_vias.get(name, []) else second
            print(f"{name}: via {via} at {x} {y} only in {where}")
            differences += 1
    return differences


def names(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "wired":
        if wired(sys.argv[2], names(sys.argv[3])):
            sys.exit(f"net_shapes: the nets with regular wiring in {sys.argv[2]} are not those named")
        return
    if len(sys.argv) != 5 or sys.argv[1] not in ("others", "listed"):
        sys.exit(__doc__)
    command, first, second, list_path = sys.argv[1:]
    named = names(list_path)
    if command == "others":
        differences = compare(first, second, lambda name: name not in named)
    else:
        differences = compare(first, second, lambda name: name in named)
    if differences:
        sys.exit(f"net_shapes: {first} and {second} differ")


main()

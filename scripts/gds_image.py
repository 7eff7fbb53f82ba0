"""Picture of a routed level from its GDS: cells, SRAM outlines and block edges.

usage: gds_image.py LAYOUT.gds OUT.png WIDTH MACRO_LEF... [--block CELL]...

The kit's SRAMs have no layout, so their outlines are drawn from the SIZE of
each LEF macro at every placement of the empty cell of that name.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

CELLS = (98, 0)
MARKS = (10000, 0)
EDGES = (10001, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("no MACRO with a SIZE in " + " ".join(paths))
    return sizes


def outline(layout, top, names, layer, sizes=None):
    count = 0
    shapes = top.shapes(layer)
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.name not in names:
            continue
        if sizes is None:
            box = cell.dbbox()
        else:
            width, height = sizes[cell.name]
            box = db.DBox(0, 0, width, height)
        iterator = top.begin_instances_rec()
        iterator.targets = [index]
        while not iterator.at_end():
            trans = iterator.trans() * iterator.inst_trans()
            shapes.insert(box.transformed(trans.to_itrans(layout.dbu)).to_itype(layout.dbu))
            count += 1
            iterator.next()
    return count


def main():
    arguments = sys.argv[1:]
    blocks = []
    while "--block" in arguments:
        at = arguments.index("--block")
        blocks.append(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) < 4:
        sys.exit(__doc__)
    source, target, width = arguments[0], arguments[1], int(arguments[2])
    sizes = lef_sizes(arguments[3:])

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"{source}: no top cell")
    if layout.find_layer(*CELLS) is None:
        sys.exit(f"{source}: no cell layer {CELLS[0]}/{CELLS[1]}")
    macros = outline(layout, top, set(sizes), layout.layer(*MARKS), sizes)
    edges = outline(layout, top, set(blocks), layout.layer(*EDGES))
    if macros == 0:
        sys.exit(f"{source}: no placement of {', '.join(sorted(sizes))}")
    if edges != len(blocks) and blocks and edges == 0:
        sys.exit(f"{source}: no placement of {', '.join(blocks)}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for (layer, datatype), colour, stipple in ((CELLS, 0xb0b0b0, 0), (MARKS, 0x3090ff, 5), (EDGES, 0xffd040, 1)):
        props = lay.LayerProperties()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = stipple
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(target, width, max(1, round(width * box.height() / box.width())))
    print(f"{target}: {macros} SRAM outlines, {edges} block edges")


if __name__ == "__main__":
    main()

import sys

import klayout.db as db

METAL1 = (8, 0)
METAL3 = (30, 0)
METAL5 = (67, 0)
TOPMETAL2 = (134, 0)


def pair(top, layout, layer, width, length, gap, y):
    shapes = top.shapes(layout.layer(*layer))
    shapes.insert(db.DBox(0, y, length, y + width))
    shapes.insert(db.DBox(0, y + width + gap, length, y + 2 * width + gap))


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("wide_spacing")


def write(path, close):
    layout, top = new_layout()
    # line pairs over each rule's width and run, at a gap under each rule's space or at it
    pair(top, layout, METAL1, 0.4, 2.0, 0.2 if close else 0.22, 0.0)
    pair(top, layout, METAL3, 0.5, 2.0, 0.22 if close else 0.24, 0.0)
    pair(top, layout, METAL5, 11.0, 20.0, 0.5 if close else 0.6, 0.0)
    pair(top, layout, TOPMETAL2, 12.0, 100.0, 2.0 if close else 5.0, 50.0)
    layout.write(path)


def write_bare(path):
    layout, top = new_layout()
    top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(0, 0, 100, 12))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/close.gds", True)
write(f"{folder}/apart.gds", False)
# no Metal1, as a layout read from the wrong cell would be
write_bare(f"{folder}/bare.gds")

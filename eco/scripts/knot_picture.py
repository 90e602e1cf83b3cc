# makes runs/eco1-knot.png, the route knot of release 1.1 in the backscatter table, from the routed ECO database:
#   openroad -python -exit eco/scripts/knot_picture.py --odb build/eco1/flow/eco1_droute.odb \
#     --markers build/eco1/flow/reports/eco1_drt_violations.rpt --nets build/eco1/flow/eco1_nets.txt --out runs/eco1-knot.png
import argparse
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--markers", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", default="180,540,280,640")
args = parser.parse_args()

window = [float(value) for value in args.window.split(",")]
changed = set(line.strip() for line in open(args.nets) if line.strip())

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def clip(box):
    result = [max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3])]
    if result[0] < result[2] and result[1] < result[3]:
        return result
    return None


layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("knot")
styles = {
    "cell": (0x9E9E9E, 0x757575, 1, 1),
    "supply": (0x8E24AA, 0x8E24AA, 1, 1),
    "eco": (0xFB8C00, 0xE65100, 0, 1),
    "changed": (0x43A047, 0x43A047, 0, 1),
    "clock": (0x1E88E5, 0x1E88E5, 0, 1),
    "marker": (0xE53935, 0xE53935, 1, 3),
    "frame": (0x000000, 0x000000, 1, 1),
}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}


def add(name, box):
    top.shapes(layers[name]).insert(kdb.DBox(*box))


# cells
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller():
        continue
    rect = inst.getBBox()
    box = [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]
    if clip(box):
        add("eco" if "eco1_" in inst.getName() else "cell", clip(box))

# via stacks of the supply stripes
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = [sbox.xMin() / dbu, sbox.yMin() / dbu, sbox.xMax() / dbu, sbox.yMax() / dbu]
            if sbox.isVia() and clip(box):
                add("supply", clip(box))

# wires of the changed nets and of the double-width clock nets
# TopMetal1 is left out, because its 1.64 um wires of the changed nets would hide the layers below.
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if net.getName() in changed:
        name = "changed"
    elif net.getNonDefaultRule() is not None:
        name = "clock"
    else:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if not shape.shape.isSegment() or shape.shape.getTechLayer().getName() == "TopMetal1":
                continue
            rect = shape.shape.getBox()
            box = [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]
            if clip(box):
                add(name, clip(box))

# router markers
# A marker is often a fraction of a micron wide, so each one is drawn at least 1.6 um square to stay visible.
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for line in open(args.markers):
    found = pattern.search(line)
    if not found:
        continue
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    half = max(0.8, (x1 - x0) / 2, (y1 - y0) / 2)
    add("marker", [x - half, y - half, x + half, y + half])

add("frame", window)

# legend above the window
labels = {
    "cell": "cell",
    "eco": "new eco1 cell",
    "supply": "supply via stack",
    "clock": "double-width clock wire",
    "changed": "changed net wire",
    "marker": "router marker",
}
for index, name in enumerate(labels):
    x = window[0] + (index % 3) * (window[2] - window[0]) / 3
    y = window[3] + 7 - (index // 3) * 4.5
    add(name, [x, y, x + 2.5, y + 2.5])
    top.shapes(layers["frame"]).insert(kdb.DText(labels[name], kdb.DTrans(x + 4, y)))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "2.2")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "knot"
for name in ["cell", "supply", "eco", "changed", "clock", "marker", "frame"]:
    fill, frame, dither, width = styles[name]
    info = layout.get_info(layers[name])
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(kdb.DBox(window[0] - 1, window[1] - 1, window[2] + 1, window[3] + 11))
view.save_image(args.out, 900, 1010)

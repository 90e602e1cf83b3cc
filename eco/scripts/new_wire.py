import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--knot", default="195,555,265,625", help="x1,y1,x2,y2 in um")
parser.add_argument("--long", type=float, default=200.0, help="half-perimeter in um above which a net counts as long")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


start = load(args.start)
eco = load(args.eco)
units = eco.getDbUnitsPerMicron()
knot = [float(value) * units for value in args.knot.split(",")]


def pin_box(net):
    xs = []
    ys = []
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"):
            continue
        box = iterm.getInst().getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def half_perimeter(box):
    return 0.0 if box is None else (box[2] - box[0] + box[3] - box[1]) / units


def in_knot(box):
    if box is None:
        return 0.0
    x1, y1, x2, y2 = max(box[0], knot[0]), max(box[1], knot[1]), min(box[2], knot[2]), min(box[3], knot[3])
    if x1 > x2 or y1 > y2:
        return 0.0
    return (x2 - x1 + y2 - y1) / units


def pins_in_knot(net):
    count = 0
    for iterm in net.getITerms():
        x, y = iterm.getInst().getLocation()
        if knot[0] <= x <= knot[2] and knot[1] <= y <= knot[3]:
            count += 1
    return count


names = [line.strip() for line in open(args.nets) if line.strip()]
new_wire = 0.0
knot_wire = 0.0
knot_nets = 0
knot_pins = 0
long_nets = []
for name in names:
    net = eco.findNet(name)
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    before = start.findNet(name)
    box = pin_box(net)
    added = half_perimeter(box) - (half_perimeter(pin_box(before)) if before is not None else 0.0)
    new_wire += max(added, 0.0)
    inside = in_knot(box) - (in_knot(pin_box(before)) if before is not None else 0.0)
    if inside > 0:
        knot_wire += inside
        knot_nets += 1
    knot_pins += pins_in_knot(net) - (pins_in_knot(before) if before is not None else 0)
    if added > args.long:
        long_nets.append((added, name))
print(f"new_wire: {len(names)} nets, {new_wire:.0f} um of new half-perimeter, {len(long_nets)} nets over {args.long:.0f} um")
print(f"new_wire: knot box {args.knot} um: {knot_nets} nets with new half-perimeter inside, {knot_wire:.0f} um, {knot_pins} new pins inside")
for added, name in sorted(long_nets, reverse=True)[:40]:
    print(f"long {added:.0f} um {name}")

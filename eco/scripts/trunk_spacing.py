"""Spacing between the clock trunks of an ECO's layout and the wires that the ECO laid.

The requirements put every clock net above the leaf buffers at double width and spacing. An
ECO's route keeps most of 1.0's trunks, lays some trunks again and lays the changed nets. This
check reads the ECO's routed database and 1.0's final database and, on every layer of the
rule, measures the distance from each double-width segment of a trunk to each shape of
another net: for a trunk whose wire is 1.0's, the shapes of nets whose wire is not 1.0's (new,
or laid again); for a trunk that the ECO laid again, the shapes of every other net. A distance
of at least the rule's spacing passes; a shape closer than that fails. The trunk check
(scripts/check_clock_ndr.tcl) covers the widths.
"""
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="1.0's final database")
parser.add_argument("--eco", required=True, help="the ECO's routed database")
parser.add_argument("--rule", default="clock_double")
parser.add_argument("--show", type=int, default=10)
args = parser.parse_args()


def fail(message):
    print(f"trunk spacing: FAIL {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:  # a database that cannot be read is a failure, not a pass
        fail(f"cannot read {path}: {error}")
    if db.getChip() is None:
        fail(f"no design in {path}")
    return db.getChip().getBlock()


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.count()))


def shapes(net):
    """(layer name, x0, y0, x1, y1) of each wire shape of a net, vias as their metal boxes"""
    result = []
    wire = net.getWire()
    if wire is None:
        return result
    for boxes in iterate(wire):
        result.extend(boxes)
    return result


def iterate(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                yield [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                continue
            via = shape.getTechVia() or shape.getVia()
            if via is None:
                fail("a via shape without a definition")
            # the via's metal boxes, moved to the via's point on the wire
            x = path_shape.point.getX()
            y = path_shape.point.getY()
            boxes = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            yield boxes


start = load(args.start)
eco = load(args.eco)
tech = eco.getDb().getTech()
rule = eco.findNonDefaultRule(args.rule)
if rule is None:
    fail(f"no rule {args.rule} in {args.eco}")
spacing = {}
wide = {}
for layer in tech.getLayers():
    if layer.getType() != "ROUTING":
        continue
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        continue
    spacing[layer.getName()] = layer_rule.getSpacing()
    wide[layer.getName()] = layer_rule.getWidth()
if not spacing:
    fail(f"{args.rule} has no layer entries")

kept = []
laid_trunks = []
laid = []
others = []
for net in eco.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getWire() is None:
        continue
    before = start.findNet(net.getName())
    same = before is not None and wire_data(before) == wire_data(net)
    if net.getNonDefaultRule() is not None:
        (kept if same else laid_trunks).append(net)
    others.append((net, not same))
    if not same:
        laid.append(net)
if not kept and not laid_trunks:
    fail("no trunk with a wire, nothing to measure")

# buckets of the shapes on each layer: every shape, and the laid ones apart
bucket = 5000
grid_all = {}
grid_laid = {}
laid_shapes = 0
for net, is_laid in others:
    name = net.getName()
    for layer, x0, y0, x1, y1 in shapes(net):
        if layer not in spacing:
            continue
        laid_shapes += is_laid
        entry = (x0, y0, x1, y1, name)
        for bx in range(x0 // bucket, x1 // bucket + 1):
            for by in range(y0 // bucket, y1 // bucket + 1):
                grid_all.setdefault((layer, bx, by), []).append(entry)
                if is_laid:
                    grid_laid.setdefault((layer, bx, by), []).append(entry)

units = eco.getDbUnitsPerMicron()
segments = 0
close = []
seen = set()
for trunks, grid, kind in ((kept, grid_laid, "kept"), (laid_trunks, grid_all, "laid again")):
    for net in trunks:
        own = net.getName()
        for layer, x0, y0, x1, y1 in shapes(net):
            if layer not in spacing or min(x1 - x0, y1 - y0) < wide[layer]:
                continue
            segments += 1
            need = spacing[layer]
            for bx in range((x0 - need) // bucket, (x1 + need) // bucket + 1):
                for by in range((y0 - need) // bucket, (y1 + need) // bucket + 1):
                    for a0, b0, a1, b1, other in grid.get((layer, bx, by), []):
                        if other == own:
                            continue
                        gap_x = max(a0 - x1, x0 - a1, 0)
                        gap_y = max(b0 - y1, y0 - b1, 0)
                        gap = (gap_x ** 2 + gap_y ** 2) ** 0.5
                        if gap < need:
                            key = (own, other, layer, a0, b0, a1, b1)
                            if key in seen:
                                continue
                            seen.add(key)
                            close.append((gap / units, need / units, layer, own, kind, other, a0 / units, b0 / units))

print(f"trunks that keep 1.0's wire: {len(kept)}, trunks laid again: {len(laid_trunks)}, "
      f"double-width segments: {segments}; nets laid by the ECO: {len(laid)}, "
      f"their shapes on the rule's layers: {laid_shapes}")
if close:
    for gap, need, layer, trunk, kind, other, x, y in sorted(close)[:args.show]:
        print(f"  {trunk} ({kind}) to {other} on {layer}: {gap:.3f} um, rule {need:.3f} um, at ({x:.2f}, {y:.2f})")
    fail(f"{len(close)} shapes closer to a trunk's double-width segment than the rule's spacing")
print("trunk spacing: PASS no laid shape within the rule's spacing of a trunk's double-width segment")

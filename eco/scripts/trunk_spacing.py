"""Spacing between the clock trunks that an ECO kept and the wires that it laid.

The requirements put every clock net above the leaf buffers at double width and spacing. An
ECO's route keeps 1.0's trunks and lays the changed nets; this check reads the ECO's routed
database and 1.0's final database and, on every layer of the rule, measures the distance from
each double-width segment of a trunk whose wire is 1.0's to each shape of a net whose wire is
not 1.0's (new, or laid again). A distance of at least the rule's spacing passes; a shape
closer than that fails. The trunk check (scripts/check_clock_ndr.tcl) covers the widths.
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
laid = []
for net in eco.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if net.getWire() is None:
        continue
    before = start.findNet(net.getName())
    same = before is not None and wire_data(before) == wire_data(net)
    if net.getNonDefaultRule() is not None and same:
        kept.append(net)
    elif not same:
        laid.append(net)
if not kept:
    fail("no trunk keeps 1.0's wire, nothing to measure")

# buckets of the laid shapes on each layer
bucket = 20000
grid = {}
laid_shapes = 0
for net in laid:
    for layer, x0, y0, x1, y1 in shapes(net):
        if layer not in spacing:
            continue
        laid_shapes += 1
        for bx in range((x0 - 1000) // bucket, (x1 + 1000) // bucket + 1):
            for by in range((y0 - 1000) // bucket, (y1 + 1000) // bucket + 1):
                grid.setdefault((layer, bx, by), []).append((x0, y0, x1, y1, net.getName()))

units = eco.getDbUnitsPerMicron()
segments = 0
close = []
seen = set()
for net in kept:
    for layer, x0, y0, x1, y1 in shapes(net):
        if layer not in spacing or min(x1 - x0, y1 - y0) < wide[layer]:
            continue
        segments += 1
        need = spacing[layer]
        for bx in range((x0 - need) // bucket, (x1 + need) // bucket + 1):
            for by in range((y0 - need) // bucket, (y1 + need) // bucket + 1):
                for a0, b0, a1, b1, other in grid.get((layer, bx, by), []):
                    gap_x = max(a0 - x1, x0 - a1, 0)
                    gap_y = max(b0 - y1, y0 - b1, 0)
                    gap = (gap_x ** 2 + gap_y ** 2) ** 0.5
                    if gap < need:
                        key = (net.getName(), other, layer, a0, b0, a1, b1)
                        if key in seen:
                            continue
                        seen.add(key)
                        close.append((gap / units, need / units, layer, net.getName(), other, a0 / units, b0 / units))

print(f"trunks that keep 1.0's wire: {len(kept)}, double-width segments: {segments}; "
      f"nets laid by the ECO: {len(laid)}, shapes on the rule's layers: {laid_shapes}")
if close:
    for gap, need, layer, trunk, other, x, y in sorted(close)[:args.show]:
        print(f"  {trunk} to {other} on {layer}: {gap:.3f} um, rule {need:.3f} um, at ({x:.2f}, {y:.2f})")
    fail(f"{len(close)} shapes of laid nets closer to a kept trunk than the rule's spacing")
print(f"trunk spacing: PASS no shape of a laid net within the rule's spacing of a kept trunk's double-width segment")

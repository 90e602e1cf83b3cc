import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--rule", action="store_true", help="only nets with a non-default rule")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def pins(net):
    """every pin of a net, with the place and cell of its instance"""
    result = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        location = inst.getLocation()
        result.append((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(), location[0], location[1], inst.getOrient()))
    for bterm in net.getBTerms():
        result.append(("port", bterm.getName()))
    return sorted(result)


def wire(net):
    """the opcodes and data of a net's wire"""
    routed = net.getWire()
    if routed is None:
        return None
    return tuple((routed.getOpcode(index), routed.getData(index)) for index in range(routed.count()))


# nets that are new, have changed pins, or whose wire is not the start's
start = load(args.start)
eco = load(args.eco)
listed = []
counts = {"new": 0, "pins": 0, "wire": 0}
for net in eco.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if args.rule and net.getNonDefaultRule() is None:
        continue
    before = start.findNet(net.getName())
    if before is None:
        kind = "new"
    elif pins(before) != pins(net):
        kind = "pins"
    elif wire(before) != wire(net):
        kind = "wire"
    else:
        continue
    counts[kind] += 1
    listed.append(net.getName())
with open(args.out, "w") as out:
    for name in listed:
        out.write(name + "\n")
print(f"rerouted_nets: {len(listed)} nets to route ({counts['new']} new, {counts['pins']} with changed pins, "
      f"{counts['wire']} with a wire that is not the start's)")

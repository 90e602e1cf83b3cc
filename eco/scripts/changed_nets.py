import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--out", required=True)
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


start = load(args.start)
eco = load(args.eco)
changed = []
new = 0
for net in eco.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    before = start.findNet(net.getName())
    if before is None:
        new += 1
        changed.append(net.getName())
    elif pins(before) != pins(net):
        changed.append(net.getName())
gone = [net.getName() for net in start.getNets() if net.getSigType() not in ("POWER", "GROUND") and eco.findNet(net.getName()) is None]
with open(args.out, "w") as out:
    for name in changed:
        out.write(name + "\n")
print(f"changed_nets: {len(changed)} nets to route ({new} new, {len(changed) - new} with changed pins), {len(gone)} nets of the start gone")

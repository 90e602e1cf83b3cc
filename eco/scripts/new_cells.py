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


start = load(args.start)
eco = load(args.eco)
names = sorted(inst.getName() for inst in eco.getInsts()
               if not inst.getMaster().getName().startswith("sg13g2_fill") and start.findInst(inst.getName()) is None)
with open(args.out, "w") as out:
    for name in names:
        out.write(name + "\n")
print(f"new_cells: {len(names)} cells that 1.0's final database lacks")

import shutil
import sys
from pathlib import Path

# The partial route is taken if it ended with no marker and no antenna net, the full reroute
# if it ended with no marker, and the stage fails otherwise.
build = Path(sys.argv[1])


def result(stage):
    path = build / f"{stage}.result"
    if not path.exists():
        sys.exit(f"choose_route: FAIL no result of {stage}")
    fields = path.read_text().split()
    values = dict(zip(fields[0::2], fields[1::2]))
    for key in ("violations", "antenna"):
        if key not in values or not values[key].isdigit():
            sys.exit(f"choose_route: FAIL unreadable {path}: {path.read_text().strip()}")
    return int(values["violations"]), int(values["antenna"]), values.get("counts", "")


partial = result("eco1_route")
full = result("eco1_reroute")
for name, (markers, antennas, counts) in (("partial route", partial), ("full reroute", full)):
    print(f"choose_route: {name}: {markers} markers, {antennas} antenna nets, markers by round {counts}")

if partial[0] == 0 and partial[1] == 0:
    chosen, stage = "partial", "eco1_route"
elif full[0] == 0:
    chosen, stage = "full", "eco1_reroute"
else:
    sys.exit("choose_route: FAIL neither route ended with no marker")

shutil.copyfile(build / f"{stage}.odb", build / "eco1_routed.odb")
(build / "eco1_routed.txt").write_text(f"{chosen} {stage}\n")
print(f"choose_route: {chosen} ({stage}.odb) is eco1_routed.odb")

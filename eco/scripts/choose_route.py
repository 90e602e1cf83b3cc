import os
import shutil
import sys
from pathlib import Path

# The first of the given routes that ended with no marker and no antenna net is taken, and
# the stage fails if none did.
build = Path(sys.argv[1])
stages = sys.argv[2:]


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


chosen = None
for stage in stages:
    markers, antennas, counts = result(stage)
    print(f"choose_route: {stage}: {markers} markers, {antennas} antenna nets, markers after the route and each round {counts}")
    if chosen is None and markers == 0 and antennas == 0:
        chosen = stage
if chosen is None:
    sys.exit("choose_route: FAIL no route ended with no marker and no antenna net")

routed = f"{os.environ['ECO']}_routed"
shutil.copyfile(build / f"{chosen}.odb", build / f"{routed}.odb")
(build / f"{routed}.txt").write_text(f"{chosen}\n")
print(f"choose_route: {chosen}.odb is {routed}.odb")

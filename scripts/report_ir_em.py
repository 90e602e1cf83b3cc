import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em
from check_em import CheckError

NETS = ("VDD", "VSS")
SCALE = 1.25
LIMIT_PCT = 2.0
SPOT_BIN_UM = 50
SPOT_APART_UM = 250
SPOTS = 5
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ROW_NAMES = ("A", "B", "N", "S")
MACRO_LABELS = (("g_tile", "T"), ("g_meas", "M"), ("g_bank", "P"))


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return digest.hexdigest()


def require_newline(path):
    try:
        with open(path, "rb") as stream:
            stream.seek(0, os.SEEK_END)
            if stream.tell() == 0:
                raise CheckError(f"{path}: empty file")
            stream.seek(-1, os.SEEK_END)
            last = stream.read(1)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if last != b"\n":
        raise CheckError(f"{path}: the last line is cut off")


def read_voltages(path):
    require_newline(path)
    pins = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split(",") != VOLTAGE_HEADER:
        raise CheckError(f"{path}: header is not {','.join(VOLTAGE_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(VOLTAGE_HEADER):
            raise CheckError(f"{path}:{number}: line not parsed: {line}")
        try:
            x, y, volts = (float(fields[index]) for index in (3, 4, 5))
        except ValueError:
            raise CheckError(f"{path}:{number}: line not parsed: {line}")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            raise CheckError(f"{path}:{number}: value not finite: {line}")
        pins.append((fields[0].replace("\\", ""), fields[1], x, y, volts))
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def read_solver_log(path):
    text = read_text(path)
    found = {}
    for key, label, unit in (("volts", "Supply voltage", "V"), ("worst", "Worstcase IR drop", "V"),
                             ("power", "Total power", "W")):
        match = re.search(rf"^{label}\s*:\s*(\S+) {unit}$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{path}: no '{label}' line")
        try:
            found[key] = float(match.group(1))
        except ValueError:
            raise CheckError(f"{path}: line not parsed: {match.group(0)}")
    match = re.search(r"^Number of resistors\s*:\s*(\d+)$", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no 'Number of resistors' line")
    found["resistors"] = int(match.group(1))
    if "SCRIPT FINISHED" not in text:
        raise CheckError(f"{path}: the analysis did not finish")
    return found


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        if line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3:
                raise CheckError(f"{path}: line not parsed: {line}")
            figures[words[1]] = words[2]
    return figures


def check_report(report, key):
    check = report.get("checks", {}).get(key)
    if check is None:
        raise CheckError(f"report.json has no {key} check")
    return check


def peak_window(args, report):
    config = tomllib.loads(read_text(args.config))
    power = config.get("power")
    if not power or "workload" not in power:
        raise CheckError(f"{args.config}: no [power] workload")
    run = power["workload"]
    figures = read_figures(os.path.join(args.signoff, "bench", f"run.{run}.log"))
    window = []
    for key in ("from_ns", "to_ns"):
        name = power.get(key)
        if name is None:
            raise CheckError(f"{args.config}: no [power] {key}")
        if name not in figures:
            raise CheckError(f"the {run} run prints no FIGURE {name}")
        window.append((key, name, float(figures[name])))
    notes = check_report(report, "power")["notes"]
    counted = [note for note in notes if note.startswith("activity is counted from")]
    if len(counted) != 1:
        raise CheckError("report.json: the power check names no activity window")
    numbers = [float(word) for word in re.findall(r"[0-9.]+", counted[0])]
    if numbers[:2] != [window[0][2], window[1][2]]:
        raise CheckError(f"power window '{counted[0]}' is not the FIGURE window {window}")
    return run, window, counted[0]


def power_summary(report):
    check = check_report(report, "power")
    if check["status"] != "pass":
        raise CheckError(f"the power check did not pass: {check['status']}")
    total = [item["text"] for item in check["items"] if item["name"] == "total"]
    if len(total) != 1:
        raise CheckError("report.json: the power check has no total")
    return check["figures"]["power_mw"]["value"], total[0]


class Floorplan:
    def __init__(self, block):
        dbu = block.getDbUnitsPerMicron()
        self.macros = []
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            name = inst.getName().replace("\\", "")
            label = name
            for prefix, letter in MACRO_LABELS:
                match = re.match(rf"{prefix}\[(\d+)\]", name)
                if match:
                    label = letter + match.group(1)
            self.macros.append((label, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        spans = sorted({(round(macro[2]), round(macro[4])) for macro in self.macros}, reverse=True)
        rows = []
        for low, high in spans:
            if rows and low < rows[-1][2] and high > rows[-1][1]:
                rows[-1] = (rows[-1][0], min(rows[-1][1], low), max(rows[-1][2], high))
            else:
                rows.append((None, low, high))
        if len(rows) != len(ROW_NAMES):
            raise CheckError(f"found {len(rows)} macro rows, expected {len(ROW_NAMES)}")
        self.rows = [(name, low, high) for name, (_, low, high) in zip(ROW_NAMES, rows)]
        self.gaps = {("A", "B"): "tile channel", ("B", "N"): "gap between rows B and N", ("N", "S"): "core band"}

    def region(self, x, y):
        for label, x0, y0, x1, y1 in self.macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return f"over {label}"
        for index, (name, low, high) in enumerate(self.rows):
            if low <= y <= high:
                in_row = [macro for macro in self.macros if macro[2] < high and macro[4] > low]
                if x > max(macro[3] for macro in in_row):
                    return f"row {name}, east of the macros"
                if x < min(macro[1] for macro in in_row):
                    return f"row {name}, west of the macros"
                return f"row {name}, between macros"
            if index + 1 < len(self.rows) and self.rows[index + 1][2] < y < low:
                return self.gaps[(name, self.rows[index + 1][0])]
        if y > self.rows[0][2]:
            return "north of row A"
        return "south of row S"


def ir_section(net, pins, solver, volts, masters, floorplan, out):
    ground = net == "VSS"
    drops = []
    for name, terminal, x, y, voltage in pins:
        drop = voltage if ground else volts - voltage
        drops.append((drop, name, terminal, x, y))
    worst = max(drops)
    if abs(worst[0] - solver["worst"]) > 0.006 * solver["worst"] + 1e-6:
        raise CheckError(f"{net}: worst pin drop {worst[0] * 1000:.3f} mV is not the solver's {solver['worst'] * 1000:.3f} mV")

    limit_mv = LIMIT_PCT / 100 * volts * 1000
    out.append(f"net {net}: worst static drop {worst[0] * 1000:.3f} mV ({worst[0] / volts * 100:.3f}%) at peak power, "
               f"{SCALE * worst[0] * 1000:.3f} mV ({SCALE * worst[0] / volts * 100:.3f}%) at {SCALE:g} times, "
               f"limit {limit_mv:.1f} mV ({LIMIT_PCT:g}%) at {SCALE:g} times: "
               f"{'met' if SCALE * worst[0] <= limit_mv / 1000 else 'MISSED'}")

    spots = {}
    for drop, name, terminal, x, y in drops:
        key = (int(x // SPOT_BIN_UM), int(y // SPOT_BIN_UM))
        spot = spots.setdefault(key, {"worst": None, "cell": None})
        if spot["worst"] is None or drop > spot["worst"][0]:
            spot["worst"] = (drop, name, x, y)
        if not name.startswith("FILLER_") and (spot["cell"] is None or drop > spot["cell"][0]):
            spot["cell"] = (drop, name, x, y)
    ranked = []
    for spot in sorted(spots.values(), key=lambda spot: spot["worst"][0], reverse=True):
        x, y = spot["worst"][2:]
        if all(abs(x - other["worst"][2]) + abs(y - other["worst"][3]) > SPOT_APART_UM for other in ranked):
            ranked.append(spot)
    out.append(f"  worst spots at least {SPOT_APART_UM} um apart, drop at peak power and at {SCALE:g} times:")
    out.append(f"  {'x um':>8} {'y um':>8} {'mV':>7} {'x1.25 mV':>9}  {'region':<28} worst cell there")
    for spot in ranked[:SPOTS]:
        drop, _, x, y = spot["worst"]
        if spot["cell"]:
            cell_drop, cell, _, _ = spot["cell"]
            cell_text = f"{cell} ({masters.get(cell, '?')}, {cell_drop * 1000:.3f} mV)"
        else:
            cell_text = "fillers only"
        out.append(f"  {x:>8.2f} {y:>8.2f} {drop * 1000:>7.3f} {SCALE * drop * 1000:>9.3f}  "
                   f"{floorplan.region(x, y):<28} {cell_text}")
    return worst


def em_section(net, rows, metal, routing, cut_between, limits, floorplan, out):
    counts, worst_segment, worst_via, layer_worst, misplaced = check_em.check_net(
        net, rows, metal, routing, cut_between, limits)
    out.append(f"net {net}: {len(rows)} rows, {counts['segment']} segments, {counts['via']} vias, "
               f"{counts['pin']} pin rows, {len(misplaced)} rows off the grid")
    for text in misplaced[:5]:
        out.append(f"  off the grid: {text}")
    out.append(f"  {'layer':<10} {'ratio':>6} {'mA':>8} {'limit mA':>9} {'width um or cuts':>17}  {'at x, y um':<22} region")
    for layer in routing + list(cut_between.values()):
        if layer not in layer_worst:
            continue
        ratio, _, place, current, size, limit = layer_worst[layer]
        x, y = (place[0] + place[2]) / 2000, (place[1] + place[3]) / 2000
        size_text = f"{size / 1000:.3f}" if layer in routing else str(size)
        out.append(f"  {layer:<10} {ratio:>6.3f} {current * 1000:>8.3f} {limit:>9.3f} {size_text:>17}  "
                   f"{f'{x:.2f}, {y:.2f}':<22} {floorplan.region(x, y)}")
    over = [layer for layer, item in layer_worst.items() if item[0] > 1.0]
    return over


def tap_section(net, block, rows, total_ma, out):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    taps = []
    for bterm in block.findNet(net).getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != "TopMetal1":
                    continue
                if box.yMin() == die.yMin():
                    edge = "south"
                elif box.yMax() == die.yMax():
                    edge = "north"
                else:
                    continue
                taps.append([edge, box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0.0, 0])
    if len(taps) != 10:
        raise CheckError(f"{net}: {len(taps)} TopMetal1 tap ends at the die edges, expected 10")
    for layer0, x0, y0, layer1, x1, y1, current, _ in rows:
        if layer0 != "TopMetal1" or layer1 != "TopMetal1":
            continue
        for tap in taps:
            inside0 = tap[1] <= x0 <= tap[3] and tap[2] <= y0 <= tap[4]
            inside1 = tap[1] <= x1 <= tap[3] and tap[2] <= y1 <= tap[4]
            if inside0 != inside1:
                tap[5] += current
                tap[6] += 1
    if any(tap[6] == 0 for tap in taps):
        raise CheckError(f"{net}: a tap end has no segment in the current file")
    total = sum(tap[5] for tap in taps) * 1000
    out.append(f"net {net}: {total:.2f} mA over the ten taps, {total_ma:.2f} mA expected from the power")
    out.append(f"  {'edge':<6} {'x um':>18} {'mA':>8} {'share':>6}")
    for edge, x0, _, x1, _, current, _ in sorted(taps, key=lambda tap: (tap[0], tap[1])):
        out.append(f"  {edge:<6} {f'{x0 / dbu:.2f} to {x1 / dbu:.2f}':>18} {current * 1000:>8.3f} "
                   f"{current * 1000 / total:>6.1%}")
    if abs(total - total_ma) > 0.01 * total_ma:
        raise CheckError(f"{net}: tap currents add up to {total:.2f} mA, not {total_ma:.2f} mA")


def main():
    parser = argparse.ArgumentParser(description="run as: openroad -python -exit scripts/report_ir_em.py ...")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--db", required=True, help="the database that sign-off judged")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)

    out = []
    try:
        report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
        # the layout that the configuration names under [files]; an ECO's configuration
        # also names its start database, under [frozen]
        config = tomllib.loads(read_text(args.config))
        layout = config.get("files", {}).get("odb")
        if not layout:
            raise CheckError(f"{args.config}: no odb under [files]")
        for name, value in config.get("vars", {}).items():
            layout = layout.replace("${" + name + "}", str(value)).replace("$" + name, str(value))
        if "$" in layout:
            raise CheckError(f"{args.config}: [files] odb {layout} names a variable that [vars] does not set")
        inputs = report.get("inputs", {})
        if layout not in inputs:
            raise CheckError(f"report.json does not name {layout} among its inputs")
        if sha256(args.db) != inputs[layout]:
            raise CheckError(f"{args.db} is not the database that sign-off judged")
        power_mw, power_text = power_summary(report)
        run, window, counted = peak_window(args, report)

        ir_folder = os.path.join(args.signoff, "ir")
        solver = {net: read_solver_log(os.path.join(ir_folder, f"{net}.log")) for net in NETS}
        pins = {net: read_voltages(os.path.join(ir_folder, f"{net}.voltage.csv")) for net in NETS}
        routing, cut_between, limits = check_em.read_lef_limits(args.lef)
        currents = {}
        for net in NETS:
            path = os.path.join(ir_folder, f"{net}.current.csv")
            require_newline(path)
            currents[net] = check_em.read_currents(path, routing)
            if len(currents[net]) != solver[net]["resistors"]:
                raise CheckError(f"{path}: {len(currents[net])} rows, the solver's log has "
                                 f"{solver[net]['resistors']} resistors")
        metals = check_em.load_metal(args.db, NETS)

        import odb
        database = odb.dbDatabase.create()
        odb.read_db(database, args.db)
        block = database.getChip().getBlock()
        floorplan = Floorplan(block)
        masters = {inst.getName().replace("\\", ""): inst.getMaster().getName() for inst in block.getInsts()}
        volts = solver["VDD"]["volts"]
        if volts <= 0:
            raise CheckError(f"VDD solved at {volts} V")

        out.append("IR and EM at peak workload")
        out.append("")
        out.append(f"database {args.db} (sha256 {inputs[layout][:16]}), sign-off output {args.signoff}")
        out.append(f"power: {power_text}")
        out.append(f"window: [power] workload = {run}, from_ns = {window[0][1]} and to_ns = {window[1][1]}, "
                   f"which the run prints as FIGURE {window[0][1]} {window[0][2]:g} and FIGURE {window[1][1]} {window[1][2]:g}")
        out.append(f"power check: {counted}")
        out.append("")
        out.append(f"static IR drop at {volts:g} V. The solver's network is linear, with ideal sources at the ten tap")
        out.append(f"ends of each net and every instance drawing its power over {volts:g} V, so the drop at {SCALE:g} times")
        out.append(f"the peak-workload power is exactly {SCALE:g} times sign-off's drop at that power.")
        for net in NETS:
            ir_section(net, pins[net], solver[net], volts, masters, floorplan, out)
        out.append("")

        derated = ", ".join(f"{layer} {value * check_em.DERATE * check_em.FRACTION:.3f}" for layer, value in limits.items())
        out.append(f"supply current density against {check_em.FRACTION:.0%} of {check_em.DERATE:g} times the LEF DC limits")
        out.append(f"(mA per um of width, mA per cut): {derated}")
        missed = []
        for net in NETS:
            missed += [f"{net} {layer}" for layer in
                       em_section(net, currents[net], metals[net], routing, cut_between, limits, floorplan, out)]
        out.append(f"  over the limit: {', '.join(missed) if missed else 'none'}")
        out.append("")

        total_ma = power_mw / volts
        out.append("current per tap end (the trunk segments that leave the tap; the solver's feed is not in the file)")
        for net in NETS:
            tap_section(net, block, currents[net], total_ma, out)
    except CheckError as error:
        print(f"ir em report: FAIL {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"ir em report: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

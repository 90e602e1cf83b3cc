import argparse
import fnmatch
import random
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--prefix", default="eco1")
parser.add_argument("--patterns", type=int, default=8192)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--density", type=float, default=0.6, help="largest share of a 20 um bin that the new cells may fill up to")
parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout added or rewired")
parser.add_argument("--hold", nargs="*", default=[], help="GROUP:REGEX=0|1: register outputs (instance/pin) held at a value in the share of the patterns that belongs to GROUP (1, 2, ...); the first share stays random")
parser.add_argument("--copy-held", action="store_true", help="copy every gate whose cone reaches a held register instead of reusing the layout's")
args = parser.parse_args()
sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)")
PASSIVE = re.compile(r"^sg13g2_(antenna|fill|decap)")
WIDTH = args.patterns
ONES = (1 << WIDTH) - 1
# A net is matched by its simulated values only when both values occur often enough,
# because rarely switching nets (decoders, wide gates) look alike on random patterns.
SPREAD = WIDTH // 128
HOLDS = []
for text in args.hold:
    group, rest = text.split(":", 1)
    HOLDS.append((int(group), re.compile(rest.rsplit("=", 1)[0]), rest.rsplit("=", 1)[1] == "1"))
SHARE = WIDTH // (max([group for group, _, _ in HOLDS], default=0) + 1)


def share(group):
    return ((1 << SHARE) - 1) << (group * SHARE)

log = open(args.report, "w")


def say(text):
    print(text)
    log.write(text + "\n")


def fail(text):
    say(f"patch: FAIL {text}")
    sys.exit(1)


# cell functions from Liberty
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(ONES^{unary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "ONES"
        return f"v['{token}']"

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result}^{unary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() == "*":
            take()
            result = f"({result}&{exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() == "+":
            take()
            result = f"({result}|{conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return eval(f"lambda v: {result}", {"ONES": ONES})


functions = {}
cell = None
pin = None
for line in open(args.liberty):
    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
    if match and cell and pin and "IQ" not in match.group(1):
        functions[(cell, pin)] = parse_function(match.group(1))


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def kind(master):
    name = master.getName()
    if master.isBlock() or SEQUENTIAL.match(name):
        return "leaf"
    if PASSIVE.match(name):
        return "passive"
    return "gate"


def signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND")


def direction(iterm):
    return iterm.getMTerm().getIoType()


def driver(net):
    for iterm in net.getITerms():
        if direction(iterm) == "OUTPUT":
            return iterm
    return None


class Simulation:
    """values of every net of one block on random patterns, with registers, macros and ports as sources"""

    def __init__(self, block, sources):
        self.block = block
        self.sources = sources
        self.values = {}

    def leaf(self, inst, pin):
        if pin == "Q_N":
            return ONES ^ self.leaf(inst, "Q")
        name = f"{inst}/{pin}"
        if name not in self.sources:
            value = random_source.getrandbits(WIDTH)
            for group, pattern, level in HOLDS:
                if pattern.fullmatch(name):
                    value = value | share(group) if level else value & ~share(group)
                    held.add(name)
            self.sources[name] = value
        return self.sources[name]

    def value(self, net):
        name = net.getName()
        if name in self.values:
            return self.values[name]
        output = driver(net)
        if output is None:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if not ports:
                fail(f"net {name} has no driver")
            result = self.leaf("port", ports[0])
        else:
            inst = output.getInst()
            master = inst.getMaster()
            if kind(master) == "leaf":
                result = self.leaf(inst.getName(), output.getMTerm().getName())
            else:
                function = functions.get((master.getName(), output.getMTerm().getName()))
                if function is None:
                    fail(f"no function for {master.getName()} {output.getMTerm().getName()}")
                inputs = {}
                for iterm in inst.getITerms():
                    if direction(iterm) == "INPUT":
                        if not signal(iterm.getNet()):
                            fail(f"input {inst.getName()}/{iterm.getMTerm().getName()} is not connected")
                        inputs[iterm.getMTerm().getName()] = self.value(iterm.getNet())
                result = function(inputs)
        self.values[name] = result
        return result

    def endpoints(self):
        """input pins of registers, clock gates and macros, and output ports"""
        points = {}
        for inst in self.block.getInsts():
            if kind(inst.getMaster()) != "leaf":
                continue
            for iterm in inst.getITerms():
                if direction(iterm) == "INPUT" and signal(iterm.getNet()):
                    points[(inst.getName(), iterm.getMTerm().getName())] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and signal(bterm.getNet()):
                points[("port", bterm.getName())] = bterm.getNet()
        return points


start = load(args.start)
new_block = load(args.new)
masters = {master.getName(): master for lib in start.getDataBase().getLibs() for master in lib.getMasters()}
random_source = random.Random(args.seed)

# sources that the layout and the new netlist share
leaf_names = set()
for block in (start, new_block):
    for inst in block.getInsts():
        if kind(inst.getMaster()) == "leaf":
            leaf_names.add((block is start, inst.getName()))
start_leaves = {name for in_start, name in leaf_names if in_start}
new_leaves = {name for in_start, name in leaf_names if not in_start}
common = sorted(start_leaves & new_leaves)

sources = {}
held = set()
layout = Simulation(start, sources)
new = Simulation(new_block, sources)
points = layout.endpoints()

# Registers that one synthesis merged into a twin and the other kept, and clock gates
# that the flow cloned, take the twin's values. Twins are found by equal input values,
# scan pins aside.
def input_key(simulation, inst):
    key = []
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if direction(iterm) == "INPUT" and pin not in ("SCD", "SCE") and signal(iterm.getNet()):
            key.append((pin, simulation.value(iterm.getNet())))
    return tuple(sorted(key))


def check_leaf(name, inst, side):
    if not SEQUENTIAL.match(inst.getMaster().getName()):
        fail(f"{name} of the {side} has no counterpart")


def copy_outputs(name, inst, twin):
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if direction(iterm) == "OUTPUT" and pin != "Q_N":
            sources[f"{name}/{pin}"] = layout.leaf(twin, pin) if isinstance(twin, str) else twin


# A twin's own inputs can come from a merged register, so matching goes round until
# nothing more is found.
only_start = sorted(start_leaves - new_leaves)
only_new = sorted(new_leaves - start_leaves)
for name in only_start:
    check_leaf(name, start.findInst(name), "layout")
for name in only_new:
    check_leaf(name, new_block.findInst(name), "new netlist")
twins = {}
for round_number in range(8):
    layout.values = {}
    new.values = {}
    found = 0
    by_inputs = {}
    for name in common:
        by_inputs.setdefault(input_key(layout, start.findInst(name)), name)
    waiting = {}
    for name in only_start:
        if name in twins:
            continue
        key = input_key(layout, start.findInst(name))
        if key in by_inputs:
            twins[name] = by_inputs[key]
        elif dict(key).get("D") in (0, ONES):
            twins[name] = dict(key)["D"]
        else:
            waiting.setdefault(key, name)
            continue
        copy_outputs(name, start.findInst(name), twins[name])
        found += 1
    for name in only_new:
        if name in twins:
            continue
        key = input_key(new, new_block.findInst(name))
        if key in by_inputs:
            twins[name] = by_inputs[key]
        elif key in waiting:
            twins[name] = waiting.pop(key)
            twins[twins[name]] = name
        elif dict(key).get("D") in (0, ONES):
            twins[name] = dict(key)["D"]
        else:
            continue
        copy_outputs(name, new_block.findInst(name), twins[name] if not isinstance(twins[name], str) or twins[name] in start_leaves else twins[name])
        found += 1
    say(f"twin round {round_number + 1}: {found} found")
    if found == 0:
        break
# A register without a twin keeps values of its own. An endpoint that depends on it then
# reads as changed, and a cone that needs it stops the patch.
for name in only_start + only_new:
    if name not in twins:
        say(f"register without a twin: {name}")
layout.values = {}
new.values = {}
clones = [name for name, twin in twins.items() if isinstance(twin, str) and "_clone" in name]
say(f"twins: {len(twins)}, of which {len(clones)} cloned clock gates")
for name, twin in sorted(twins.items()):
    if name not in clones:
        say(f"merged register {name}: {twin if isinstance(twin, str) else 'constant'}")
layout.values = {}
new.values = {}

new_points = {}
for (name, pin), net in new.endpoints().items():
    if name in only_new:
        twin = twins.get(name)
        if not isinstance(twin, str):
            say(f"endpoint without a register in the layout: {name} {pin}")
            continue
        name = twin
    if name == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
        continue
    new_points[(name, pin)] = net
missing = sorted(point for point in new_points if point not in points)
if missing:
    fail(f"endpoints of the new netlist that the layout lacks: {missing[:10]}")
changed = sorted(point for point, net in new_points.items() if new.value(net) != layout.value(points[point]))
say(f"patterns: {WIDTH}, seed {args.seed}")
for group, pattern, level in HOLDS:
    matched = sorted(name for name in held if pattern.fullmatch(name))
    if not matched:
        fail(f"hold {pattern.pattern} matches no register output")
    say(f"held at {int(level)} in share {group} of the patterns: {', '.join(matched)}")
say(f"endpoints: {len(new_points)} in the new netlist, {len(points)} in the layout, {len(changed)} changed")
for point in changed:
    say(f"changed {point[0]} {point[1]}")

# nets of the layout by value and unit
# A net is reused only inside its own unit, because a match found across the die brings a
# long wire into the new cone.
def unit(name):
    return name.split("/", 1)[0] if "/" in name else ""


reusable = {}
for net in start.getNets():
    if not signal(net):
        continue
    output = driver(net)
    if output is None or kind(output.getInst().getMaster()) != "gate":
        continue
    value = layout.value(net)
    ones = bin(value).count("1")
    if SPREAD <= ones <= WIDTH - SPREAD:
        reusable.setdefault((unit(output.getInst().getName()), value), net)
say(f"reusable nets of the layout: {len(reusable)}")

# A new net that drives an unchanged endpoint, directly or through buffers, is the layout's
# net at that endpoint. This keeps wide trees (the table lookup's weight) whose outputs are
# nearly constant on random patterns from being copied.
anchors = {}
for point, net in new_points.items():
    if point in changed or point not in points:
        continue
    while True:
        anchors.setdefault(net.getName(), points[point])
        output = driver(net)
        if output is None or not output.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            break
        net = output.getInst().findITerm("A").getNet()
say(f"nets at unchanged endpoints: {len(anchors)}")

# cone copy
created = {}
added = []


# A net whose cone reaches a held register is copied rather than taken from the layout with
# --copy-held, because the layout's decoders of the register file's address are size-1 gates
# with full loads and no room to grow, and the lookup path through them missed by 0.9 ns.
reaches_held = {}


def from_held(net):
    name = net.getName()
    if name in reaches_held:
        return reaches_held[name]
    reaches_held[name] = False
    output = driver(net)
    result = False
    if output is not None:
        inst = output.getInst()
        if kind(inst.getMaster()) == "leaf":
            result = f"{inst.getName()}/{output.getMTerm().getName()}" in held
        elif kind(inst.getMaster()) == "gate":
            result = any(from_held(iterm.getNet()) for iterm in inst.getITerms()
                         if direction(iterm) == "INPUT" and signal(iterm.getNet()))
    reaches_held[name] = result
    return result


def realize(net):
    name = net.getName()
    if name in created:
        return created[name]
    output = driver(net)
    # synthesis buffers go, as at 1.0's floorplan
    if output is not None and output.getInst().getMaster().getName().startswith("sg13g2_buf_"):
        result = realize(output.getInst().findITerm("A").getNet())
        created[name] = result
        return result
    if output is not None and kind(output.getInst().getMaster()) == "gate" and not (args.copy_held and from_held(net)):
        key = (unit(output.getInst().getName()), new.value(net))
        if key in reusable:
            created[name] = reusable[key]
            return reusable[key]
        if name in anchors:
            created[name] = anchors[name]
            return anchors[name]
    if output is None:
        port = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"][0]
        result = start.findBTerm(port).getNet()
        created[name] = result
        return result
    source = output.getInst()
    if kind(source.getMaster()) == "leaf":
        leaf_name = source.getName()
        if start.findInst(leaf_name) is None:
            if not isinstance(twins.get(leaf_name), str):
                fail(f"{leaf_name} of the new netlist has no register in the layout")
            leaf_name = twins[leaf_name]
        result = start.findInst(leaf_name).findITerm(output.getMTerm().getName()).getNet()
        if not signal(result):
            fail(f"{source.getName()} {output.getMTerm().getName()} has no net in the layout")
        created[name] = result
        return result
    path = source.getName().rsplit("/", 1)
    cell_name = f"{path[0]}/{args.prefix}_{len(added)}" if len(path) == 2 else f"{args.prefix}_{len(added)}"
    inst = odb.dbInst_create(start, masters[source.getMaster().getName()], cell_name)
    result = odb.dbNet_create(start, f"{args.prefix}_net{len(added)}")
    inst.findITerm(output.getMTerm().getName()).connect(result)
    created[name] = result
    added.append(inst)
    for iterm in source.getITerms():
        if direction(iterm) == "INPUT" and signal(iterm.getNet()):
            inst.findITerm(iterm.getMTerm().getName()).connect(realize(iterm.getNet()))
    return result


released = []
beside = {}


def reconnect(target, net):
    before = target.getNet()
    name = f"{target.getInst().getName()} {target.getMTerm().getName()}"
    if before is not None and before.getName() == net.getName():
        fail(f"{name} changed but its cone gives back its own net")
    if before is not None:
        target.disconnect()
        released.append((before, name))
    target.connect(net)
    say(f"reconnected {name}: {before.getName() if before else '-'} -> {net.getName()}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def tree_sinks(net):
    sinks = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if direction(iterm) == "OUTPUT" or kind(inst.getMaster()) == "passive":
            continue
        if is_buffer(inst):
            sinks += tree_sinks(inst.findITerm("X").getNet())
        else:
            sinks.append((inst.getName(), iterm.getMTerm().getName()))
    return sinks


def buffer_root(net):
    while driver(net) is not None and is_buffer(driver(net).getInst()):
        net = driver(net).getInst().findITerm("A").getNet()
    return net


# The enable of a clock gate that the flow cloned reaches the clones through a buffer tree
# that may also feed other logic. Each branch of that tree that feeds only the gate and its
# clones is moved whole to the new enable, so the clones keep their buffers.
def retarget(net, group, new_net):
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if direction(iterm) == "OUTPUT" or kind(inst.getMaster()) == "passive":
            continue
        if is_buffer(inst):
            sinks = tree_sinks(inst.findITerm("X").getNet())
            if sinks and all(sink in group for sink in sinks):
                reconnect(iterm, new_net)
            elif any(sink in group for sink in sinks):
                retarget(inst.findITerm("X").getNet(), group, new_net)
        elif (inst.getName(), iterm.getMTerm().getName()) in group:
            reconnect(iterm, new_net)


# A widened enable (the old enable or a new term) is formed beside each copy of the gate,
# from the copy's own enable net, so that the new term does not pass the buffer tree that
# brings the old enable to the clones.
def enable_term(net, old):
    wanted = new.value(net)
    if old & ~wanted:
        return None
    best = None
    seen = set()
    work = [net]
    while work:
        candidate = work.pop(0)
        if candidate.getName() in seen:
            continue
        seen.add(candidate.getName())
        value = new.value(candidate)
        for inverted, term in ((False, value), (True, ONES ^ value)):
            if old | term == wanted and value not in (wanted, ONES ^ wanted):
                ones = bin(term).count("1")
                if best is None or ones < best[0]:
                    best = (ones, candidate, inverted)
        output = driver(candidate)
        if output is not None and kind(output.getInst().getMaster()) == "gate":
            for iterm in output.getInst().getITerms():
                if direction(iterm) == "INPUT" and signal(iterm.getNet()):
                    work.append(iterm.getNet())
    return None if best is None else best[1:]


def widen(group, term_net, inverted):
    term = realize(term_net)
    master = masters["sg13g2_nand2b_1" if inverted else "sg13g2_or2_1"]
    for inst_name, pin in group:
        target = start.findInst(inst_name).findITerm(pin)
        before = target.getNet()
        path = inst_name.rsplit("/", 1)
        cell_name = f"{path[0]}/{args.prefix}_{len(added)}" if len(path) == 2 else f"{args.prefix}_{len(added)}"
        inst = odb.dbInst_create(start, master, cell_name)
        result = odb.dbNet_create(start, f"{args.prefix}_net{len(added)}")
        added.append(inst)
        inst.findITerm("A_N" if inverted else "A").connect(before)
        inst.findITerm("B").connect(term)
        output = inst.findITerm("Y" if inverted else "X")
        output.connect(result)
        beside[inst.getName()] = start.findInst(inst_name).getLocation()
        target.disconnect()
        target.connect(result)
        say(f"widened {inst_name} {pin}: {before.getName()} or {'not ' if inverted else ''}{term.getName()} -> {result.getName()}")


for point in changed:
    name, pin = point
    if name == "port":
        fail(f"output port {pin} changed; the patch takes register, clock gate and macro inputs only")
    target = start.findInst(name).findITerm(pin)
    copies = sorted(clone for clone, twin in twins.items() if twin == name and start.findInst(clone) is not None)
    if not copies:
        net = realize(new_points[point])
        reconnect(target, net)
        output = driver(net)
        if output is not None and output.getInst().getName().rsplit("/", 1)[-1].startswith(f"{args.prefix}_"):
            beside.setdefault(output.getInst().getName(), start.findInst(name).getLocation())
        continue
    group = {(name, pin)} | {(clone, pin) for clone in copies}
    term = enable_term(new_points[point], layout.value(target.getNet()))
    if term is not None:
        widen(sorted(group), *term)
        continue
    net = realize(new_points[point])
    retarget(buffer_root(target.getNet()), group, net)
    left = [member for member in sorted(group) if buffer_root(start.findInst(member[0]).findITerm(member[1]).getNet()).getName() != net.getName()]
    if left:
        fail(f"clones of {name} left on the old {pin} net: {left[:5]}")
    say(f"{name} {pin}: {len(copies)} clones moved with it")


# dead gates
def loads(net):
    count = len(list(net.getBTerms()))
    for iterm in net.getITerms():
        if direction(iterm) != "OUTPUT" and kind(iterm.getInst().getMaster()) != "passive":
            count += 1
    return count


removed = []
gone = set()
work = list(released)
while work:
    net, origin = work.pop()
    if net.getName() in gone or loads(net) > 0:
        continue
    output = driver(net)
    if output is None or kind(output.getInst().getMaster()) != "gate":
        continue
    inst = output.getInst()
    outputs = [iterm.getNet() for iterm in inst.getITerms() if direction(iterm) == "OUTPUT" and iterm.getNet()]
    if any(loads(other) > 0 for other in outputs):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms() if direction(iterm) == "INPUT" and signal(iterm.getNet())]
    removed.append(f"{inst.getName()} {inst.getMaster().getName()} cone of {origin}")
    odb.dbInst_destroy(inst)
    for other in outputs:
        for iterm in list(other.getITerms()):
            removed.append(f"{iterm.getInst().getName()} {iterm.getInst().getMaster().getName()} cone of {origin}")
            odb.dbInst_destroy(iterm.getInst())
        gone.add(other.getName())
        odb.dbNet_destroy(other)
    work.extend((net, origin) for net in inputs)

# first places of the new cells, at the mean of their neighbours
position = {inst.getName(): beside.get(inst.getName()) for inst in added}
added_set = set(added)
for _ in range(40):
    for inst in added:
        if inst.getName() in beside:
            continue
        xs = []
        ys = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not signal(net):
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() == inst.getName():
                    continue
                spot = position[neighbour.getName()] if neighbour.getName() in position else neighbour.getLocation()
                if spot is None:
                    continue
                xs.append(spot[0])
                ys.append(spot[1])
        if xs:
            position[inst.getName()] = (sum(xs) // len(xs), sum(ys) // len(ys))
# Each new cell then goes to the nearest bin of the start's placement that has room below
# the target density, because around the backscatter table the start already fills three
# quarters of the area and the read-back multiplexer there could not be routed.
BIN = 20 * start.getDbUnitsPerMicron()
core = start.getCoreArea()
columns = (core.xMax() - core.xMin()) // BIN
rows = (core.yMax() - core.yMin()) // BIN
capacity = args.density * BIN * BIN
used = [[0.0] * rows for _ in range(columns)]
for inst in start.getInsts():
    if inst in added_set or PASSIVE.match(inst.getMaster().getName()) or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for column in range(max(0, (box.xMin() - core.xMin()) // BIN), min(columns, (box.xMax() - core.xMin()) // BIN + 1)):
        for row in range(max(0, (box.yMin() - core.yMin()) // BIN), min(rows, (box.yMax() - core.yMin()) // BIN + 1)):
            left = core.xMin() + column * BIN
            bottom = core.yMin() + row * BIN
            width = min(box.xMax(), left + BIN) - max(box.xMin(), left)
            height = min(box.yMax(), bottom + BIN) - max(box.yMin(), bottom)
            if width > 0 and height > 0:
                used[column][row] += width * height


def free_bin(x, y, area):
    home = (min(columns - 1, max(0, (x - core.xMin()) // BIN)), min(rows - 1, max(0, (y - core.yMin()) // BIN)))
    for radius in range(max(columns, rows)):
        best = None
        for column in range(home[0] - radius, home[0] + radius + 1):
            for row in range(home[1] - radius, home[1] + radius + 1):
                if max(abs(column - home[0]), abs(row - home[1])) != radius:
                    continue
                if 0 <= column < columns and 0 <= row < rows and used[column][row] + area <= capacity:
                    distance = abs(column - home[0]) + abs(row - home[1])
                    if best is None or distance < best[0]:
                        best = (distance, column, row)
        if best:
            return best[1], best[2]
    fail("no bin has room for the new cells")


moved = 0
# The cell that drives an endpoint, and a widened enable, stand at their endpoint and are
# legalized there; the other new cells go to bins with room.
for inst in added:
    spot = position[inst.getName()]
    if spot is None:
        fail(f"{inst.getName()} has no placed neighbour")
    if inst.getName() in beside:
        inst.setLocation(int(spot[0]), int(spot[1]))
        inst.setOrient("R0")
        inst.setPlacementStatus("PLACED")
        continue
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    column, row = free_bin(spot[0], spot[1], area)
    used[column][row] += area
    target = (core.xMin() + column * BIN + BIN // 2, core.yMin() + row * BIN + BIN // 2)
    if (column, row) != (min(columns - 1, max(0, (spot[0] - core.xMin()) // BIN)), min(rows - 1, max(0, (spot[1] - core.yMin()) // BIN))):
        moved += 1
        spot = target
        position[inst.getName()] = spot
    inst.setLocation(int(spot[0]), int(spot[1]))
    inst.setOrient("R0")
    inst.setPlacementStatus("PLACED")

say(f"new cells moved from their first place to a bin below {args.density:.2f} of its area: {moved}")
by_master = {}
for inst in added:
    by_master[inst.getMaster().getName()] = by_master.get(inst.getMaster().getName(), 0) + 1
say(f"cells added: {len(added)} ({', '.join(f'{name} {by_master[name]}' for name in sorted(by_master))})")
for inst in added:
    say(f"added {inst.getName()} {inst.getMaster().getName()} at {position[inst.getName()]}")
say(f"cells removed: {len(removed)}")
for entry in removed:
    say(f"removed {entry}")
odb.write_db(start.getDataBase(), args.out)
say(f"patch: PASS written {args.out}")

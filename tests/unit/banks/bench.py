import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rsm_model import banks  # noqa: E402

LATENCY = 6


class Case:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.cycles = []

    def cycle(self, requests=()):
        # requests: (lane, slot, hyp, word, increment), slot 2 pd + pr
        # A lane's slot carries its Doppler row parity pd in word bit 4, and the crossbar
        # rebuilds that bit from the slot, so the bench sets it the same way.
        self.cycles.append([(lane, slot, hyp, (word & ~0x10) | ((slot >> 1) << 4), increment)
                            for lane, slot, hyp, word, increment in requests])

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def lines(self):
        yield f"C {self.name}"
        for requests in self.cycles:
            valid = addr = inc = hyp = 0
            for lane, slot, hypothesis, word, increment in requests:
                valid |= 1 << (4 * lane + slot)
                addr |= word << (36 * lane + 9 * slot)
                inc |= increment << (32 * lane + 8 * slot)
                hyp |= hypothesis << (2 * lane)
            yield f"U {valid:x} {addr:x} {inc:x} {hyp:x}"
        yield "E"

    def updates(self):
        result = []
        for requests in self.cycles:
            for lane, slot, hypothesis, word, increment in sorted(requests):
                result.append((2 * ((hypothesis + (slot >> 1)) & 3) + (slot & 1), word, increment))
        return result


def walk_hyps(lanes, walk):
    return [(4 // lanes) * lane + walk for lane in range(lanes)]


def one_word(name, lanes, gap, count=12):
    case = Case(name, lanes)
    for walk in range(4 // lanes):
        for n in range(count):
            case.cycle((lane, slot, hyp, 37 + hyp, 1 + 17 * n + 5 * slot)
                       for lane, hyp in enumerate(walk_hyps(lanes, walk))
                       for slot in range(4))
            case.idle(gap)
    return case


def posts_in_bin(name, lanes):
    # four posts in a row in one bin, then the bin again after 2, 3 and 4 cycles
    sequence = [100, 100, 100, 100, 101, 100, 101, 100, 102, 103, 100, 104, 105, 106, 100]
    case = Case(name, lanes)
    for walk in range(4 // lanes):
        hyps = walk_hyps(lanes, walk)
        for n, word in enumerate(sequence):
            case.cycle((lane, slot, hyp, word + slot, 200 + n)
                       for lane, hyp in enumerate(hyps) for slot in range(4))
        case.idle(2)
    return case


def long_run(name, lanes, count, increment):
    case = Case(name, lanes)
    for walk in range(4 // lanes):
        hyps = walk_hyps(lanes, walk)
        for _ in range(count):
            case.cycle((lane, slot, hyp, 511 - hyp, increment)
                       for lane, hyp in enumerate(hyps) for slot in range(4))
    return case


def every_word(name, lanes):
    case = Case(name, lanes)
    for walk in range(4 // lanes):
        hyps = walk_hyps(lanes, walk)
        for word in range(512):
            case.cycle((lane, slot, hyp, word, (word * 7 + hyp * 3 + slot) & 0xFF)
                       for lane, hyp in enumerate(hyps) for slot in range(4))
    return case


def random_mix(name, lanes, seed, words, cycles, busy):
    rng = random.Random(seed)
    case = Case(name, lanes)
    walk = 0
    for _ in range(cycles):
        if rng.random() < 0.01:
            walk = rng.randrange(4 // lanes)
        requests = []
        if rng.random() < busy:
            for lane, hyp in enumerate(walk_hyps(lanes, walk)):
                for slot in range(4):
                    if rng.random() < 0.8:
                        increment = rng.choice([0, 1, 255, rng.randrange(256)])
                        requests.append((lane, slot, hyp, rng.choice(words), increment))
        case.cycle(requests)
    return case


def cases(lanes):
    result = [one_word(f"gap{gap}", lanes, gap) for gap in range(6)]
    result.append(posts_in_bin("posts_in_bin", lanes))
    result.append(long_run("fill_exact", lanes, 257, 255))
    result.append(long_run("fill_over", lanes, 258, 255))
    result.append(long_run("long_run", lanes, 700, 200))
    result.append(every_word("every_word", lanes))
    result.append(random_mix("random_two_words", lanes, 1, [5, 6], 2000, 0.7))
    result.append(random_mix("random_four_words", lanes, 2, [0, 1, 2, 3], 2000, 0.5))
    result.append(random_mix("random_sparse", lanes, 3, list(range(64)), 3000, 0.3))
    result.append(random_mix("random_full", lanes, 4, list(range(512)), 3000, 0.9))
    return result


def generate(lanes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    expected = {}
    with open(folder / "stim.txt", "w") as stim:
        for case in cases(lanes):
            stim.write("\n".join(case.lines()) + "\n")
            contents, saturated = banks.apply(case.updates())
            expected[case.name] = {"banks": contents, "sat": int(saturated)}
    (folder / "expected.json").write_text(json.dumps(expected))


def check(folder):
    expected = json.loads((folder / "expected.json").read_text())
    lines = (folder / "result.txt").read_text().split("\n")
    passed = failed = 0
    seen = set()
    index = 0
    while index < len(lines) and lines[index]:
        fields = lines[index].split()
        name, sat, latency = fields[1], fields[3], fields[5]
        forwards = [int(count) for count in fields[7:10]]
        conflicts = int(fields[11])
        words = lines[index + 1:index + 513]
        index += 513
        seen.add(name)
        want = expected[name]
        errors = []
        for word, text in enumerate(words):
            got = [int(text[32 - 4 * (b + 1):32 - 4 * b], 16) for b in range(8)]
            for bank in range(8):
                if got[bank] != want["banks"][bank][word]:
                    errors.append(f"P{bank} word {word}: {got[bank]} expected {want['banks'][bank][word]}")
        if int(sat) != want["sat"]:
            errors.append(f"sat {sat} expected {want['sat']}")
        if int(latency) != LATENCY:
            errors.append(f"lane to write {latency} cycles, expected {LATENCY}")
        if conflicts:
            errors.append(f"{conflicts} port A reads met a port B write of the same word")
        if name.startswith("gap"):
            distance = int(name[3:]) + 1
            want_forwards = [int(distance == n + 1) for n in range(3)]
            if [int(count > 0) for count in forwards] != want_forwards:
                errors.append(f"forwarding counts {forwards} for distance {distance}")
        elif name == "posts_in_bin" and min(forwards) == 0:
            errors.append(f"forwarding counts {forwards}, every source must be used")
        if errors:
            failed += 1
            print(f"FAIL {name}: {len(errors)} mismatches, first: {errors[0]}")
        else:
            passed += 1
            print(f"pass {name}")
    for name in expected:
        if name not in seen:
            failed += 1
            print(f"FAIL {name}: no result")
    return passed, failed


if __name__ == "__main__":
    command, folder = sys.argv[1], Path(sys.argv[2])
    if command == "gen":
        generate(int(sys.argv[3]), folder)
    else:
        passed, failed = check(folder)
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rsm_model import accum, banks  # noqa: E402

SWEEP_CYCLES = 1032
HOLD = 40


def bins_to_banks(maps):
    # maps[k][i] is bin i = 32 d + r of predicted map k
    contents = banks.empty()
    for k in range(4):
        for index, value in enumerate(maps[k]):
            bank, word = banks.bin_location(k, index & 31, index >> 5)
            contents[bank][word] = value
    return contents


def cases():
    rng = random.Random(7)
    full = lambda: [rng.randrange(65536) for _ in range(1024)]  # noqa: E731
    sparse = lambda: [rng.choice([0, 0, 0, rng.randrange(300)]) for _ in range(1024)]  # noqa: E731
    ramp = [[(i * (k + 3) + 11 * k) & 0xFFFF for i in range(1024)] for k in range(4)]

    # name, predicted maps (None keeps the banks from the last sweep), measured map, hold cycles
    yield "random_full", [full() for _ in range(4)], full(), HOLD
    yield "after_sweep", None, full(), 0
    yield "back_to_back", None, sparse(), HOLD
    yield "largest_positive", [[0] * 1024] + [[65535] * 1024] * 3, [65535] * 1024, HOLD
    yield "largest_negative", [[65535] * 1024] + [[0] * 1024] * 3, [0] * 1024, HOLD
    yield "ramps", ramp, [(37 * i) & 0xFFFF for i in range(1024)], HOLD
    yield "sparse_counts", [sparse() for _ in range(4)], sparse(), HOLD
    yield "one_bin_each", [[65535 if i == 1000 - 3 * k else 0 for i in range(1024)] for k in range(4)], \
        [1 if i == 1023 else 0 for i in range(1024)], HOLD
    yield "parity_split", [[(k + 1) * 1000 if i % 2 else k for i in range(1024)] for k in range(4)], \
        [500 if i % 2 else 65000 for i in range(1024)], HOLD


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    expected = {}
    contents = None
    with open(folder / "stim.txt", "w") as stim:
        for name, maps, meas, hold in cases():
            if maps is None:
                contents = banks.empty()
                stim.write(f"C {name} 0 {hold}\n")
            else:
                contents = bins_to_banks(maps)
                stim.write(f"C {name} 1 {hold}\n")
                stim.write("\n".join(f"{value:04x}" for bank in contents for value in bank) + "\n")
            stim.write("\n".join(f"{value:04x}" for value in meas) + "\n")
            a, g, energy = accum.sweep(meas, contents)
            expected[name] = {"a": list(a), "g": list(g), "e": energy}
    (folder / "expected.json").write_text(json.dumps(expected))


def signed48(text, field):
    value = int(text, 16) >> (48 * field) & ((1 << 48) - 1)
    return value - (1 << 48) if value >> 47 else value


def check(folder):
    expected = json.loads((folder / "expected.json").read_text())
    lines = (folder / "result.txt").read_text().split("\n")
    passed = failed = 0
    seen = set()
    index = 0
    while index < len(lines) and lines[index]:
        fields = lines[index].split()
        name = fields[1]
        status = dict(zip(fields[2::2], (int(value) for value in fields[3::2])))
        text_a, text_g, text_e = lines[index + 1:index + 4]
        words = lines[index + 4:index + 516]
        index += 516
        seen.add(name)
        want = expected[name]
        errors = []

        got_a = [signed48(text_a, n) for n in range(6)]
        got_g = [signed48(text_g, n) for n in range(3)]
        got_e = signed48(text_e, 0)
        for label, got, target in (("A", got_a, want["a"]), ("g", got_g, want["g"]), ("E", [got_e], [want["e"]])):
            for n, (value, reference) in enumerate(zip(got, target)):
                if value != reference:
                    errors.append(f"{label}[{n}] = {value}, expected {reference}")
        if status["cycles"] != SWEEP_CYCLES:
            errors.append(f"start to done {status['cycles']} cycles, expected {SWEEP_CYCLES}")
        if status["done"] != 1:
            errors.append(f"done pulsed {status['done']} times")
        for key in ("late", "changed", "conflicts", "sat"):
            if status[key]:
                errors.append(f"{key} {status[key]}")
        if any(int(word, 16) for word in words):
            errors.append("banks not zero after the sweep")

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
        generate(folder)
    else:
        passed, failed = check(folder)
        print(f"{passed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rsm_model.config import Config  # noqa: E402
from rsm_model.solver import solve, solve_steps  # noqa: E402

PAIRS = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]


def normal_equations(columns, residual):
    a = [sum(x * y for x, y in zip(columns[i], columns[j])) for i, j in PAIRS]
    g = [sum(x * e for x, e in zip(columns[i], residual)) for i in range(3)]
    return a, g


def jacobian(rng, scales, bins=256):
    return [[rng.randint(-s, s) for _ in range(bins)] for s in scales]


def pack(values, bits):
    word = 0
    for n, v in enumerate(values):
        word |= (v & ((1 << bits) - 1)) << (n * bits)
    return word


def random_config(rng):
    cfg = Config()
    cfg.steps = [tuple(rng.randint(-32768, 32767) for _ in range(3)) for _ in range(3)]
    cfg.det_floor = rng.choice([1, 1, 1, 0, rng.getrandbits(rng.randint(1, 32))])
    cfg.step_limit = rng.choice([0x1000, 0x1000, 0x7FFF, 0x8000, 0xFFFF, rng.getrandbits(16)])
    return cfg


def shift_case(rng, k, steps, scales=None, noise=0):
    scales = scales or [rng.choice([30, 300, 3000]) for _ in range(3)]
    columns = jacobian(rng, scales)
    residual = [round(steps * x) + rng.randint(-noise, noise) for x in columns[k]]
    return normal_equations(columns, residual)


def cases(rng):
    plain = Config()
    plain.steps = [(256, 0, 0), (0, 256, 0), (0, 0, 256)]

    # pure shift along one step vector
    for k in range(3):
        for steps in (0.25, -0.5, 0.9, 1.5, -3.0):
            a, g = shift_case(rng, k, steps)
            yield "shift", a, g, (1000, -2000, 30000), plain

    wide = Config(steps=plain.steps, step_limit=0x7FFF)
    for k in range(3):
        a, g = shift_case(rng, k, -6.5, noise=2)
        yield "wide_shift", a, g, (0, 0, 0), wide

    # singular systems
    yield "zero", [0] * 6, [0] * 3, (5, 6, 7), plain
    columns = jacobian(rng, [100, 100, 0])
    columns[2] = [x + y for x, y in zip(columns[0], columns[1])]
    a, g = normal_equations(columns, columns[0])
    yield "dependent", a, g, (5, 6, 7), plain
    yield "negative", [1000, 0, 0, 1000, 0, -1000], [10, 10, 10], (0, 0, 0), plain
    yield "indefinite", [1000, 2000, 0, 1000, 0, 1000], [10, 10, 10], (0, 0, 0), plain

    # determinant at the floor
    for _ in range(6):
        columns = jacobian(rng, [200, 200, 200])
        columns[2] = [x + y + rng.randint(-1, 1) for x, y in zip(columns[0], columns[1])]
        a, g = normal_equations(columns, columns[1])
        det = solve_steps(a, g, plain)[1]
        if 1 < det < (1 << 32):
            for floor in (det - 1, det, det + 1):
                cfg = Config(steps=plain.steps, det_floor=floor)
                yield "floor", a, g, (0, 0, 0), cfg

    # step limits
    a, g = shift_case(rng, 1, 0.7)
    for limit in (0, 1, 0x0B33, 0x7FFF, 0x8000, 0xFFFF):
        yield "limit", a, g, (0, 0, 0), Config(steps=plain.steps, step_limit=limit)

    # pose saturation
    big = Config(steps=[(32767, -32768, 32767)] * 3, step_limit=0x7FFF)
    a, g = shift_case(rng, 0, 7.0)
    yield "pose_high", a, g, (0x7FFF00, -0x7FFF00, 0x7FFFFF), big
    a, g = shift_case(rng, 0, -7.0)
    yield "pose_low", a, g, (-0x800000, 0x7FFFF0, -0x7FFFF0), big

    # extremes of the sums
    top = (1 << 47) - 1
    yield "max_sums", [top, 0, 0, top, 0, top], [top, -top - 1, 1], (0, 0, 0), wide
    yield "residual_only", [1, 0, 0, 1, 0, 1], [top, -1, 0], (0, 0, 0), wide
    yield "minus_one", [3, 1, 0, 3, 1, 3], [-1, -1, -1], (0, 0, 0), wide
    yield "tiny", [1, 0, 0, 1, 0, 1], [1, -1, 0], (0, 0, 0), wide

    # random systems from a Jacobian
    for _ in range(220):
        scales = [rng.choice([1, 3, 30, 300, 3000, 30000]) for _ in range(3)]
        k = rng.randrange(3)
        a, g = shift_case(rng, k, rng.uniform(-9, 9), scales, rng.choice([0, 1, 20]))
        pose = tuple(rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(3))
        yield "random", a, g, pose, random_config(rng)

    # random symmetric sums of any size
    for _ in range(120):
        def value():
            bits = rng.randint(0, 47)
            return rng.randint(-(1 << bits), (1 << bits) - 1)
        a = [value() for _ in range(6)]
        for d in (0, 3, 5):
            a[d] = abs(a[d])
        g = [value() for _ in range(3)]
        pose = tuple(rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(3))
        yield "any", a, g, pose, random_config(rng)


def main():
    out = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    lines = []
    for name, a, g, pose, cfg in cases(rng):
        new_pose, singular, limited = solve(a, g, pose, cfg)
        steps = pack([v for step in cfg.steps for v in step], 16)
        fields = [
            f"{pack(a, 48):072x}",
            f"{pack(g, 48):036x}",
            f"{steps:036x}",
            f"{cfg.det_floor:08x}",
            f"{cfg.step_limit:04x}",
            f"{pack(pose, 24):018x}",
            f"{pack(new_pose, 24):018x}",
            f"{int(singular) | int(limited) << 1:x}",
        ]
        lines.append(" ".join(fields) + f"  {name}")
    out.write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cases written to {out}")


if __name__ == "__main__":
    main()

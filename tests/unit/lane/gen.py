import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "geometry"))

from rsm_model import geometry, lane  # noqa: E402
from rsm_model.config import Config  # noqa: E402
import gen as geometry_gen  # noqa: E402

LANE_SETS = [(1, 0), (2, 0), (2, 1)]


def cover(cfg, records, rng):
    # range and doppler bins that just cover the posts with weight
    lit = [record for record in records if record.weight] or records
    near = min(record.range for record in lit)
    far = max(record.range for record in lit)
    low = min(record.doppler for record in lit)
    high = max(record.doppler for record in lit)
    width = max(1, (far - near) // 31)
    cfg.range_min = near
    cfg.range_scale = lane.range_scale(max(1.01, width / 32))
    speed = max(1, (high - low) // 31)
    cfg.doppler_min = low - speed // 2
    cfg.doppler_scale = lane.doppler_scale(max(0.13, speed / 64))
    cfg.steps = [tuple(rng.randint(-20 * 256, 20 * 256) for _ in range(3)) for _ in range(3)]


def bin_sizes(cfg):
    # range bin in 1/32 m and doppler bin in 1/64 m/s
    range_bin = (2 ** ((cfg.range_scale >> 12) + 17)) // lane.mantissa(cfg.range_scale)
    doppler_bin = (2 ** ((cfg.doppler_scale >> 12) + 15)) // lane.mantissa(cfg.doppler_scale)
    return max(1, range_bin), max(1, doppler_bin)


def random_post(rng, cfg):
    # full-range look vector and inverse range, with range and doppler near the map window
    bin_width, speed = bin_sizes(cfg)
    return geometry.Post(
        weight=rng.randrange(256),
        range=max(0, min((1 << 19) - 1, cfg.range_min + rng.randint(-3 * bin_width, 35 * bin_width))),
        doppler=max(-(1 << 17), min((1 << 17) - 1, cfg.doppler_min + rng.randint(-3 * speed, 35 * speed))),
        ux=rng.randrange(-(1 << 11), 1 << 11),
        uy=rng.randrange(-(1 << 11), 1 << 11),
        uz=rng.randrange(-(1 << 11), 1 << 11),
        inverse=rng.randrange(1 << 12),
    )


def edge_post(rng, cfg):
    # posts placed near the map's range and doppler edges
    bin_width, speed = bin_sizes(cfg)
    rbin = rng.choice([-2, -1, 0, 1, 30, 31, 32])
    rng_value = cfg.range_min + rbin * bin_width + rng.randint(-bin_width, bin_width)
    dbin = rng.choice([-1, 0, 31, 32])
    doppler = cfg.doppler_min + dbin * speed + rng.randint(-speed, speed)
    ux, uy = rng.randint(-560, 560), rng.randint(-560, 560)
    uz = -int(max(0, 1024 ** 2 - ux * ux - uy * uy) ** 0.5)
    return geometry.Post(rng.randrange(256), max(0, min((1 << 19) - 1, rng_value)), max(-(1 << 17), min((1 << 17) - 1, doppler)), ux, uy, uz, rng.randrange(120, 1 << 12))


def write_case(folder, cfg, vel, walks_posts, lanes, index, rng):
    folder.mkdir(parents=True, exist_ok=True)
    mask16 = (1 << 16) - 1
    vel_bits = sum((vel[c] & mask16) << (16 * c) for c in range(3))
    step_bits = 0
    for k in range(3):
        for c in range(3):
            step_bits |= (cfg.steps[k][c] & mask16) << (48 * k + 16 * c)
    with open(folder / "config.hex", "w") as out:
        out.write(f"{vel_bits:012x}\n{step_bits:036x}\n")
        out.write(f"{cfg.range_min:05x}\n{cfg.range_scale:04x}\n{cfg.doppler_min & 0x3FFFF:05x}\n{cfg.doppler_scale:04x}\n")

    stimulus = []
    expected = []
    count = 0
    for walk, records in enumerate(walks_posts):
        k = (4 // lanes) * index + walk
        for record in records:
            if rng.random() < 0.05:
                stimulus.append(0)
                expected.append(0)
            stimulus.append(1 << geometry.POST_BITS | geometry.pack(record, walk))
            valid, addr, inc = 0, 0, 0
            for bank, word, increment in lane.updates(record, k, cfg, vel):
                doppler_parity = ((bank >> 1) - k) & 3
                assert doppler_parity < 2
                slot = 2 * doppler_parity + (bank & 1)
                assert not valid >> slot & 1
                valid |= 1 << slot
                addr |= word << (9 * slot)
                inc |= increment << (8 * slot)
                count += 1
            expected.append(valid << 70 | addr << 34 | inc << 2 | k)
    with open(folder / "stimulus.hex", "w") as out:
        out.writelines(f"{value:024x}\n" for value in stimulus)
    with open(folder / "expect.hex", "w") as out:
        out.writelines(f"{value:019x}\n" for value in expected)
    with open(folder / "length.hex", "w") as out:
        out.write(f"{len(stimulus):08x}\n")
    return count


def main():
    root = Path(sys.argv[1])
    rng = random.Random(7031)
    cases = []

    cfg, tile, pose, vel = geometry_gen.example_scene()
    cfg.range_min = 1100 * 32
    cfg.range_scale = lane.range_scale(55.0)
    cfg.doppler_min = 38 * 64
    cfg.doppler_scale = lane.doppler_scale(1.9)
    cfg.steps = [(2560, 0, 0), (0, 2560, 0), (0, 0, -2560)]
    cases.append(("example", cfg, vel, geometry.posts(tile, cfg, pose, vel)))

    for n in range(2):
        cfg, tile, pose, vel = geometry_gen.rough_scene(rng)
        records = geometry.posts(tile, cfg, pose, vel)
        cover(cfg, records, rng)
        cases.append((f"rough{n}", cfg, vel, records))

    for n in range(2):
        cfg = Config(range_min=rng.randrange(1 << 18), range_scale=rng.randrange(1 << 16), doppler_min=rng.randrange(-(1 << 17), 1 << 17), doppler_scale=rng.randrange(1 << 16))
        cfg.steps = [tuple(rng.randrange(-(1 << 15), 1 << 15) for _ in range(3)) for _ in range(3)]
        vel = tuple(rng.randrange(-(1 << 15), 1 << 15) for _ in range(3))
        cases.append((f"random{n}", cfg, vel, [random_post(rng, cfg) for _ in range(3000)]))

    cfg = Config(range_min=40000, range_scale=lane.range_scale(33.0), doppler_min=2000, doppler_scale=lane.doppler_scale(1.8))
    cfg.steps = [tuple(rng.randint(-20 * 256, 20 * 256) for _ in range(3)) for _ in range(3)]
    vel = tuple(rng.randint(-9600, 9600) for _ in range(3))
    cases.append(("edges", cfg, vel, [edge_post(rng, cfg) for _ in range(3000)]))

    for name, cfg, vel, records in cases:
        for lanes, index in LANE_SETS:
            walks = 4 // lanes
            count = write_case(root / f"{name}_l{lanes}_i{index}", cfg, vel, [records] * walks, lanes, index, rng)
            print(f"case {name} lanes {lanes} index {index}: {count} updates")


if __name__ == "__main__":
    main()

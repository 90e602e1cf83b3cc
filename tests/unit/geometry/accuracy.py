import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from rsm_model import geometry, lane  # noqa: E402
import gen  # noqa: E402


def exact(tile, cfg, pose, vel, n, step=(0.0, 0.0, 0.0)):
    row, col = divmod(n, 64)
    h = tile[n] / 8
    h_east = tile[n + 1] / 8 if col < 63 else h
    h_north = tile[n + 64] / 8 if row < 63 else h
    d = [(cfg.tile_x0 + col * cfg.spacing - pose[0]) / 256 - step[0],
         (cfg.tile_y0 + row * cfg.spacing - pose[1]) / 256 - step[1],
         h - pose[2] / 256 - step[2]]
    r = math.sqrt(sum(c * c for c in d))
    u = [c / r for c in d]
    doppler = sum(v / 64 * c for v, c in zip(vel, u))
    normal = [-(h_east - h), -(h_north - h), cfg.spacing / 256]
    cosine = -sum(a * b for a, b in zip(u, normal)) / math.sqrt(sum(c * c for c in normal))
    return r, u, doppler, cosine


def geometry_figures(name, tile, cfg, pose, vel):
    records = geometry.posts(tile, cfg, pose, vel)
    worst = [0.0] * 4
    squares = 0.0
    changed = lit = 0
    for n, record in enumerate(records):
        r, u, doppler, cosine = exact(tile, cfg, pose, vel, n)
        error = record.range / 32 - r
        squares += error * error
        worst[0] = max(worst[0], abs(error))
        worst[1] = max(worst[1], max(abs(a / 1024 - b) for a, b in zip((record.ux, record.uy, record.uz), u)))
        worst[2] = max(worst[2], abs(record.doppler / 64 - doppler))
        if r > 256:
            worst[3] = max(worst[3], abs(record.inverse / (2 ** 20 / r) - 1))
        if cosine > 0:
            lit += 1
            want = min(63, int(64 * cosine))
            if record.weight != cfg.bs_table[want]:
                changed += 1
    print(f"{name}: range error max {worst[0]:.3f} m, rms {math.sqrt(squares / len(records)):.3f} m, "
          f"look vector {worst[1] * 1024:.2f} x 2^-10, doppler {worst[2]:.3f} m/s, inverse range {worst[3] * 100:.2f} %, "
          f"weight index off floor(64 cos) on {changed} of {lit} lit posts")
    return records


def lane_figures(name, tile, cfg, pose, vel, records, width, speed):
    cfg.range_scale = lane.range_scale(width)
    cfg.doppler_scale = lane.doppler_scale(speed)
    for k in range(1, 4):
        step = [c / 256 for c in cfg.steps[k - 1]]
        worst_first = worst_exact = 0.0
        doppler_first = doppler_exact = 0.0
        for n, record in enumerate(records):
            if not record.weight:
                continue
            r, u, doppler, _ = exact(tile, cfg, pose, vel, n)
            moved, moved_u, moved_doppler, _ = exact(tile, cfg, pose, vel, n, step)
            first = r - sum(a * b for a, b in zip(u, step))
            speed_step = sum(v / 64 * s for v, s in zip(vel, step))
            first_doppler = doppler + (doppler * (r - first) - speed_step) / r
            position, doppler_position = lane.bins(record, k, cfg, vel)
            base = cfg.range_min / 32
            got = position / 256
            worst_first = max(worst_first, abs(got - (first - base) / width))
            worst_exact = max(worst_exact, abs(got - (moved - base) / width))
            if doppler_position is None:
                continue
            got = doppler_position / 256
            base = cfg.doppler_min / 64
            doppler_first = max(doppler_first, abs(got - (first_doppler - base) / speed))
            doppler_exact = max(doppler_exact, abs(got - (moved_doppler - base) / speed))
        print(f"{name} hypothesis {k}: range position error {worst_first * 256:.1f}/256 bin against first order, "
              f"{worst_exact * 256:.1f}/256 against the moved post, Doppler position error "
              f"{doppler_first * 256:.1f}/256 bin against first order, {doppler_exact * 256:.1f}/256 against the moved post")


def main():
    cfg, tile, pose, vel = gen.example_scene()
    cfg.range_min = 1100 * 32
    cfg.doppler_min = 38 * 64
    cfg.steps = [(2560, 0, 0), (0, 2560, 0), (0, 0, -2560)]
    records = geometry_figures("example", tile, cfg, pose, vel)
    lane_figures("example", tile, cfg, pose, vel, records, 55.0, 1.9)

    rng = random.Random(5)
    for n in range(3):
        cfg, tile, pose, vel = gen.rough_scene(rng)
        geometry_figures(f"rough{n}", tile, cfg, pose, vel)


if __name__ == "__main__":
    main()

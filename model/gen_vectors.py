#!/usr/bin/env python3
"""Writes the testbench scenes in tests/cases/ from the reference model.

Run from the repository root: python3 model/gen_vectors.py
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rsm_model import banks, frame, geometry, lane, solver  # noqa: E402
from rsm_model.config import Config, Start, to_signed  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MADE_BY = "// made by model/gen_vectors.py from the reference model in model/rsm_model"

METRE = 256
ELEVATION = 8
SPEED = 64

REGISTERS = {
    "tile_x0": 0x08,
    "tile_y0": 0x09,
    "spacing": 0x0A,
    "range_min": 0x0B,
    "range_scale": 0x0C,
    "doppler_min": 0x0D,
    "doppler_scale": 0x0E,
    "det_floor": 0x16,
    "step_limit": 0x17,
}
WIDTHS = {
    "tile_x0": 24,
    "tile_y0": 24,
    "spacing": 16,
    "range_min": 20,
    "range_scale": 16,
    "doppler_min": 18,
    "doppler_scale": 16,
    "det_floor": 32,
    "step_limit": 16,
}
BS_TABLE = 0x18

STATUS_SINGULAR = 1
STATUS_LIMITED = 2
STATUS_SATURATED = 4


# terrain and scene set-up

def terrain(seed, base_m=200.0, relief_m=60.0):
    """Smooth terrain as a sum of a few long waves and one hill, in elevation counts."""
    rng = random.Random(seed)
    waves = []
    for _ in range(4):
        length = rng.uniform(400.0, 1600.0)
        angle = rng.uniform(0.0, math.pi)
        phase = rng.uniform(0.0, 2.0 * math.pi)
        waves.append((2.0 * math.pi / length, math.cos(angle), math.sin(angle), phase, rng.uniform(0.3, 1.0)))
    total = sum(w[4] for w in waves)
    hill_x = rng.uniform(400.0, 1500.0)
    hill_y = rng.uniform(400.0, 1500.0)
    posts = []
    for row in range(64):
        for col in range(64):
            x = 30.0 * col
            y = 30.0 * row
            height = base_m
            for k, cx, cy, phase, amplitude in waves:
                height += relief_m * amplitude / total * math.sin(k * (cx * x + cy * y) + phase)
            height += 0.8 * relief_m * math.exp(-((x - hill_x) ** 2 + (y - hill_y) ** 2) / (2 * 250.0 ** 2))
            posts.append(max(0, int(round(height * ELEVATION))))
    return posts


def relief_terrain(base_m=200.0, relief_m=30.0):
    """Ridges across and along track and one hill, so that every axis moves the map."""
    posts = []
    for row in range(64):
        for col in range(64):
            x = 30.0 * col
            y = 30.0 * row
            height = base_m
            height += relief_m * math.sin(2.0 * math.pi * x / 700.0)
            height += relief_m * math.sin(2.0 * math.pi * y / 900.0 + 1.0)
            height += relief_m * math.exp(-((x - 1200.0) ** 2 + (y - 700.0) ** 2) / (2 * 200.0 ** 2))
            posts.append(max(0, int(round(height * ELEVATION))))
    return posts


def backscatter_table(gain=1.0):
    """Weight against floor(64 cos) of the incidence angle, brighter toward normal incidence."""
    return [min(255, int(round(gain * (12 + 230 * (index / 63.0) ** 1.6)))) for index in range(64)]


def base_config(**changes):
    cfg = Config(
        tile_x0=500 * METRE,
        tile_y0=-960 * METRE,
        spacing=30 * METRE,
        range_min=1100 * 32,
        range_scale=lane.range_scale(54),
        doppler_min=40 * SPEED,
        doppler_scale=lane.doppler_scale(1.6),
        steps=[(10 * METRE, 0, 0), (0, 10 * METRE, 0), (0, 0, -10 * METRE)],
        det_floor=1,
        step_limit=0x1000,
        bs_table=backscatter_table(),
    )
    for key, value in changes.items():
        setattr(cfg, key, value)
    return cfg


def metres(east, north, height):
    return (round(east * METRE), round(north * METRE), round(height * METRE))


def speeds(east, north, up):
    return (round(east * SPEED), round(north * SPEED), round(up * SPEED))


# model runs

def predicted_map(tile, cfg, pose, vel):
    """Center-pose map as the radar would measure it, 1,024 bins in sweep order."""
    updates = []
    for post in geometry.posts(tile, cfg, pose, vel):
        updates.extend(lane.updates(post, 0, cfg, vel))
    state, _ = banks.apply(updates)
    result = []
    for index in range(1024):
        r = index & 31
        d = index >> 5
        bank, word = banks.bin_location(0, r, d)
        result.append(state[bank][word])
    return result


def measured_map(tile, cfg, truth_pose, vel, seed, noise=0.02):
    rng = random.Random(seed)
    clean = predicted_map(tile, cfg, truth_pose, vel)
    return [min(0xFFFF, max(0, round(v * (1.0 + rng.gauss(0.0, noise))))) for v in clean]


def result_beats(tile, meas, start, cfg):
    beats = frame.run_start(tile, meas, start, cfg)
    beats = [int(b) for b in beats]
    assert len(beats) == 4
    for number, beat in enumerate(beats):
        assert beat & 3 == number and 0 <= beat < (1 << 128)
    return beats


def beat_status(beats):
    return (beats[0] >> 10) & 0xFFFF


def beat_pose(beats):
    fields = [(beats[0] >> shift) & 0xFFFFFF for shift in (26, 50, 74)]
    return tuple(f - (1 << 24) if f >> 23 else f for f in fields)


# hazard census from the lane updates of the center pose

def update_census(tile, cfg, pose, vel):
    """Counts, per hypothesis bank, updates that meet an earlier one to the same word."""
    distances = {d: 0 for d in range(1, 6)}
    runs_of_four = 0
    dropped = {"range below": 0, "range above": 0, "doppler below": 0, "doppler above": 0}
    for k in range(4):
        last_post = {}
        run_bin = None
        run = 0
        for p, post in enumerate(geometry.posts(tile, cfg, pose, vel)):
            position, doppler = lane.bins(post, k, cfg, vel)
            r = position >> 8
            d = None if doppler is None else doppler >> 8
            if post.weight and d is not None:
                if d < 0:
                    dropped["doppler below"] += 1
                elif d + 1 > 31:
                    dropped["doppler above"] += 1
                elif r < 0:
                    dropped["range below"] += 1
                elif r + 1 > 31:
                    dropped["range above"] += 1
            key = (r, d)
            run = run + 1 if key == run_bin and post.weight else 1
            run_bin = key
            if run == 4:
                runs_of_four += 1
            for bank, word, _ in lane.updates(post, k, cfg, vel):
                if (bank, word) in last_post:
                    gap = p - last_post[(bank, word)]
                    if gap <= 5:
                        distances[gap] += 1
                last_post[(bank, word)] = p
    return distances, runs_of_four, dropped


# step numerators that the solver saturates to 17 bits

def saturated_numerators(trace):
    """Signs of the scaled step numerators n'_k that saturate, over the iterations of one start."""
    signs = []
    for record in trace:
        sums = [to_signed(v, solver.SUM_BITS) for v in list(record["A"]) + list(record["g"])]
        a, gn, spread = solver.scale_sums(sums)
        c11, c12, c13, c22, c23, c33 = solver.cofactors(a)
        det = a[0] * c11 + a[1] * c12 + a[2] * c13
        if record["flags"] & STATUS_SINGULAR:
            continue
        exponent = det.bit_length() - 1
        for row, column_spread in zip([(c11, c12, c13), (c12, c22, c23), (c13, c23, c33)], spread):
            numerator = sum(c * v for c, v in zip(row, gn))
            scaled = solver.shift_right(numerator, exponent - column_spread - 12)
            if not -(1 << 16) <= scaled < (1 << 16):
                signs.append(1 if scaled > 0 else -1)
    return signs


# file writing

def register_writes(cfg):
    writes = []
    for name, address in REGISTERS.items():
        value = getattr(cfg, name)
        unsigned = name not in ("tile_x0", "tile_y0", "doppler_min")
        low = 0 if unsigned else -(1 << (WIDTHS[name] - 1))
        high = (1 << WIDTHS[name]) - 1 if unsigned else (1 << (WIDTHS[name] - 1)) - 1
        assert low <= value <= high, (name, value)
        writes.append((address, value & ((1 << WIDTHS[name]) - 1)))
    for k, (east, north, height) in enumerate(cfg.steps):
        writes.append((0x10 + 2 * k, ((north & 0xFFFF) << 16) | (east & 0xFFFF)))
        writes.append((0x11 + 2 * k, height & 0xFFFF))
    for index, weight in enumerate(cfg.bs_table):
        writes.append((BS_TABLE, (index << 8) | weight))
    return writes


def start_word(start):
    word = start.pose[0] & 0xFFFFFF
    word |= (start.pose[1] & 0xFFFFFF) << 24
    word |= (start.pose[2] & 0xFFFFFF) << 48
    word |= (start.vel[0] & 0xFFFF) << 72
    word |= (start.vel[1] & 0xFFFF) << 88
    word |= (start.vel[2] & 0xFFFF) << 104
    word |= (start.index & 15) << 120
    word |= int(start.last) << 124
    word |= (start.frame & 7) << 125
    return word


def tile_words(tile):
    return [sum(tile[4 * w + k] << (16 * k) for k in range(4)) for w in range(1024)]


def map_words(meas):
    return [sum(meas[4 * b + k] << (16 * k) for k in range(4)) for b in range(256)]


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(MADE_BY + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_scene(name, cfg, frames, starts, results, notes):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    writes = register_writes(cfg)
    meta = [len(writes), len(frames), len(starts)] + [f[0] for f in frames]
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    write_hex(os.path.join(folder, "config.hex"), [(a << 32) | v for a, v in writes], 10)
    for slot, (_, tile, meas) in enumerate(frames):
        write_hex(os.path.join(folder, f"tile{slot}.hex"), tile_words(tile), 16)
        write_hex(os.path.join(folder, f"map{slot}.hex"), map_words(meas), 16)
    write_hex(os.path.join(folder, "starts.hex"), [start_word(s) for s in starts], 32)
    write_hex(os.path.join(folder, "results.hex"), [b for beats in results for b in beats], 32)
    for line in notes:
        print(f"{name}: {line}")


def run_starts(frames, starts, cfg):
    by_frame = {number: (tile, meas) for number, tile, meas in frames}
    results = []
    for start in starts:
        tile, meas = by_frame[start.frame]
        results.append(result_beats(tile, meas, start, cfg))
    return results


def describe(start, beats):
    east, north, height = beat_pose(beats)
    return (f"start {start.index} frame {start.frame}: status {beat_status(beats):#x}, "
            f"pose {east / METRE:.2f} {north / METRE:.2f} {height / METRE:.2f} m")


# scenes

RADAR = (0.0, 0.0, 1200.0)
CRUISE = (100.0, 0.0, -10.0)


def frame_of(number, tile_seed, truth, vel, cfg, map_seed):
    tile = terrain(tile_seed)
    return number, tile, measured_map(tile, cfg, metres(*truth), speeds(*vel), map_seed)


def scene_workload():
    cfg = base_config()
    frames = [
        frame_of(3, 11, (6.0, -4.0, 1203.0), CRUISE, cfg, 101),
        frame_of(4, 12, (-3.0, 5.0, 1196.0), CRUISE, cfg, 102),
    ]
    starts = [
        Start(pose=metres(*RADAR), vel=speeds(*CRUISE), index=0, last=True, frame=3),
        Start(pose=metres(*RADAR), vel=speeds(*CRUISE), index=0, last=True, frame=4),
    ]
    results = run_starts(frames, starts, cfg)
    for start, beats in zip(starts, results):
        assert beat_status(beats) == 0, describe(start, beats)
        assert beat_pose(beats) != start.pose
    write_scene("workload", cfg, frames, starts, results, [describe(s, b) for s, b in zip(starts, results)])


def scene_stalls():
    cfg = base_config(tile_x0=450 * METRE, tile_y0=-900 * METRE)
    frames = [
        frame_of(6, 21, (-5.0, 3.0, 1198.0), (95.0, 8.0, -12.0), cfg, 201),
        frame_of(7, 22, (4.0, 4.0, 1204.0), (95.0, 8.0, -12.0), cfg, 202),
    ]
    vel = speeds(95.0, 8.0, -12.0)
    starts = [
        Start(pose=metres(3.0, -2.0, 1201.0), vel=vel, index=0, last=True, frame=6),
        Start(pose=metres(*RADAR), vel=vel, index=0, last=True, frame=7),
    ]
    results = run_starts(frames, starts, cfg)
    write_scene("stalls", cfg, frames, starts, results, [describe(s, b) for s, b in zip(starts, results)])


# Rows of posts whose heights put them on one range shell, with higher posts
# between them, so that updates meet an earlier one to the same word 1 to 5
# posts back and four posts in a row share a bin.
COINCIDENT = "AAAAXAXAXXAXXXAXXXXAXXXXXA"


def coincident_rows(tile, cfg, pose, rows, first_col, bin_m):
    east, north, height = (v / METRE for v in pose)
    result = list(tile)
    for row in rows:
        dy = cfg.tile_y0 / METRE + 30 * row - north
        middle = first_col + len(COINCIDENT) // 2
        dx = cfg.tile_x0 / METRE + 30 * middle - east
        dz = result[64 * row + middle] / ELEVATION - height
        target = math.sqrt(dx * dx + dy * dy + dz * dz)
        for n, kind in enumerate(COINCIDENT):
            col = first_col + n
            dx = cfg.tile_x0 / METRE + 30 * col - east
            shell = target if kind == "A" else target - 3 * bin_m
            result[64 * row + col] = round(ELEVATION * (height - math.sqrt(shell * shell - dx * dx - dy * dy)))
    return result


def scene_hazards():
    # final descent over the tile, with fine bins so the map also has posts
    # beyond every edge, and a step limit of 3/16 of a step
    bin_m = 6
    cfg = base_config(tile_x0=-450 * METRE, range_min=1080 * 32, range_scale=lane.range_scale(bin_m),
                      doppler_min=15 * SPEED, doppler_scale=lane.doppler_scale(0.3), step_limit=0x300)
    descent = (4.0, 3.0, -25.0)
    vel = speeds(*descent)
    tile = coincident_rows(terrain(31), cfg, metres(*RADAR), range(6, 60, 4), 4, bin_m)
    truth = metres(5.0, -6.0, 1204.0)
    frames = [(1, tile, measured_map(tile, cfg, truth, vel, 301))]
    starts = [
        Start(pose=metres(-12.0, 10.0, 1225.0), vel=vel, index=0, last=False, frame=1),
        Start(pose=metres(-2600.0, 0.0, 1200.0), vel=vel, index=1, last=True, frame=1),
    ]
    results = run_starts(frames, starts, cfg)
    assert beat_status(results[0]) & STATUS_LIMITED, describe(starts[0], results[0])
    assert beat_status(results[1]) & STATUS_SINGULAR, describe(starts[1], results[1])
    distances, runs, dropped = update_census(tile, cfg, starts[0].pose, vel)
    assert all(distances[d] > 0 for d in range(1, 6)), distances
    assert runs > 0 and all(dropped.values()), (runs, dropped)
    notes = [describe(s, b) for s, b in zip(starts, results)]
    notes.append(f"updates meeting an earlier one 1 to 5 posts back: {distances}")
    notes.append(f"runs of four posts in one bin: {runs}, posts dropped: {dropped}")
    write_scene("hazards", cfg, frames, starts, results, notes)


def scene_hover():
    # With no velocity every post falls into Doppler bin 0, and coarse range
    # bins pile several hundred posts into each, so the bank sums saturate.
    cfg = base_config(range_min=1000 * 32, range_scale=lane.range_scale(160), doppler_min=0,
                      doppler_scale=lane.doppler_scale(2.0), bs_table=backscatter_table(1.3))
    still = (0.0, 0.0, 0.0)
    frames = [frame_of(2, 41, (4.0, 4.0, 1203.0), still, cfg, 401)]
    starts = [Start(pose=metres(*RADAR), vel=speeds(*still), index=0, last=True, frame=2)]
    results = run_starts(frames, starts, cfg)
    assert beat_status(results[0]) & STATUS_SATURATED, describe(starts[0], results[0])
    write_scene("hover", cfg, frames, starts, results, [describe(s, b) for s, b in zip(starts, results)])


def scene_glare():
    # A measured map at full scale in every bin, as from an overloaded receiver,
    # over the workload tile with 2 m step vectors. The residual energy is above
    # 2^41 and leaves saturated, and the step numerators saturate at both signs.
    step = 2 * METRE
    cfg = base_config(steps=[(step, 0, 0), (0, step, 0), (0, 0, -step)])
    tile = terrain(11)
    frames = [(5, tile, [0xFFFF] * 1024)]
    start = Start(pose=metres(*RADAR), vel=speeds(*CRUISE), index=0, last=True, frame=5)
    trace = []
    beats = [int(b) for b in frame.run_start(tile, frames[0][2], start, cfg, trace)]
    assert trace[-1]["E"] >= 1 << 41, trace[-1]["E"]
    assert beat_status(beats) & STATUS_LIMITED, describe(start, beats)
    signs = saturated_numerators(trace)
    assert 1 in signs and -1 in signs, signs
    notes = [describe(start, beats), f"residual energy {trace[-1]['E']}, numerators saturated with signs {signs}"]
    write_scene("glare", cfg, frames, [start], [beats], notes)


# Pose refinement over relief along and across track, with the measured map
# taken at a known truth. The unit test in tests/unit/pose uses the same scene.
# The tile lies north of the ground track, because posts mirrored about the
# track share range and Doppler and would leave the cross-track axis unseen.
CONVERGE_TRUTH = (0.0, 0.0, 1200.0)


def converge_config():
    return base_config(tile_y0=100 * METRE, range_min=1060 * 32, range_scale=lane.range_scale(72),
                       doppler_min=20 * SPEED, doppler_scale=lane.doppler_scale(2.5))


def converge_scene():
    cfg = converge_config()
    tile = relief_terrain()
    vel = speeds(*CRUISE)
    truth = metres(*CONVERGE_TRUTH)
    meas = measured_map(tile, cfg, truth, vel, 501)
    return cfg, tile, vel, truth, meas


def scene_converge():
    cfg, tile, vel, truth, meas = converge_scene()
    offsets = [(6.0, -4.0, 3.0), (-4.0, 5.0, -6.0)]
    starts = []
    for index, offset in enumerate(offsets):
        pose = tuple(t + round(o * METRE) for t, o in zip(truth, offset))
        starts.append(Start(pose=pose, vel=vel, index=index, last=index == len(offsets) - 1, frame=1))
    frames = [(1, tile, meas)]
    results = run_starts(frames, starts, cfg)

    notes = []
    for start, beats in zip(starts, results):
        trace = []
        frame.run_start(tile, meas, start, cfg, trace)
        poses = [record["pose"] for record in trace] + [beat_pose(beats)]
        errors = [math.dist(pose, truth) / METRE for pose in poses]
        assert beat_status(beats) == 0, describe(start, beats)
        assert errors[-1] < errors[0] / 4, errors
        notes.append(f"start {start.index}: error by iteration " + " ".join(f"{e:.2f}" for e in errors) + " m")
    write_scene("converge", cfg, frames, starts, results, notes)
    write_hex(os.path.join(CASES, "converge", "truth.hex"),
              [(truth[2] & 0xFFFFFF) << 48 | (truth[1] & 0xFFFFFF) << 24 | (truth[0] & 0xFFFFFF)], 18)


def main():
    scene_workload()
    scene_stalls()
    scene_hazards()
    scene_hover()
    scene_glare()
    scene_converge()


if __name__ == "__main__":
    main()

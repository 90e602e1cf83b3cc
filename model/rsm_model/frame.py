from collections import deque

from . import accum, banks, geometry, lane
from .config import saturate
from .solver import solve

ITERATIONS = 4
HYPOTHESES = 4
RESULT_SUM_BITS = 42

SINGULAR = 1 << 0
LIMITED = 1 << 1
SATURATED = 1 << 2
FRAME_LOST = 1 << 3


def result_beats(start, pose, a, energy, status):
    """The four 128-bit beats of a result record."""
    head = start.index << 2 | start.frame << 6 | int(start.last) << 9 | status << 10
    for axis, value in enumerate(pose):
        head |= (value & 0xFFFFFF) << (26 + 24 * axis)

    sums = [saturate(v, RESULT_SUM_BITS) & ((1 << RESULT_SUM_BITS) - 1) for v in list(a) + [energy]]
    beats = [head]
    for beat, group in ((1, sums[0:3]), (2, sums[3:6]), (3, sums[6:7])):
        word = beat
        for n, value in enumerate(group):
            word |= value << (2 + RESULT_SUM_BITS * n)
        beats.append(word)
    return beats


def predict(tile, cfg, pose, vel):
    """Predicted maps of the four hypotheses in cleared banks; returns (banks, saturated)."""
    posts = geometry.posts(tile, cfg, pose, vel)
    updates = []
    for k in range(HYPOTHESES):
        for post in posts:
            updates.extend(lane.updates(post, k, cfg, vel))
    return banks.apply(updates)


def run_start(tile, meas, start, cfg, trace=None):
    """Result beats of one start. A list given as trace receives one record per iteration."""
    pose = tuple(start.pose)
    status = 0
    trace = [] if trace is None else trace
    for _ in range(ITERATIONS):
        predicted, saturated = predict(tile, cfg, pose, start.vel)
        a, g, energy = accum.sweep(meas, predicted)
        new_pose, singular, limited = solve(a, g, pose, cfg)
        flags = SINGULAR * singular | LIMITED * limited | SATURATED * saturated
        trace.append({"pose": pose, "A": a, "g": g, "E": energy, "flags": flags, "new_pose": new_pose})
        status |= flags
        pose = new_pose
    return result_beats(start, pose, a, energy, status)


def lost_result(start):
    return result_beats(start, tuple(start.pose), [0] * 6, 0, FRAME_LOST)


def frame_difference(start_frame, buffer_frame):
    return (start_frame - buffer_frame) % 8


def run_frame(tiles, maps, starts, cfg):
    """Run starts against tiles and maps given as (frame, data) in arrival order.

    Returns (results, waiting): results is a list of (start, beats, trace) in
    start order, with an empty trace for a lost start, and waiting holds the
    starts that found no matching buffer.
    """
    tile_queue = deque(tiles)
    map_queue = deque(maps)
    results = []
    pending = deque(starts)

    while pending:
        start = pending[0]
        tile_diff = frame_difference(start.frame, tile_queue[0][0]) if tile_queue else None
        map_diff = frame_difference(start.frame, map_queue[0][0]) if map_queue else None

        # older buffers go first, and both can go together
        tile_older = tile_diff is not None and 1 <= tile_diff <= 4
        map_older = map_diff is not None and 1 <= map_diff <= 4
        if tile_older or map_older:
            if tile_older:
                tile_queue.popleft()
            if map_older:
                map_queue.popleft()
            continue

        if (tile_diff is not None and tile_diff >= 5) or (map_diff is not None and map_diff >= 5):
            results.append((start, lost_result(start), []))
            pending.popleft()
            continue

        if tile_diff is None or map_diff is None:
            break

        trace = []
        beats = run_start(tile_queue[0][1], map_queue[0][1], start, cfg, trace)
        results.append((start, beats, trace))
        pending.popleft()
        if start.last:
            tile_queue.popleft()
            map_queue.popleft()

    return results, list(pending)

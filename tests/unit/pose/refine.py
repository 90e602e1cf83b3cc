import math
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import gen_vectors  # noqa: E402
from rsm_model import frame  # noqa: E402
from rsm_model.config import Start  # noqa: E402

AXES = ("along", "cross", "altitude")
METRE = gen_vectors.METRE

# offsets in metres, from the pull-in range of the specification
FIRST_STEP = 3.0
PULL_IN = (2.0, 4.0, 6.5)

SCENE = gen_vectors.converge_scene()


def refine(offset):
    cfg, tile, vel, truth, meas = SCENE
    pose = tuple(t + round(o * METRE) for t, o in zip(truth, offset))
    trace = []
    frame.run_start(tile, meas, Start(pose=pose, vel=vel), cfg, trace)
    poses = [record["pose"] for record in trace] + [trace[-1]["new_pose"]]
    errors = [[(p - t) / METRE for p, t in zip(step, truth)] for step in poses]
    return offset, errors, [record["flags"] for record in trace]


def single_axis(axis, metres):
    offset = [0.0, 0.0, 0.0]
    offset[axis] = metres
    return tuple(offset)


def norm(vector):
    return math.sqrt(sum(v * v for v in vector))


def main():
    offsets = [single_axis(axis, sign * FIRST_STEP) for axis in range(3) for sign in (1, -1)]
    offsets += [single_axis(axis, sign * size) for axis in range(3) for size in PULL_IN for sign in (1, -1)
                if size != FIRST_STEP]
    with Pool(4) as pool:
        runs = pool.map(refine, offsets)

    passed = 0
    failed = 0
    for offset, errors, flags in runs:
        axis = next(n for n in range(3) if offset[n])
        size = offset[axis]
        history = " ".join(f"{norm(e):6.2f}" for e in errors)
        first = errors[1][axis] - errors[0][axis]
        print(f"{AXES[axis]:>8} {size:+6.1f} m  error by iteration {history}  first step {first:+6.2f} m  flags {flags}")

        # first step toward the truth, within a factor of two of the offset
        if abs(size) == FIRST_STEP:
            ratio = -first / size
            if 0.5 <= ratio <= 2.0:
                passed += 1
            else:
                failed += 1
                print(f"FAIL first step {first:+.2f} m for a {AXES[axis]} offset of {size:+.1f} m")

        # four iterations shrink the error
        if norm(errors[-1]) < norm(errors[0]):
            passed += 1
        else:
            failed += 1
            print(f"FAIL error {norm(errors[0]):.2f} m grows to {norm(errors[-1]):.2f} m")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

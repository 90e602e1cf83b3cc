from .config import saturate, to_signed

SUM_BITS = 48
NORM_BITS = 16
MANTISSA_BITS = 16
NUMERATOR_BITS = 17
POSE_BITS = 24
DELTA_MAX = (1 << 15) - 1
PAIRS = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
DIAGONAL = [0, 3, 5]


def bit_length(value):
    return (~value if value < 0 else value).bit_length()


def shift_right(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def scale_sums(sums):
    """Scale A and g to 16 bits with equal diagonal size; return (a, g, spread)."""
    half = [bit_length(sums[d]) >> 1 for d in DIAGONAL]
    offsets = [half[i] + half[j] for i, j in PAIRS] + [h + max(half) for h in half]
    top = max(bit_length(v) - o for v, o in zip(sums, offsets))
    scaled = [shift_right(v, o + top - (NORM_BITS - 1)) for v, o in zip(sums, offsets)]
    return scaled[:6], scaled[6:], [max(half) - h for h in half]


def cofactors(a):
    a11, a12, a13, a22, a23, a33 = a
    return [
        a22 * a33 - a23 * a23,
        a13 * a23 - a12 * a33,
        a12 * a23 - a13 * a22,
        a11 * a33 - a13 * a13,
        a12 * a13 - a11 * a23,
        a11 * a22 - a12 * a12,
    ]


def solve_steps(A, g, cfg):
    """Return (delta[3], det, singular, limited) for the 48-bit sums."""
    sums = [to_signed(v, SUM_BITS) for v in list(A) + list(g)]
    a, gn, spread = scale_sums(sums)

    c11, c12, c13, c22, c23, c33 = cofactors(a)
    det = a[0] * c11 + a[1] * c12 + a[2] * c13
    if det <= 0 or det < cfg.det_floor:
        return [0, 0, 0], det, True, False

    exponent = det.bit_length() - 1
    mantissa = shift_right(det, exponent - (MANTISSA_BITS - 1))
    reciprocal = ((1 << 31) - 1) // mantissa

    rows = [(c11, c12, c13), (c12, c22, c23), (c13, c23, c33)]
    limit = min(cfg.step_limit & 0xFFFF, DELTA_MAX)
    delta = []
    limited = False
    for row, column_spread in zip(rows, spread):
        numerator = sum(c * v for c, v in zip(row, gn))
        scaled = saturate(shift_right(numerator, exponent - column_spread - 12), NUMERATOR_BITS)
        raw = (scaled * reciprocal + (1 << 15)) >> 16
        if raw > limit or raw < -limit:
            limited = True
        delta.append(max(-limit, min(limit, raw)))
    return delta, det, False, limited


def move_pose(pose, delta, cfg):
    new_pose = []
    for axis in range(3):
        total = sum(d * to_signed(cfg.steps[k][axis], 16) for k, d in enumerate(delta))
        moved = to_signed(pose[axis], POSE_BITS) + ((total + (1 << 11)) >> 12)
        new_pose.append(saturate(moved, POSE_BITS))
    return tuple(new_pose)


def solve(A, g, pose, cfg):
    delta, _, singular, limited = solve_steps(A, g, cfg)
    return move_pose(pose, delta, cfg), singular, limited

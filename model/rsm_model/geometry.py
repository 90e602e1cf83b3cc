from collections import namedtuple

from .config import saturate, to_signed

SEED = [
    1016, 1001, 986, 972, 959, 946, 934, 922, 910, 899, 889, 878, 868, 859, 849, 840,
    832, 823, 815, 807, 799, 792, 785, 778, 771, 764, 757, 751, 745, 739, 733, 727,
    719, 708, 697, 687, 678, 669, 660, 652, 644, 636, 628, 621, 614, 607, 601, 594,
    588, 582, 576, 571, 565, 560, 555, 550, 545, 540, 536, 531, 527, 522, 518, 514,
]

INVERSE_MAX = (1 << 12) - 1
RANGE_MAX = (1 << 19) - 1
POST_BITS = 95

Post = namedtuple("Post", "weight range doppler ux uy uz inverse")

# post bus fields, least significant first: (name, width, signed)
FIELDS = [
    ("walk", 2, False),
    ("weight", 8, False),
    ("range", 19, False),
    ("doppler", 18, True),
    ("ux", 12, True),
    ("uy", 12, True),
    ("uz", 12, True),
    ("inverse", 12, False),
]


def ones_magnitude(value):
    return value if value >= 0 else ~value


def scale(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def normalize(vector, top):
    exponent = (ones_magnitude(vector[0]) | ones_magnitude(vector[1]) | ones_magnitude(vector[2])).bit_length()
    return [scale(v, top - exponent) for v in vector], exponent


def seed_index(mantissa, fraction_bits):
    if mantissa >> (fraction_bits + 1):
        return 32 | ((mantissa >> (fraction_bits - 4)) & 31)
    return (mantissa >> (fraction_bits - 5)) & 31


def range_rsqrt(q):
    """(root, inverse, high) with q ~ x * 4**(14 + high), root ~ 2**18 sqrt(x), inverse ~ 2**13 / sqrt(x)."""
    high = 1 if q >> 30 else 0
    mantissa = q >> (14 if high else 12)
    seed = SEED[seed_index(mantissa, 16)]

    # second-order newton step on the seed
    root0 = (mantissa * seed) >> 8
    delta = ((root0 * seed) >> 10) - (1 << 18)
    coarse = delta >> 6
    correction = -(delta >> 1) + ((3 * coarse * coarse) >> 9)
    root = root0 + (((root0 >> 8) * correction) >> 10)
    inverse = ((seed << 8) + (((seed >> 3) * (correction >> 5)) >> 2)) >> 5
    return root, inverse, high


def post(h, h_east, h_north, row, col, cfg, pose, vel):
    # offset from radar to post, 1/32 m
    east = cfg.tile_x0 + col * cfg.spacing
    north = cfg.tile_y0 + row * cfg.spacing
    dx = (east - pose[0]) >> 3
    dy = (north - pose[1]) >> 3
    dz = (32 * h - pose[2]) >> 3
    outside = any(saturate(v, 19) != v for v in (dx, dy, dz))
    d = [saturate(v, 19) for v in (dx, dy, dz)]

    # range and look vector from the normalized offset
    nd, exponent = normalize(d, 15)
    q = nd[0] * nd[0] + nd[1] * nd[1] + nd[2] * nd[2]
    if q == 0:
        rng, u, inverse = 0, [0, 0, 0], INVERSE_MAX
    else:
        root, y, high = range_rsqrt(q)
        rng = min(RANGE_MAX, scale(root, exponent + high - 19))
        u = [((v >> 3) * y + (1 << (13 + high))) >> (14 + high) for v in nd]
        shift = exponent + high - 13
        inverse = INVERSE_MAX if shift < 0 else min(INVERSE_MAX, y >> shift)

    # doppler term, 1/64 m/s
    speed = [saturate((v + 2) >> 2, 14) for v in vel]
    doppler = (speed[0] * u[0] + speed[1] * u[1] + speed[2] * u[2] + 128) >> 8

    # surface normal, pointing down into the ground
    gx = saturate(h_east - h, 14)
    gy = saturate(h_north - h, 14)
    normal, _ = normalize([32 * gx, 32 * gy, -cfg.spacing], 8)
    normal_square = normal[0] * normal[0] + normal[1] * normal[1] + normal[2] * normal[2]
    normal_high = 1 if normal_square >> 16 else 0
    normal_seed = SEED[seed_index(normal_square >> (2 * normal_high), 14)] if normal_square else 0

    # incidence index, about floor(64 cos)
    facing = u[0] * normal[0] + u[1] * normal[1] + u[2] * normal[2]
    index = min(63, ((facing >> 7) * normal_seed) >> (14 + normal_high)) if facing > 0 else 0
    if q == 0 or normal_square == 0 or facing <= 0 or outside:
        weight = 0
    else:
        weight = cfg.bs_table[index]

    return Post(weight, rng, doppler, u[0], u[1], u[2], inverse)


def posts(tile, cfg, pose, vel):
    result = []
    for row in range(64):
        for col in range(64):
            h = tile[64 * row + col]
            h_east = tile[64 * row + col + 1] if col < 63 else h
            h_north = tile[64 * (row + 1) + col] if row < 63 else h
            result.append(post(h, h_east, h_north, row, col, cfg, pose, vel))
    return result


def pack(record, walk):
    values = dict(record._asdict(), walk=walk)
    word = 0
    shift = 0
    for name, width, _ in FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << shift
        shift += width
    return word


def unpack(word):
    values = {}
    shift = 0
    for name, width, signed in FIELDS:
        raw = (word >> shift) & ((1 << width) - 1)
        values[name] = to_signed(raw, width) if signed else raw
        shift += width
    walk = values.pop("walk")
    return Post(**values), walk

from .banks import bin_location
from .config import saturate


def step(cfg, k):
    return (0, 0, 0) if k == 0 else tuple(cfg.steps[k - 1])


def step_mantissa(cfg, k):
    """Step of hypothesis k as 10-bit mantissas and a shift, S ~ mantissa << shift."""
    s = step(cfg, k)
    magnitude = 0
    for v in s:
        magnitude |= v if v >= 0 else ~v
    shift = max(0, magnitude.bit_length() - 9)
    return [v >> shift for v in s], shift


def velocity_step(cfg, vel, k):
    """v . S_k in 1/4 m/s x 2**shift / 256 m, as the lane forms it during the fill."""
    step_m, _ = step_mantissa(cfg, k)
    return sum((v >> 4) * m for v, m in zip(vel, step_m))


def scale_code(width, unit_bits):
    """Register code for a bin width = 2**(shift + unit_bits) / mantissa, shift in 15:12 and mantissa - 2048 in 10:0."""
    for shift in range(16):
        mantissa = round(2 ** (shift + unit_bits) / width)
        if 2048 <= mantissa < 4096:
            return shift << 12 | (mantissa - 2048)
    raise ValueError("bin width out of range")


def mantissa(code):
    return 2048 | (code & 0x7FF)


def range_scale(metres):
    return scale_code(metres, 12)


def doppler_scale(metres_per_second):
    return scale_code(metres_per_second, 9)


def bins(post, k, cfg, vel):
    """Range and Doppler positions (1/256 bin) of one post for hypothesis k, Doppler None beyond the map."""
    step_m, shift = step_mantissa(cfg, k)

    # range shift along the look vector, 1/256 m
    projection = post.ux * step_m[0] + post.uy * step_m[1] + post.uz * step_m[2]
    moved = projection >> (10 - shift)
    offset = saturate(8 * (post.range - cfg.range_min) - moved, 24)
    position = (saturate(offset >> (cfg.range_scale >> 12), 15) * mantissa(cfg.range_scale)) >> 12

    # first-order doppler, three more bits kept for the split
    product = (post.doppler >> 6) * (projection >> 10)
    numerator = saturate((4 * product - velocity_step(cfg, vel, k)) >> 10, 12)
    correction = (numerator * post.inverse) >> (14 - shift)
    doppler = post.doppler + correction - cfg.doppler_min
    fine = (8 * doppler) >> (cfg.doppler_scale >> 12)
    if saturate(fine, 13) != fine:
        return position, None
    return position, (fine * mantissa(cfg.doppler_scale)) >> 10


def updates(post, k, cfg, vel):
    position, doppler = bins(post, k, cfg, vel)
    if doppler is None:
        return []
    r = position >> 8
    d = doppler >> 8
    high = (post.weight * (position & 255)) >> 8
    low = post.weight - high

    result = []
    for rbin, share in ((r, low), (r + 1, high)):
        upper = (share * (doppler & 255)) >> 8
        for dbin, inc in ((d, share - upper), (d + 1, upper)):
            if 0 <= rbin <= 31 and 0 <= dbin <= 31 and inc:
                result.append(bin_location(k, rbin, dbin) + (inc,))
    return result

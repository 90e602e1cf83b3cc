from dataclasses import dataclass, field


@dataclass
class Config:
    tile_x0: int = 0
    tile_y0: int = 0
    spacing: int = 0
    range_min: int = 0
    range_scale: int = 0
    doppler_min: int = 0
    doppler_scale: int = 0
    # steps[k - 1] is (east, north, height) of hypothesis k
    steps: list = field(default_factory=lambda: [(0, 0, 0)] * 3)
    det_floor: int = 1
    step_limit: int = 0x1000
    bs_table: list = field(default_factory=lambda: [0] * 64)
    lanes: int = 1


@dataclass
class Start:
    pose: tuple = (0, 0, 0)
    vel: tuple = (0, 0, 0)
    index: int = 0
    last: bool = False
    frame: int = 0


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))

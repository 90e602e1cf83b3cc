import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from rsm_model import geometry  # noqa: E402
from rsm_model.config import Config  # noqa: E402


def example_scene():
    cfg = Config(tile_x0=500 * 256, tile_y0=-960 * 256, spacing=30 * 256)
    cfg.bs_table = [min(255, 4 * n) for n in range(64)]
    tile = [int(8 * (200 + 12 * math.sin(i / 6.0) + 9 * math.cos(j / 4.0))) for i in range(64) for j in range(64)]
    return cfg, tile, (0, 0, 1200 * 256), (100 * 64, 0, -10 * 64)


def rough_scene(rng):
    spacing = rng.randint(10, 60) * 256
    cfg = Config(tile_x0=rng.randint(-4000, 2000) * 256, tile_y0=rng.randint(-4000, 2000) * 256, spacing=spacing)
    cfg.bs_table = [rng.randrange(256) for _ in range(64)]
    base = rng.randint(0, 3000)
    tile = [max(0, min(65535, 8 * base + rng.randint(-400, 400))) for _ in range(4096)]
    altitude = rng.randint(300, 3000)
    pose = (rng.randint(-2000, 2000) * 256 + rng.randrange(256), rng.randint(-2000, 2000) * 256 + rng.randrange(256), (base + altitude) * 256)
    vel = tuple(rng.randint(-150 * 64, 150 * 64) for _ in range(3))
    return cfg, tile, pose, vel


def edge_scene(rng):
    cfg = Config(tile_x0=-(1 << 23), tile_y0=(1 << 23) - 1, spacing=65535)
    cfg.bs_table = [rng.randrange(1, 256) for _ in range(64)]
    tile = [rng.choice([0, 65535, rng.randrange(65536)]) for _ in range(4096)]
    pose = ((1 << 23) - 1, -(1 << 23), rng.randrange(-(1 << 23), 1 << 23))
    vel = (-32768, 32767, -32768)
    return cfg, tile, pose, vel


def zero_scene(rng):
    cfg = Config(tile_x0=rng.randint(-100, 100) * 256, tile_y0=rng.randint(-100, 100) * 256, spacing=0)
    cfg.bs_table = [rng.randrange(256) for _ in range(64)]
    tile = [rng.choice([800, 800, 801, 7000]) for _ in range(4096)]
    pose = (cfg.tile_x0, cfg.tile_y0, 32 * 800)
    vel = tuple(rng.randint(-32768, 32767) for _ in range(3))
    return cfg, tile, pose, vel


def near_scene(rng):
    # radar inside the tile, close to the ground, so one post is at zero range and many ranges are short
    cfg = Config(tile_x0=0, tile_y0=0, spacing=rng.randint(1, 8) * 256)
    cfg.bs_table = [rng.randrange(256) for _ in range(64)]
    tile = [rng.randrange(0, 200) for _ in range(4096)]
    i, j = rng.randrange(64), rng.randrange(64)
    pose = (j * cfg.spacing, i * cfg.spacing, 32 * tile[64 * i + j])
    vel = tuple(rng.randint(-9600, 9600) for _ in range(3))
    return cfg, tile, pose, vel


def random_scene(rng):
    cfg = Config(tile_x0=rng.randrange(-(1 << 23), 1 << 23), tile_y0=rng.randrange(-(1 << 23), 1 << 23), spacing=rng.randrange(65536))
    cfg.bs_table = [rng.randrange(256) for _ in range(64)]
    tile = [rng.randrange(65536) for _ in range(4096)]
    pose = tuple(rng.randrange(-(1 << 23), 1 << 23) for _ in range(3))
    vel = tuple(rng.randrange(-32768, 32768) for _ in range(3))
    return cfg, tile, pose, vel


def write_case(folder, cfg, tile, pose, vel):
    folder.mkdir(parents=True, exist_ok=True)
    mask24 = (1 << 24) - 1
    mask16 = (1 << 16) - 1
    pose_bits = (pose[0] & mask24) | (pose[1] & mask24) << 24 | (pose[2] & mask24) << 48
    vel_bits = (vel[0] & mask16) | (vel[1] & mask16) << 16 | (vel[2] & mask16) << 32
    with open(folder / "config.hex", "w") as out:
        out.write(f"{cfg.tile_x0 & mask24:06x}\n{cfg.tile_y0 & mask24:06x}\n{cfg.spacing:04x}\n")
        out.write(f"{pose_bits:018x}\n{vel_bits:012x}\n")
    with open(folder / "table.hex", "w") as out:
        out.writelines(f"{value:02x}\n" for value in cfg.bs_table)
    with open(folder / "tile.hex", "w") as out:
        for word in range(1024):
            bits = 0
            for k in range(4):
                bits |= tile[4 * word + k] << (16 * k)
            out.write(f"{bits:016x}\n")
    records = geometry.posts(tile, cfg, pose, vel)
    with open(folder / "expect.hex", "w") as out:
        out.writelines(f"{geometry.pack(record, 0):024x}\n" for record in records)
    return records


def main():
    root = Path(sys.argv[1])
    rng = random.Random(20240611)
    scenes = {"example": example_scene()}
    for n in range(2):
        scenes[f"rough{n}"] = rough_scene(rng)
    scenes["edge"] = edge_scene(rng)
    scenes["zero_spacing"] = zero_scene(rng)
    scenes["near"] = near_scene(rng)
    for n in range(2):
        scenes[f"random{n}"] = random_scene(rng)
    for name, scene in scenes.items():
        records = write_case(root / name, *scene)
        lit = sum(1 for record in records if record.weight)
        print(f"case {name}: {lit} of 4096 posts with weight")


if __name__ == "__main__":
    main()

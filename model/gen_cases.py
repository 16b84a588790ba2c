#!/usr/bin/env python3
# writes every case under tests/cases from the reference model. the files there
# are generated, so change this script and run it again instead of editing them.
# each case has its own seed and the content uses integer arithmetic only, so
# every host writes the same bytes.

import argparse
import random
import sys
from pathlib import Path

from view_renderer_model import ROW_PIXELS, Settings, clamp, render

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


# scene content

def ramp_points(rng, width, spacing, low, high):
    points = [(0, rng.randint(low, high))]
    x = 0
    while x < width - 1:
        x = min(width - 1, x + rng.randint(*spacing))
        points.append((x, rng.randint(low, high)))
    return points


def interpolate(points, width):
    values = [0] * width
    for (x0, v0), (x1, v1) in zip(points, points[1:]):
        for x in range(x0, x1 + 1):
            values[x] = v0 + (v1 - v0) * (x - x0) // (x1 - x0)
    return values


def make_scene(rng, width=ROW_PIXELS, objects=8):
    edges = sorted(rng.sample(range(24, width - 24), objects * 2))
    segments = []
    for start, end in zip(edges[0::2], edges[1::2]):
        depth_offset = rng.choice((-1, 1)) * rng.randint(25, 90)
        color_offset = [rng.randint(-300, 300) for _ in range(3)]
        segments.append((start, end, depth_offset, color_offset))
    return {
        "depth": ramp_points(rng, width, (80, 320), 60, 200),
        "color": [ramp_points(rng, width, (20, 140), 150, 870) for _ in range(3)],
        "segments": segments,
    }


def scene_row(rng, scene, ends=None, width=ROW_PIXELS):
    depth = interpolate(scene["depth"], width)
    colors = [interpolate(points, width) for points in scene["color"]]

    for start, end, depth_offset, color_offset in scene["segments"]:
        move = rng.randint(-3, 3)
        for x in range(max(0, start + move), min(width, end + move)):
            depth[x] += depth_offset
            for s in range(3):
                colors[s][x] += color_offset[s]

    # ends forced near or far so that targets leave the row on both sides
    if ends is not None:
        for x in range(12):
            depth[x] = ends[0]
            depth[width - 1 - x] = ends[1]

    row = []
    for x in range(width):
        channels = [clamp(colors[s][x] + rng.randint(-24, 24), 0, 1023) for s in range(3)]
        row.append(((channels[0] << 20) | (channels[1] << 10) | channels[2], clamp(depth[x] + rng.randint(-2, 2), 0, 255)))
    return row


def block_row(rng, width=ROW_PIXELS):
    row = []
    while len(row) < width:
        depth = rng.choice((0, 255, 0, 255, 128, rng.randint(0, 255)))
        rgb = rng.choice((0, 0x3FFFFFFF, rng.getrandbits(30)))
        for _ in range(rng.choice((1, 2, 3, 5, 8, 9, 17, 40))):
            row.append((rgb ^ rng.getrandbits(3), depth))
    return row[:width]


def far_gap_ends(row):
    # a near pixel, a hidden far run, then a mid pixel whose target leaves the row,
    # so the gap up to the row end takes the mid pixel's disparity
    pattern = [144] + [0] * 13 + [255]
    ends = list(zip(pattern, range(15))) + list(zip(pattern, reversed(range(len(row) - 15, len(row)))))
    row = list(row)
    for depth, x in ends:
        row[x] = (row[x][0], depth)
    return row


def ramp_end_row(rng, depth, width=ROW_PIXELS):
    row = []
    for x in range(width):
        edge = min(x, width - 1 - x)
        if edge < 32:
            blue = 512 + 15 * edge if x < width // 2 else 512 - 15 * edge
            channels = [1023 - 31 * edge, 31 * edge, blue]
        else:
            channels = [rng.randint(0, 1023) for _ in range(3)]
        row.append(((channels[0] << 20) | (channels[1] << 10) | channels[2], depth))
    return row


# cases

def workload():
    rng = random.Random(0x5652_0001)
    settings = [
        Settings(gain=(-14, -10, -6, -2, 2, 6, 10, 14), depth_zero=0x70, shift=4, phase=0x0400, view_step=0x2AAB, line_step=0x1555),
        Settings(gain=(60, -37, 0, 23, -90, 11, -5, 127), depth_zero=0x94, shift=5, phase=0xB123, view_step=0x2AAB, line_step=0x1555),
    ]
    frames = []
    for f in range(2):
        scene = make_scene(rng)
        ends = [(220, 30), (30, 220), (240, 240), (10, 10)]
        frames.append([scene_row(rng, scene, ends[(r + f) % 4]) for r in range(4)])
    return settings, frames


def extremes():
    rng = random.Random(0x5652_0002)
    settings = [Settings(gain=(1, -1, 127, -128, 16, -16, 2, -3), depth_zero=128, shift=0, phase=0x0800, view_step=0x2AAB, line_step=0x1555)]
    scene = make_scene(rng, objects=12)
    rows = [block_row(rng), scene_row(rng, scene, (255, 0)), far_gap_ends(block_row(rng))]
    return settings, [rows]


def sign_change():
    rng = random.Random(0x5652_0003)
    gains = (-20, 13, -7, 31, -45, 4, 0, 70)
    settings = [
        Settings(gain=gains, depth_zero=0x60, shift=5, phase=0x4000, view_step=0x2400, line_step=0x0E00),
        Settings(gain=tuple(-g for g in gains), depth_zero=0x60, shift=5, phase=0x4000, view_step=0x2400, line_step=0x0E00),
    ]
    scene = make_scene(rng)
    frames = [[scene_row(rng, scene, ((200, 40), (40, 200), (230, 20))[r]) for r in range(3)] for _ in range(2)]
    return settings, frames


def flat_ends():
    rng = random.Random(0x5652_0004)
    settings = [Settings(gain=(-128, 127, -40, 40, -1, 1, 90, -90), depth_zero=0x5A, shift=6, phase=0x1000, view_step=0x2AAB, line_step=0x1555)]
    return settings, [[ramp_end_row(rng, 0x5A) for _ in range(2)]]


def line_lengths():
    rng = random.Random(0x5652_0005)
    settings = [Settings(gain=(9, -9, 18, -18, 27, -27, 36, -36), depth_zero=0x80, shift=4, phase=0x2000, view_step=0x1C00, line_step=0x2600)]
    scene = make_scene(rng)
    rows = []
    for length, ends in ((1900, (250, 250)), (2200, (5, 250)), (1920, (250, 5))):
        row = scene_row(rng, scene, ends)
        extra = [(rng.getrandbits(30), rng.randint(0, 255)) for _ in range(length - ROW_PIXELS)]
        rows.append((row + extra)[:length])
    return settings, [rows]


def short_frame():
    rng = random.Random(0x5652_0006)
    settings = [
        Settings(),
        Settings(gain=(-128, 127, -1, 1, 0, 3, -3, 60), depth_zero=0xFF, shift=7, phase=0x0000, view_step=0x2AAB, line_step=0x1555),
        Settings(gain=(127, -128, 100, -100, 50, -50, 1, -1), depth_zero=0x00, shift=15, phase=0xE000, view_step=0x1000, line_step=0xF000),
    ]
    frames = []
    for rows in (1, 2, 2):
        scene = make_scene(rng)
        frames.append([scene_row(rng, scene, (rng.randint(0, 255), rng.randint(0, 255))) for _ in range(rows)])
    return settings, frames


CASES = {
    "workload": workload,
    "extremes": extremes,
    "sign_change": sign_change,
    "flat_ends": flat_ends,
    "line_lengths": line_lengths,
    "short_frame": short_frame,
}


# stimulus and files

def video_events(frames):
    events = []
    for rows in frames:
        for r, row in enumerate(rows):
            for x, (rgb, depth) in enumerate(row):
                events.append((int(r == 0 and x == 0), int(x == 0), rgb, depth))

    # the closing frame start opens a frame that never completes
    events.append((1, 1, 0x2AA55AA5, 0x80))
    return events


def register_values(settings):
    values = {v: settings.gain[v] & 0xFF for v in range(8)}
    values.update({0x08: settings.depth_zero, 0x09: settings.shift, 0x0A: settings.phase, 0x0B: settings.view_step, 0x0C: settings.line_step})
    return values


# only registers that change are written, since every frame keeps the settings before it
def register_writes(settings):
    writes = []
    previous = register_values(Settings())
    for f, frame_settings in enumerate(settings):
        current = register_values(frame_settings)
        for address, data in current.items():
            if data != previous[address]:
                writes.append((f << 40) | (address << 32) | data)
        previous = current
    return writes


def write_hex(path, entries, digits):
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def write_case(directory, name):
    settings, frames = CASES[name]()
    events = video_events(frames)
    rendered = render(events, settings)
    if len(rendered) != len(frames):
        raise RuntimeError(f"{name}: {len(rendered)} frames rendered, {len(frames)} expected")

    case = directory / name
    case.mkdir(parents=True, exist_ok=True)
    write_hex(case / "regs.hex", register_writes(settings), 12)
    write_hex(case / "video.hex", [(fs << 39) | (ls << 38) | (rgb << 8) | depth for fs, ls, rgb, depth in events], 10)
    panel = [(fs << 31) | (ls << 30) | rgb for frame in rendered for fs, ls, rgb in frame]
    write_hex(case / "panel.hex", panel, 8)
    write_hex(case / "frames.hex", [len(frame) for frame in rendered], 8)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the view renderer test cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one sub-folder per case")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args()
    unknown = set(arguments.names) - set(CASES)
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    for name in arguments.names or CASES:
        case = write_case(arguments.out, name)
        size = sum(path.stat().st_size for path in case.iterdir())
        print(f"{name}: {size} bytes in {case}")


if __name__ == "__main__":
    sys.exit(main())

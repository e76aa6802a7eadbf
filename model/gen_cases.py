"""Writes the PME test cases into tests/cases."""

import argparse
import pathlib
import sys
import time

import numpy as np

import pme_model as pme

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SIZE_LIMIT = 8 * 1024 * 1024

WINDOW_SHAPE = (pme.WINDOW_HEIGHT, pme.WINDOW_WIDTH)
TILE_SHAPE = (pme.TILE_HEIGHT, pme.TILE_WIDTH)


# Content
#
# RandomState keeps its stream fixed across numpy versions, so the cases
# regenerate identically.

def smooth_noise(random, shape, cell):
    rows = shape[0] // cell + 2
    columns = shape[1] // cell + 2
    coarse = random.uniform(-1.0, 1.0, (rows, columns))
    v = np.arange(shape[0]) / cell
    u = np.arange(shape[1]) / cell
    v0 = v.astype(int)
    u0 = u.astype(int)
    fv = (v - v0)[:, None]
    fu = (u - u0)[None, :]
    top = coarse[v0][:, u0] * (1 - fu) + coarse[v0][:, u0 + 1] * fu
    bottom = coarse[v0 + 1][:, u0] * (1 - fu) + coarse[v0 + 1][:, u0 + 1] * fu
    return top * (1 - fv) + bottom * fv


def texture(random, shape):
    image = 128 + 60 * smooth_noise(random, shape, 16) + 25 * smooth_noise(random, shape, 5)

    # edges
    for _ in range(10):
        top = random.randint(0, shape[0] - 8)
        left = random.randint(0, shape[1] - 16)
        height = random.randint(6, 24)
        width = random.randint(10, 60)
        image[top:top + height, left:left + width] += random.choice([-70, -45, 45, 70])
    v, u = np.mgrid[0:shape[0], 0:shape[1]]
    image[u > 1.7 * v + 140] -= 40

    return np.clip(np.rint(image), 0, 255).astype(np.int32)


def sample(image, rows, columns):
    rows = np.clip(rows, 0, image.shape[0] - 1)
    columns = np.clip(columns, 0, image.shape[1] - 1)
    return image[rows, columns]


def workload_content(random):
    window = texture(random, WINDOW_SHAPE)

    # smooth motion of a few pixels, and slight sensor noise
    y, x = np.mgrid[0:pme.TILE_HEIGHT, 0:pme.TILE_WIDTH]
    motion_x = np.rint(2.5 * np.sin(2 * np.pi * x / 192 + 0.7) + 1.5 * np.cos(2 * np.pi * y / 64)).astype(int)
    motion_y = np.rint(1.5 * np.sin(2 * np.pi * (x + 2 * y) / 160)).astype(int)
    reference = sample(window, y + motion_y, x + pme.TILE_COLUMN + motion_x)
    reference = np.clip(reference + random.randint(-2, 3, TILE_SHAPE), 0, 255)
    return window, reference


def striped_content(random):
    # 16-column period, so offsets 16 apart always cost the same
    v, u = np.mgrid[0:pme.WINDOW_HEIGHT, 0:pme.WINDOW_WIDTH]
    window = 60 + v + 80 * ((u // 8) % 2)

    y, x = np.mgrid[0:pme.TILE_HEIGHT, 0:pme.TILE_WIDTH]
    reference = 60 + y + 80 * (((x + pme.TILE_COLUMN + 5) // 8) % 2)
    reference = np.clip(reference + random.randint(-6, 7, TILE_SHAPE), 0, 255)
    return window, reference


def flat_content(random):
    return np.full(WINDOW_SHAPE, 130), np.full(TILE_SHAPE, 90)


def ramp_content(random):
    # brightest beyond the right and bottom window edges, so the best match
    # of the bright reference lies more than 127 columns right of the left pixels
    v, u = np.mgrid[0:pme.WINDOW_HEIGHT, 0:pme.WINDOW_WIDTH]
    window = 20 + 0.8 * u + 0.5 * v + random.uniform(-2, 2, WINDOW_SHAPE)
    window = np.clip(np.rint(window), 0, 255).astype(np.int32)
    reference = 255 - random.randint(0, 4, TILE_SHAPE)
    return window, reference


def ramp_left_content(random):
    window, reference = ramp_content(random)
    return window[::-1, ::-1].copy(), reference[::-1, ::-1].copy()


def uniform_content(random):
    return random.randint(0, 256, WINDOW_SHAPE), random.randint(0, 256, TILE_SHAPE)


def edge_content(random):
    # bright towards every window edge, so winners run into the edges
    v, u = np.mgrid[0:pme.WINDOW_HEIGHT, 0:pme.WINDOW_WIDTH]
    window = 30 + 1.2 * np.abs(u - 127.5) + 1.5 * np.abs(v - 31.5) + 12 * smooth_noise(random, WINDOW_SHAPE, 6)
    window = np.clip(np.rint(window), 0, 255).astype(np.int32)
    reference = 250 - random.randint(0, 6, TILE_SHAPE)
    return window, reference


# name, content, seed, passes, key
CASES = (
    ("workload", workload_content, 1, 2, 0x1234ABCD),
    ("short", workload_content, 1, 1, 0x1234ABCD),
    ("ties_striped", striped_content, 2, 2, 0x00000000),
    ("ties_flat", flat_content, 3, 1, 0x00000001),
    ("saturate", ramp_content, 4, 6, 0x7F4A7C15),
    ("saturate_left", ramp_left_content, 5, 6, 0x2545F491),
    ("random", uniform_content, 6, 3, 0x5A17C3E9),
    ("edges", edge_content, 7, 2, 0x6A09E667),
)


# Stream formats

def stream_lines(window, reference, passes):
    lines = []

    def beat(pixels, last):
        data = int.from_bytes(bytes(int(pixel) for pixel in pixels), "little")
        lines.append(f"{int(last):x}{data:032x}")

    for row in window:
        for index in range(16):
            beat(row[16 * index:16 * index + 16], index == 15)

    for pass_number in range(passes):
        reverse = pass_number % 2 == 1
        rows = range(pme.TILE_HEIGHT - 1, -1, -1) if reverse else range(pme.TILE_HEIGHT)
        beats = list(range(11, -1, -1)) if reverse else list(range(12))
        for row in rows:
            for index in beats:
                beat(reference[row, 16 * index:16 * index + 16], index == beats[-1])

    return lines


def output_lines(offsets):
    lines = []
    for y in range(pme.TILE_HEIGHT):
        for index in range(48):
            data = 0
            for lane in range(4):
                dx, dy = offsets[y, 4 * index + lane]
                data |= pme.pack_offset(int(dx), int(dy)) << (16 * lane)
            last = y == pme.TILE_HEIGHT - 1 and index == 47
            lines.append(f"{int(last):x}{data:016x}")
    return lines


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


# Statistics

def candidate_statistics(trace, patch_width):
    raw_dx = trace.raw[..., 0]
    raw_dy = trace.raw[..., 1]
    saturated_dx = np.clip(raw_dx, -128, 127)
    saturated_dy = np.clip(raw_dy, -128, 127)

    # window limits per pixel
    y, x = np.mgrid[0:pme.TILE_HEIGHT, 0:pme.TILE_WIDTH]
    half = (patch_width - 1) // 2
    rx0 = np.clip(x - half, 0, pme.TILE_WIDTH - patch_width)[None, :, :, None]
    dx_high = pme.WINDOW_WIDTH - pme.TILE_COLUMN - patch_width - rx0
    dx_low = -(rx0 + pme.TILE_COLUMN)

    high = raw_dx > 127
    low = raw_dx < -128
    return {
        "dx_high": int(high.sum()),
        "dx_high_kept": int((high & (dx_high >= 127)).sum()),
        "dx_low": int(low.sum()),
        "dx_low_kept": int((low & (dx_low <= -128)).sum()),
        "dy_saturated": int(((raw_dy > 127) | (raw_dy < -128)).sum()),
        "clamped_dx": int((trace.legal[..., 0] != saturated_dx).sum()),
        "clamped_dy": int((trace.legal[..., 1] != saturated_dy).sum()),
    }


def tie_statistics(trace):
    cost = trace.cost
    lowest = cost.min(axis=-1, keepdims=True)
    at_lowest = cost == lowest
    legal = trace.legal[..., 0] * 256 + trace.legal[..., 1]

    # ties between different offsets, and those that the issue order would get wrong
    spread = np.where(at_lowest, legal, np.iinfo(np.int32).max).min(axis=-1) != \
        np.where(at_lowest, legal, np.iinfo(np.int32).min).max(axis=-1)
    issue_cost = cost[..., list(pme.ISSUE_ORDER)]
    first_issued = np.array(pme.ISSUE_ORDER)[np.argmin(issue_cost, axis=-1)]
    chosen = np.take_along_axis(legal, trace.winner[..., None].astype(np.intp), -1)[..., 0]
    issued = np.take_along_axis(legal, first_issued[..., None], -1)[..., 0]
    return {"ties": int(spread.sum()), "order_sensitive": int((chosen != issued).sum())}


def edge_statistics(offsets, patch_width):
    y, x = np.mgrid[0:pme.TILE_HEIGHT, 0:pme.TILE_WIDTH]
    half = (patch_width - 1) // 2
    rx0 = np.clip(x - half, 0, pme.TILE_WIDTH - patch_width)
    ry0 = np.clip(y - 1, 0, pme.TILE_HEIGHT - pme.PATCH_HEIGHT)
    tx0 = rx0 + pme.TILE_COLUMN + offsets[..., 0]
    ty0 = ry0 + offsets[..., 1]
    return {
        "left": int((tx0 == 0).sum()),
        "right": int((tx0 == pme.WINDOW_WIDTH - patch_width).sum()),
        "top": int((ty0 == 0).sum()),
        "bottom": int((ty0 == pme.WINDOW_HEIGHT - pme.PATCH_HEIGHT).sum()),
    }


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


def generate(name, content, seed, passes, key, patch_width, directory):
    random = np.random.RandomState(seed)
    window, reference = content(random)
    trace = pme.Trace(passes)
    offsets = pme.run_tile(window, reference, passes, key, patch_width, trace)

    write_lines(directory / f"{name}.stream.hex", stream_lines(window, reference, passes))
    write_lines(directory / f"{name}.out.hex", output_lines(offsets))
    write_lines(directory / f"{name}.cfg.hex", [f"{passes - 1:08x}", f"{key:08x}", f"{patch_width:08x}"])

    saturation = candidate_statistics(trace, patch_width)
    ties = tie_statistics(trace)
    edges = edge_statistics(offsets, patch_width)
    print(f"{name:14s} passes {passes}  dx saturated +127 {saturation['dx_high']} "
          f"({saturation['dx_high_kept']} kept), -128 {saturation['dx_low']} "
          f"({saturation['dx_low_kept']} kept), dy saturated {saturation['dy_saturated']}  "
          f"window clamps dx {saturation['clamped_dx']} dy {saturation['clamped_dy']}")
    print(f"{'':14s} ties {ties['ties']} (issue-order sensitive {ties['order_sensitive']})  "
          f"winners on window edges left {edges['left']} right {edges['right']} "
          f"top {edges['top']} bottom {edges['bottom']}")
    return offsets, saturation, ties, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--directory", type=pathlib.Path, default=CASE_DIRECTORY)
    parser.add_argument("--patch-width", type=int, default=pme.PATCH_WIDTH)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    started = time.time()
    results = {}
    for name, content, seed, passes, key in CASES:
        results[name] = generate(name, content, seed, passes, key, arguments.patch_width, arguments.directory)

    # the cases must do what their names promise
    saturation_high = results["saturate"][1]
    saturation_low = results["saturate_left"][1]
    require(saturation_high["dx_high_kept"] > 0, "saturate never keeps dx at +127")
    require(saturation_low["dx_low_kept"] > 0, "saturate_left never keeps dx at -128")
    require(results["ties_striped"][2]["order_sensitive"] > 0, "ties_striped has no order-sensitive tie")
    require(not results["ties_flat"][0].any(), "ties_flat moved an offset")
    require(all(results["edges"][3].values()), "edges misses a window edge")

    total = sum(path.stat().st_size for path in arguments.directory.iterdir())
    require(total < SIZE_LIMIT, f"cases take {total} bytes")
    print(f"{len(CASES)} cases, {total} bytes, {time.time() - started:.1f} s")


if __name__ == "__main__":
    sys.exit(main())

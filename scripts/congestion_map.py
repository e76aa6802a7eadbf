#!/usr/bin/env python3
"""Picture of global-route overflow over the macros: macros grey, overflow red."""
import argparse
import re
import struct
import zlib


def read_macros(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[2:6]])
    if die is None:
        raise SystemExit(f"{path}: no die line")
    return die, macros


def read_overflow(path):
    boxes = []
    overflow = None
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = pattern.search(line)
            if found and overflow is not None:
                boxes.append(([float(value) for value in found.groups()], overflow))
                overflow = None
    if not boxes:
        raise SystemExit(f"{path}: no overflow boxes")
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("macros", help="die and macro boxes in um, as written by congestion_macros.tcl")
    parser.add_argument("report", help="global route congestion report")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    args = parser.parse_args()

    die, macros = read_macros(args.macros)
    boxes = read_overflow(args.report)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    heat = [0] * (width * height)

    def pixel_range(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) * args.scale))
        right = min(width, int((x1 - die[0]) * args.scale) + 1)
        bottom = max(0, int((y0 - die[1]) * args.scale))
        top = min(height, int((y1 - die[1]) * args.scale) + 1)
        for y in range(bottom, top):
            for x in range(left, right):
                yield (height - 1 - y) * width + x

    for box, overflow in boxes:
        for index in pixel_range(*box):
            heat[index] += overflow
    macro_mask = [False] * (width * height)
    for box in macros:
        for index in pixel_range(*box):
            macro_mask[index] = True

    peak = max(heat) or 1
    pixels = []
    for index in range(width * height):
        base = 170 if macro_mask[index] else 255
        level = min(1.0, heat[index] / (0.5 * peak))
        pixels += [base, int(base * (1 - level)), int(base * (1 - level))]
    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {width} x {height} px, {len(boxes)} overflowing edges, peak {peak}")


if __name__ == "__main__":
    main()

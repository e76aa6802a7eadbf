"""Bit-exact model of the PME algorithm, as one sequential scan per pass."""

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

TILE_WIDTH = 192
TILE_HEIGHT = 64
WINDOW_WIDTH = 256
WINDOW_HEIGHT = 64
TILE_COLUMN = 32
PATCH_HEIGHT = 4
PATCH_WIDTH = 8
PATCH_WIDTH_RANGE = range(4, 9)
CANDIDATES = 7
ISSUE_ORDER = (0, 3, 4, 5, 6, 2, 1)

GOLDEN = 0x9E3779B9
MASK = 0xFFFFFFFF

# bits, dx position and dy position in H, for candidates 3 to 6
DISPLACEMENT_FIELDS = (
    (6, 0, 6),
    (5, 12, 17),
    (4, 22, 26),
    (3, 30, 33),
)


def clamp(value, low, high):
    return min(max(value, low), high)


def signed_field(value, low, bits):
    field = (value >> low) & ((1 << bits) - 1)
    if field >> (bits - 1):
        field -= 1 << bits
    return field


def mix(a, b, c):
    a = ((a - b - c) ^ (c >> 13)) & MASK
    b = ((b - c - a) ^ (a << 8)) & MASK
    c = ((c - a - b) ^ (b >> 13)) & MASK
    a = ((a - b - c) ^ (c >> 12)) & MASK
    b = ((b - c - a) ^ (a << 16)) & MASK
    c = ((c - a - b) ^ (b >> 5)) & MASK
    a = ((a - b - c) ^ (c >> 3)) & MASK
    b = ((b - c - a) ^ (a << 10)) & MASK
    c = ((c - a - b) ^ (b >> 15)) & MASK
    return a, b, c


def pixel_hash(x, y, pass_number, key):
    a, b, c = mix((GOLDEN + x) & MASK, (GOLDEN + y) & MASK, (key + pass_number) & MASK)
    return ((b & 0xF) << 32) | c


def displacements(x, y, pass_number, key):
    value = pixel_hash(x, y, pass_number, key)
    return [(signed_field(value, dx_low, bits), signed_field(value, dy_low, bits))
            for bits, dx_low, dy_low in DISPLACEMENT_FIELDS]


def patch_origin(x, y, patch_width=PATCH_WIDTH):
    half = (patch_width - 1) // 2
    rx0 = clamp(x - half, 0, TILE_WIDTH - patch_width)
    ry0 = clamp(y - 1, 0, TILE_HEIGHT - PATCH_HEIGHT)
    return rx0, ry0


def saturate(value):
    return clamp(value, -128, 127)


def dx_range(rx0, patch_width=PATCH_WIDTH):
    return -(rx0 + TILE_COLUMN), WINDOW_WIDTH - TILE_COLUMN - patch_width - rx0


def dy_range(ry0):
    return -ry0, WINDOW_HEIGHT - PATCH_HEIGHT - ry0


def legalise(cx, cy, rx0, ry0, patch_width=PATCH_WIDTH):
    dx = clamp(saturate(cx), *dx_range(rx0, patch_width))
    dy = clamp(saturate(cy), *dy_range(ry0))
    return dx, dy


def select(costs):
    # strict compare in index order, so the lower index keeps a tie
    best = 0
    for index in range(1, len(costs)):
        if costs[index] < costs[best]:
            best = index
    return best


def pack_offset(dx, dy):
    return ((dy & 0xFF) << 8) | (dx & 0xFF)


def unpack_offset(value):
    return signed_field(value, 0, 8), signed_field(value, 8, 8)


class Trace:
    """Per-candidate record of a tile: full-width and legal values, costs, winners."""

    def __init__(self, passes):
        shape = (passes, TILE_HEIGHT, TILE_WIDTH, CANDIDATES)
        self.raw = np.zeros(shape + (2,), dtype=np.int32)
        self.legal = np.zeros(shape + (2,), dtype=np.int32)
        self.cost = np.zeros(shape, dtype=np.int32)
        self.winner = np.zeros(shape[:3], dtype=np.int8)


class Engine:
    def __init__(self, window, reference, key, patch_width=PATCH_WIDTH):
        if patch_width not in PATCH_WIDTH_RANGE:
            raise ValueError(f"PATCH_W {patch_width} outside 4..8")
        window = np.asarray(window)
        reference = np.asarray(reference)
        if window.shape != (WINDOW_HEIGHT, WINDOW_WIDTH):
            raise ValueError(f"window shape {window.shape}")
        if reference.shape != (TILE_HEIGHT, TILE_WIDTH):
            raise ValueError(f"reference shape {reference.shape}")
        if window.min() < 0 or window.max() > 255 or reference.min() < 0 or reference.max() > 255:
            raise ValueError("pixels must be 8-bit")

        self.key = key & MASK
        self.patch_width = patch_width
        self.reference = reference.astype(np.int32)

        # every target patch, indexed [ty0, tx0, row, column]
        self.target_patches = sliding_window_view(
            window.astype(np.int32), (PATCH_HEIGHT, patch_width))

    def costs(self, x, y, offsets):
        rx0, ry0 = patch_origin(x, y, self.patch_width)
        reference = self.reference[ry0:ry0 + PATCH_HEIGHT, rx0:rx0 + self.patch_width]
        tx0 = [rx0 + TILE_COLUMN + dx for dx, _ in offsets]
        ty0 = [ry0 + dy for _, dy in offsets]
        target = self.target_patches[ty0, tx0]
        return np.abs(target - reference).sum(axis=(1, 2)).tolist()

    def run_pass(self, current, pass_number, trace=None):
        """Return the winners of one pass, given the current offsets (nested lists of (dx, dy))."""
        reverse = pass_number % 2 == 1
        step = -1 if reverse else 1
        rows = range(TILE_HEIGHT - 1, -1, -1) if reverse else range(TILE_HEIGHT)
        columns = range(TILE_WIDTH - 1, -1, -1) if reverse else range(TILE_WIDTH)
        winners = [[None] * TILE_WIDTH for _ in range(TILE_HEIGHT)]

        for y in rows:
            for x in columns:
                own = current[y][x]

                # neighbours outside the tile fall back to the current offset
                along_x = x - step
                across_y = y - step
                along = winners[y][along_x] if 0 <= along_x < TILE_WIDTH else own
                across = winners[across_y][x] if 0 <= across_y < TILE_HEIGHT else own

                raw = [own, along, across]
                for dx, dy in displacements(x, y, pass_number, self.key):
                    raw.append((own[0] + dx, own[1] + dy))

                rx0, ry0 = patch_origin(x, y, self.patch_width)
                legal = [legalise(cx, cy, rx0, ry0, self.patch_width) for cx, cy in raw]
                costs = self.costs(x, y, legal)
                best = select(costs)
                winners[y][x] = legal[best]

                if trace is not None:
                    trace.raw[pass_number, y, x] = raw
                    trace.legal[pass_number, y, x] = legal
                    trace.cost[pass_number, y, x] = costs
                    trace.winner[pass_number, y, x] = best

        return winners

    def run_tile(self, passes, trace=None):
        """Return the final offsets as an int array [y, x, (dx, dy)]."""
        if not 1 <= passes <= 16:
            raise ValueError(f"{passes} passes outside 1..16")
        current = [[(0, 0)] * TILE_WIDTH for _ in range(TILE_HEIGHT)]
        for pass_number in range(passes):
            current = self.run_pass(current, pass_number, trace)
        return np.array(current, dtype=np.int32)


def run_tile(window, reference, passes, key, patch_width=PATCH_WIDTH, trace=None):
    return Engine(window, reference, key, patch_width).run_tile(passes, trace)

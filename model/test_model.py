"""Self-test of the PME reference model and of the cases in tests/cases."""

import pathlib
import sys
import traceback

import numpy as np

import pme_model as pme

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "short", "ties_striped", "ties_flat", "saturate", "saturate_left", "random", "edges")

checks = []


def check(function):
    checks.append(function)
    return function


def textured(seed, shape):
    random = np.random.RandomState(seed)
    coarse = random.randint(0, 256, (shape[0] // 4 + 1, shape[1] // 4 + 1))
    image = np.kron(coarse, np.ones((4, 4)))[:shape[0], :shape[1]]
    return np.clip(image + random.randint(-20, 21, shape), 0, 255).astype(np.int32)


# Hash

@check
def mix_matches_c():
    # a, b, c after the mix, from a C build of the same rounds on uint32_t
    vectors = (
        ((0, 0, 0x00000000), (0x9B2EC03D, 0xDB2B69AE, 0xBD49D10D)),
        ((191, 63, 0x1234ABCE), (0xD6854872, 0xE76E3F30, 0xDFBCD9D9)),
        ((5, 17, 0xFFFFFFFF), (0x7DDCDD54, 0x52785919, 0x2F10E2A7)),
    )
    for (x, y, c), expected in vectors:
        assert pme.mix(pme.GOLDEN + x, pme.GOLDEN + y, c) == expected, (x, y, c)


@check
def displacement_fields():
    # H = 0xe_bd49d10d for x = y = 0, KEY = 0, pass 0, split by hand
    assert pme.pixel_hash(0, 0, 0, 0) == 0xEBD49D10D
    assert pme.displacements(0, 0, 0, 0) == [(13, 4), (-3, 4), (5, -1), (2, -1)]

    # pass number is added to the key
    assert pme.displacements(191, 63, 1, 0x1234ABCD) == pme.displacements(191, 63, 0, 0x1234ABCE)


@check
def displacement_ranges():
    seen = [set() for _ in range(4)]
    for y in range(pme.TILE_HEIGHT):
        for x in range(pme.TILE_WIDTH):
            for index, offset in enumerate(pme.displacements(x, y, 3, 0x5A17C3E9)):
                seen[index].update(offset)
    for index, radius in enumerate((32, 16, 8, 4)):
        assert seen[index] == set(range(-radius, radius)), radius


# Legalisation

@check
def patch_origins():
    assert [pme.patch_origin(x, 0, 6)[0] for x in (0, 1, 2, 3, 100, 188, 189, 191)] == [0, 0, 0, 1, 98, 186, 186, 186]
    assert [pme.patch_origin(x, 0, 4)[0] for x in (0, 1, 2, 191)] == [0, 0, 1, 188]
    assert [pme.patch_origin(x, 0, 8)[0] for x in (0, 3, 4, 191)] == [0, 0, 1, 184]
    assert [pme.patch_origin(0, y)[1] for y in (0, 1, 2, 61, 62, 63)] == [0, 0, 1, 60, 60, 60]


@check
def clamp_ranges():
    assert pme.dx_range(0, 6) == (-32, 218)
    assert pme.dx_range(186, 6) == (-218, 32)
    assert pme.dy_range(0) == (0, 60)
    assert pme.dy_range(60) == (-60, 0)

    # extreme candidates stay in 8 bits and keep the target patch in the window
    for width in pme.PATCH_WIDTH_RANGE:
        for y in range(pme.TILE_HEIGHT):
            for x in range(pme.TILE_WIDTH):
                rx0, ry0 = pme.patch_origin(x, y, width)
                for cx, cy in ((-1000, -1000), (1000, 1000), (0, 0)):
                    dx, dy = pme.legalise(cx, cy, rx0, ry0, width)
                    assert -128 <= dx <= 127 and -128 <= dy <= 127
                    assert 0 <= rx0 + pme.TILE_COLUMN + dx <= pme.WINDOW_WIDTH - width
                    assert 0 <= ry0 + dy <= pme.WINDOW_HEIGHT - pme.PATCH_HEIGHT
                    if cx == 0:
                        assert (dx, dy) == (0, 0)


@check
def saturation_before_clamp():
    # the window would allow 218 or -218 here, so only saturation limits the value
    assert pme.legalise(140, 0, 0, 0, 6) == (127, 0)
    assert pme.legalise(-140, 0, 186, 0, 6) == (-128, 0)

    # here the window limit is tighter than the saturated value
    assert pme.legalise(140, 0, 150, 0, 6) == (68, 0)
    assert pme.legalise(-140, 0, 20, 0, 6) == (-52, 0)
    assert pme.unpack_offset(pme.pack_offset(127, -128)) == (127, -128)


@check
def saturation_in_tile():
    # brightest column lies beyond the right window edge, so left pixels end at +127
    v, u = np.mgrid[0:pme.WINDOW_HEIGHT, 0:pme.WINDOW_WIDTH]
    window = np.clip(20 + 0.8 * u, 0, 255).astype(np.int32)
    reference = np.full((pme.TILE_HEIGHT, pme.TILE_WIDTH), 255)
    trace = pme.Trace(6)
    offsets = pme.run_tile(window, reference, 6, 0x7F4A7C15, trace=trace)
    assert (trace.raw[..., 0] > 127).any()
    assert (offsets[:, :80, 0] == 127).mean() > 0.9
    assert (trace.legal[..., 0] <= 127).all()


# Selection

@check
def tie_rule():
    assert pme.select([7, 5, 5, 9, 5, 6, 8]) == 1
    assert pme.select([4] * 7) == 0
    assert pme.select([9, 9, 3, 9, 9, 9, 3]) == 2

    # every candidate costs the same, so index 0 wins everywhere
    trace = pme.Trace(2)
    offsets = pme.run_tile(np.full((64, 256), 130), np.full((64, 192), 90), 2, 1, trace=trace)
    assert not offsets.any()
    assert (trace.cost == 40 * 4 * pme.PATCH_WIDTH).all()


@check
def shift_recovered():
    window = textured(11, (pme.WINDOW_HEIGHT, pme.WINDOW_WIDTH))
    y, x = np.mgrid[0:pme.TILE_HEIGHT, 0:pme.TILE_WIDTH]
    reference = window[np.clip(y - 2, 0, 63), x + pme.TILE_COLUMN + 3]
    offsets = pme.run_tile(window, reference, 2, 0x1234ABCD)
    found = (offsets[2:, :, 0] == 3) & (offsets[2:, :, 1] == -2)
    assert found.mean() > 0.95, found.mean()


@check
def patch_width_parameter():
    window = textured(12, (pme.WINDOW_HEIGHT, pme.WINDOW_WIDTH))
    reference = window[:, pme.TILE_COLUMN:pme.TILE_COLUMN + pme.TILE_WIDTH]
    for width in (4, 8):
        offsets = pme.run_tile(window, reference, 1, 3, patch_width=width)
        assert (offsets == 0).all(axis=-1).mean() > 0.99, width
    for width in (3, 9):
        try:
            pme.Engine(window, reference, 0, width)
        except ValueError:
            continue
        raise AssertionError(f"PATCH_W {width} accepted")


# Case files

def read_hex(path, digits):
    lines = path.read_text().split()
    assert all(len(line) == digits for line in lines), path
    return [(int(line[0], 16), int(line[1:], 16)) for line in lines]


def decode_stream(beats, passes):
    def pixels(data):
        return list(data.to_bytes(16, "little"))

    assert len(beats) == 64 * 16 + passes * 64 * 12
    window = np.zeros((pme.WINDOW_HEIGHT, pme.WINDOW_WIDTH), dtype=np.int32)
    for index, (last, data) in enumerate(beats[:1024]):
        row, beat = divmod(index, 16)
        assert last == (beat == 15)
        window[row, 16 * beat:16 * beat + 16] = pixels(data)

    reference = None
    for pass_number in range(passes):
        copy = np.zeros((pme.TILE_HEIGHT, pme.TILE_WIDTH), dtype=np.int32)
        start = 1024 + 768 * pass_number
        for index, (last, data) in enumerate(beats[start:start + 768]):
            position, sent = divmod(index, 12)
            assert last == (sent == 11)
            row, beat = (63 - position, 11 - sent) if pass_number % 2 else (position, sent)
            copy[row, 16 * beat:16 * beat + 16] = pixels(data)
        assert reference is None or (copy == reference).all()
        reference = copy
    return window, reference


@check
def cases_match_model():
    for name in CASE_NAMES:
        config = [int(line, 16) for line in (CASE_DIRECTORY / f"{name}.cfg.hex").read_text().split()]
        passes, key, width = config[0] + 1, config[1], config[2]
        window, reference = decode_stream(read_hex(CASE_DIRECTORY / f"{name}.stream.hex", 33), passes)
        expected = read_hex(CASE_DIRECTORY / f"{name}.out.hex", 17)
        assert len(expected) == 3072, name
        assert [last for last, _ in expected] == [0] * 3071 + [1], name

        offsets = pme.run_tile(window, reference, passes, key, width)
        for index, (_, data) in enumerate(expected):
            y, beat = divmod(index, 48)
            for lane in range(4):
                value = (data >> (16 * lane)) & 0xFFFF
                assert pme.unpack_offset(value) == tuple(offsets[y, 4 * beat + lane]), (name, y, beat, lane)


def main():
    passed = 0
    failed = 0
    for function in checks:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

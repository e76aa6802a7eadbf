#!/usr/bin/env python3
"""Writes the testbench's own cases into tests/cases, with the reference model."""

import argparse
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL))

import gen_cases  # noqa: E402
import pme_model as pme  # noqa: E402

CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def limits_content(random):
    # Texture on a ramp, so that the search climbs towards the motion, and a reference
    # taken 110 to 140 columns right of the left half and as far left of the right half.
    # Winners then reach both dx limits, where saturated candidates are scored on texture.
    v, u = np.mgrid[0:pme.WINDOW_HEIGHT, 0:pme.WINDOW_WIDTH]
    window = 20 + 0.9 * u + 0.25 * (gen_cases.texture(random, gen_cases.WINDOW_SHAPE) - 128)
    window = np.clip(np.rint(window), 0, 255).astype(np.int32)

    y, x = np.mgrid[0:pme.TILE_HEIGHT, 0:pme.TILE_WIDTH]
    reach = np.rint(110 + 30 * y / (pme.TILE_HEIGHT - 1)).astype(int)
    motion = np.where(x < pme.TILE_WIDTH // 2, reach, -reach)
    reference = gen_cases.sample(window, y, x + pme.TILE_COLUMN + motion)
    return window, reference


# name, content, seed, passes, key
CASES = (
    ("limits", limits_content, 8, 7, 0x3C6EF372),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--directory", type=pathlib.Path, default=CASE_DIRECTORY)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)

    results = {}
    for name, content, seed, passes, key in CASES:
        results[name] = gen_cases.generate(name, content, seed, passes, key, pme.PATCH_WIDTH, arguments.directory)

    saturation = results["limits"][1]
    gen_cases.require(saturation["dx_high_kept"] > 500, "limits rarely keeps dx at +127")
    gen_cases.require(saturation["dx_low_kept"] > 500, "limits rarely keeps dx at -128")
    return 0


if __name__ == "__main__":
    sys.exit(main())

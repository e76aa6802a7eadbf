#!/usr/bin/env python3
"""Static drop of a lane and of the top, added up against the block's 2.5%."""

import argparse
import json
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET_PCT = 2.5
FIGURE = "ir_drop_pct"


class FigureError(Exception):
    pass


def figure(path, name):
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise FigureError(f"no sign-off report {path}")
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    # A list of {"name": ..., "value": ...} entries is read as well as a plain mapping
    if isinstance(figures, list):
        figures = {entry.get("name"): entry.get("value") for entry in figures if isinstance(entry, dict)}
    if not isinstance(figures, dict):
        raise FigureError(f"{path}: no figures")
    if name not in figures:
        raise FigureError(f"{path}: no figure {name}")
    value = figures[name]
    if isinstance(value, dict) and "value" in value:
        value = value["value"]
    try:
        value = float(value)
    except (TypeError, ValueError):
        raise FigureError(f"{path}: {name} is '{value}', not a number")
    if not math.isfinite(value) or value < 0:
        raise FigureError(f"{path}: {name} is {value}")
    return value, report.get("verdict", "unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=pathlib.Path, default=ROOT / "build/signoff/pme_lane/report.json")
    parser.add_argument("--top", type=pathlib.Path, default=ROOT / "build/signoff/pme_top/report.json")
    parser.add_argument("--figures", type=pathlib.Path, help="also write the figures to this file")
    args = parser.parse_args()

    lane, lane_verdict = figure(args.lane, FIGURE)
    top, top_verdict = figure(args.top, FIGURE)
    total = lane + top
    met = total <= TARGET_PCT
    lines = [
        f"lane {FIGURE} {lane:.3f} (sign-off verdict {lane_verdict}, {args.lane})",
        f"top {FIGURE} {top:.3f} (sign-off verdict {top_verdict}, {args.top})",
        f"sum {FIGURE} {total:.3f} (target at most {TARGET_PCT}, {'met' if met else 'missed'})",
    ]
    print("\n".join(lines))
    if args.figures:
        args.figures.parent.mkdir(parents=True, exist_ok=True)
        args.figures.write_text(f"lane_ir_drop_pct {lane:.4f}\ntop_ir_drop_pct {top:.4f}\n"
                                f"sum_ir_drop_pct {total:.4f}\ntarget_met {int(met)}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FigureError as error:
        print(f"ir sum: {error}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
"""Static drop of a lane and of the top, each against its own limit and added up against 2.5%."""

import argparse
import json
import math
import os
import pathlib
import sys
import tomllib

from own_verdict import Verdicts

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKS = pathlib.Path(os.environ.get("CHECKS_DIR", ROOT / "build/checks"))
SUM_LIMIT_PCT = 2.5
FIGURE = "ir_drop_pct"
RAILS = ("VDD", "VSS")


class FigureError(Exception):
    pass


def number(value, where):
    if isinstance(value, dict) and "value" in value:
        value = value["value"]
    try:
        value = float(value)
    except (TypeError, ValueError):
        raise FigureError(f"{where} is '{value}', not a number")
    if not math.isfinite(value) or value < 0:
        raise FigureError(f"{where} is {value}")
    return value


def report_figure(path, name):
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
    return number(figures[name], f"{path}: {name}"), report.get("verdict", "unknown")


def spread_figures(path):
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        raise FigureError(f"no top drop figures {path} (make ir-spread)")
    figures = dict(line.split(None, 1) for line in lines if len(line.split(None, 1)) == 2)
    drops = {}
    for rail in RAILS:
        for name in (f"{rail}_drop_pct", f"{rail}_worst_instance", f"{rail}_worst_x_um", f"{rail}_worst_y_um"):
            if name not in figures:
                raise FigureError(f"{path}: no figure {name}")
        drops[rail] = (number(figures[f"{rail}_drop_pct"], f"{path}: {rail}_drop_pct"),
                       f"{figures[f'{rail}_worst_instance']} ({figures[f'{rail}_worst_x_um']}, {figures[f'{rail}_worst_y_um']} um)")
    return drops


def limit(path):
    try:
        limits = tomllib.loads(path.read_text())
    except FileNotFoundError:
        raise FigureError(f"no limits file {path}")
    except tomllib.TOMLDecodeError as error:
        raise FigureError(f"{path}: not TOML ({error})")
    return number(limits.get("limits", {}).get(FIGURE), f"{path}: limits.{FIGURE}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=pathlib.Path, default=ROOT / "build/signoff/pme_lane/report.json",
                        help="the lane's sign-off report")
    parser.add_argument("--top", type=pathlib.Path, default=CHECKS / "ir_spread/ir_spread.figures",
                        help="the top's drop with the lane currents spread (make ir-spread)")
    parser.add_argument("--figures", type=pathlib.Path, help="also write the figures to this file")
    args = parser.parse_args()
    if args.figures:
        args.figures.unlink(missing_ok=True)

    lane_limit = limit(ROOT / "signoff/pme_lane.limits.toml")
    top_limit = limit(ROOT / "signoff/pme_top.limits.toml")
    lane, lane_verdict = report_figure(args.lane, FIGURE)
    top = spread_figures(args.top)

    # The lane's figure is the worse of its two rails, and it is added to each top rail.
    verdicts = Verdicts("ir sum")
    lines = [f"lane {FIGURE} {lane:.3f} (at most {lane_limit:g}, "
             f"{verdicts.judge('pme_lane_ir_drop', lane <= lane_limit)}; sign-off verdict {lane_verdict}, {args.lane})"]
    for rail, (drop, where) in top.items():
        total = lane + drop
        lines.append(f"top {rail} {FIGURE} {drop:.3f} at {where} (at most {top_limit:g}, "
                     f"{verdicts.judge('pme_top_ir_drop', drop <= top_limit)}; {args.top})")
        lines.append(f"sum {rail} {FIGURE} {total:.3f} (at most {SUM_LIMIT_PCT:g}, "
                     f"{verdicts.judge('pme_top_ir_sum', total <= SUM_LIMIT_PCT)})")
    worst_top = max(drop for drop, _ in top.values())
    met = not verdicts.failures and not verdicts.misses
    print("\n".join(lines))
    if args.figures:
        args.figures.parent.mkdir(parents=True, exist_ok=True)
        rails = "".join(f"top_{rail}_ir_drop_pct {top[rail][0]:.4f}\n" for rail in RAILS)
        args.figures.write_text(f"lane_ir_drop_pct {lane:.4f}\n{rails}top_ir_drop_pct {worst_top:.4f}\n"
                                f"sum_ir_drop_pct {lane + worst_top:.4f}\ntarget_met {int(met)}\n")
    return verdicts.finish()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FigureError, OSError) as error:
        print(f"ir sum: {error}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
"""Idle standard-cell power of the whole block against its full-load power."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

from own_verdict import Verdicts

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path("/opt/orfs/flow/platforms/asap7")
LIB_DIR = KIT / "lib" / "NLDM"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_GROUPS = (("AO", "211120", True), ("INVBUF", "220122", True), ("OA", "211120", True),
               ("SIMPLE", "211120", True), ("SEQ", "220123", False))
SRAMS = {"fakeram_256x64": (256, 64, 8), "fakeram7_64x256": (64, 256, 6), "fakeram7_256x256": (256, 256, 8)}
ICG_SIZES = ("1", "2", "2p67DC", "3", "4DC", "4", "5", "5p33DC", "6p67DC", "8DC")
TARGET = 0.15
BUILD_SECONDS = 900
RUN_SECONDS = 600
POWER_SECONDS = 900


class PowerError(Exception):
    pass


def run(command, log, seconds, cwd=None, env=None):
    try:
        result = subprocess.run(command, cwd=cwd, env=env, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise PowerError(f"{pathlib.Path(command[0]).name} timed out after {seconds} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
        raise PowerError(f"{pathlib.Path(command[0]).name} failed ({result.returncode}), see {log}\n{tail}")
    return result.stdout


def liberty_files(corner):
    files = []
    for flavour, name in VT_NAMES.items():
        for group, date, packed in CELL_GROUPS:
            path = LIB_DIR / f"asap7sc7p5t_{group}_{name}_{corner}_nldm_{date}.lib{'.gz' if packed else ''}"
            if not path.exists():
                raise PowerError(f"no Liberty file {path}")
            files.append(path)
    return files


# Cell models: Liberty functions through Yosys, with the cells it can't or shouldn't model
# written here. Yosys leaves the clock gates out, and its asynchronous flop only acts on a
# set or reset edge, which Verilator never sees for a pin held low from time 0.
def write_models(work, corner, masters):
    script = work / "models.ys"
    lines = [f"read_liberty -overwrite -ignore_miss_func {path}" for path in liberty_files(corner)]
    lines.append(f"write_verilog -noattr {work / 'liberty_cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "models.log", 300)
    text = (work / "liberty_cells.v").read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    kept = [module for module in modules if not re.match(r"module (ICG|DFFASRHQN)", module)]
    known = set(re.findall(r"(?m)^module (\w+)", "".join(kept)))

    own = []
    for flavour in VT_NAMES:
        for size in ICG_SIZES:
            own.append(f"module ICGx{size}_ASAP7_75t_{flavour} (input ENA, input SE, input CLK, output GCLK);\n"
                       "  reg enable;\n"
                       "  always @(*) if (!CLK) enable = ENA | SE;\n"
                       "  assign GCLK = CLK & enable;\n"
                       "endmodule\n")
        own.append(f"module DFFASRHQNx1_ASAP7_75t_{flavour} (input CLK, input D, input RESETN, input SETN, output QN);\n"
                   "  reg state;\n"
                   "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                   "    if (!SETN) state <= 1'b1;\n"
                   "    else if (!RESETN) state <= 1'b0;\n"
                   "    else state <= D;\n"
                   "  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : !state;\n"
                   "endmodule\n")
    # The kit's fakeram models OR a write into the old word; these write it
    for name, (depth, width, address) in SRAMS.items():
        own.append(f"module {name} (output reg [{width - 1}:0] rd_out, input [{address - 1}:0] addr_in, input we_in,\n"
                   f"  input [{width - 1}:0] wd_in, input clk, input ce_in);\n"
                   f"  reg [{width - 1}:0] mem [0:{depth - 1}];\n"
                   "  always @(posedge clk)\n"
                   "    if (ce_in) begin\n"
                   "      if (we_in)\n"
                   "        mem[addr_in] <= wd_in;\n"
                   "      rd_out <= mem[addr_in];\n"
                   "    end\n"
                   "endmodule\n")
    known |= set(re.findall(r"(?m)^module (\w+)", "".join(own)))
    # Fill, decap and tap cells have no function
    for master in sorted(masters - known - {"pme_lane"}):
        if not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            raise PowerError(f"no model for cell {master}")
        own.append(f"module {master} ();\nendmodule\n")
    path = work / "cells.v"
    path.write_text("".join(kept) + "\n" + "".join(own))
    return path


IDENTIFIER = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^(\s*[A-Za-z_]\w*\s+)({IDENTIFIER})(\s*\(.*)$")


# The flow names some clock buffers and their output nets alike, which Verilog does not
# allow and Verilator refuses, so the simulation's copy gives those nets a suffix
def simulation_netlist(path, copy):
    text = path.read_text()
    wires = set(re.findall(rf"(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?({IDENTIFIER})\s*;", text))
    cells = {match.group(2) for match in map(INSTANCE.match, text.splitlines()) if match
             and not match.group(1).strip() in ("module", "input", "output", "inout", "wire", "assign")}
    clashes = {name.strip() for name in wires & cells}
    if not clashes:
        copy.write_text(text)
        return copy, 0
    pattern = re.compile(r"(\\\S+ |(?<![\w$\\.])[A-Za-z_][\w$]*(?![\w$]))")

    def rename(segment):
        return pattern.sub(lambda match: (match.group(0).strip() + "_net" + (" " if match.group(0).endswith(" ") else ""))
                           if match.group(0).strip() in clashes else match.group(0), segment)
    lines = []
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(2).strip() in clashes:
            lines.append(match.group(1) + match.group(2) + rename(match.group(3)))
        else:
            lines.append(rename(line))
    copy.write_text("\n".join(lines) + "\n")
    return copy, len(clashes)


def netlist_masters(path):
    text = path.read_text()
    return set(re.findall(r"(?m)^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text)) - {"module"}


# The bench stays as it is. A wrapper holds it and a module that starts the activity
# dump at the window's start and ends the run at its end.
def write_wrapper(work):
    path = work / "power_top.sv"
    path.write_text("""module power_top;
  timeunit 1ns;
  timeprecision 1ps;

  pme_tb pme_tb ();

  real start_ns;
  real end_ns;
  string file;
  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)
        && $value$plusargs("power_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, pme_tb.dut);
      #(end_ns - start_ns);
      $display("POWER WINDOW %0.3f %0.3f", start_ns, end_ns);
      $finish;
    end
  end
endmodule
""")
    return path


def build(work, sources, threads):
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--top-module", "power_top",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads), "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "-Mdir", str(work / "obj"), "-o", "power_sim"]
    command += [str(path) for path in sources]
    run(command, work / "build.log", BUILD_SECONDS)
    return work / "obj" / "power_sim"


def figures(text, names, log):
    found = {}
    for name in names:
        match = re.search(rf"^FIGURE {name} ([0-9.]+)\s*$", text, re.M)
        if not match:
            raise PowerError(f"{log}: no FIGURE {name}")
        found[name] = float(match.group(1))
    return found


def simulate(binary, work, test, window_names, chunks):
    log = work / f"{test}_full.log"
    text = run([str(binary), f"+test={test}"], log, RUN_SECONDS, cwd=ROOT)
    if not re.search(r"^BENCH PASS", text, re.M):
        raise PowerError(f"the {test} run on the netlist did not pass, see {log}")
    window = figures(text, window_names, log)
    start, end = window[window_names[0]], window[window_names[1]]
    if end <= start:
        raise PowerError(f"{log}: empty window {start} to {end} ns")

    # Tracing every pin is slow, so a long window is cut into pieces that run side by side.
    # Each piece runs untraced up to its start.
    bounds = [start + (end - start) * index / chunks for index in range(chunks + 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=chunks) as pool:
        pieces = list(pool.map(lambda index: simulate_piece(binary, work, test, index, bounds[index], bounds[index + 1]),
                               range(chunks)))
    saif = work / f"{test}.saif"
    merge_saif(pieces, saif)
    return saif, start, end


def simulate_piece(binary, work, test, index, start, end):
    saif = work / f"{test}_{index}.saif"
    saif.unlink(missing_ok=True)
    log = work / f"{test}_window_{index}.log"
    text = run([str(binary), f"+test={test}", f"+power_start_ns={start:.3f}", f"+power_end_ns={end:.3f}",
                f"+power_file={saif}"], log, RUN_SECONDS, cwd=ROOT)
    if not re.search(r"^POWER WINDOW", text, re.M) or not saif.exists():
        raise PowerError(f"the {test} run wrote no activity for its window, see {log}")
    fix_saif(saif, start, end)
    return saif


ENTRY = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")


# Pieces of one run trace the same signals in the same order, so their counts add line by line
def merge_saif(pieces, path):
    texts = [piece.read_text().splitlines() for piece in pieces]
    if len({len(lines) for lines in texts}) != 1:
        raise PowerError(f"activity pieces {', '.join(map(str, pieces))} differ in length")
    durations = [int(re.search(r"\(DURATION (\d+)\)", "\n".join(lines[:20])).group(1)) for lines in texts]
    merged = []
    for lines in zip(*texts):
        first = ENTRY.search(lines[0])
        if first is None:
            if lines[0].lstrip().startswith("(DURATION"):
                merged.append(f"(DURATION {sum(durations)})")
            elif any(line != lines[0] for line in lines):
                raise PowerError(f"activity pieces differ at '{lines[0]}'")
            else:
                merged.append(lines[0])
            continue
        matches = [ENTRY.search(line) for line in lines]
        if any(match is None or line[:match.start()] != lines[0][:first.start()] for match, line in zip(matches, lines)):
            raise PowerError(f"activity pieces differ at '{lines[0]}'")
        totals = [sum(int(match.group(group)) for match in matches) for group in range(1, 7)]
        merged.append(lines[0][:first.start()] + "(T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {})".format(*totals)
                      + lines[0][first.end():])
    path.write_text("\n".join(merged) + "\n")
    for piece in pieces:
        piece.unlink()


# Verilator counts toggles and high time from $dumpvars on, but gives the run's whole
# length as DURATION and adds the time before the window to T0. Both are set to the window.
def fix_saif(path, start_ns, end_ns):
    text = path.read_text()
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    if not scale:
        raise PowerError(f"{path}: no TIMESCALE")
    unit_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    duration = round((end_ns - start_ns) / unit_ns)
    text, count = re.subn(r"\(DURATION\s+\d+\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        raise PowerError(f"{path}: no DURATION")

    def window(match):
        high, z, x = int(match.group(2)), int(match.group(3)), int(match.group(4))
        return f"(T0 {max(duration - high - z - x, 0)}) (T1 {high}) (TZ {z}) (TX {x})"
    text, count = re.subn(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", window, text)
    if count == 0:
        raise PowerError(f"{path}: no signal entries")
    path.write_text(text)


def power(work, test, saif, args):
    out = work / f"{test}_power.json"
    out.unlink(missing_ok=True)
    env = dict(os.environ, CORNER=args.corner, TOP_NETLIST=str(args.top_netlist), LANE_NETLIST=str(args.lane_netlist),
               TOP_SPEF=str(args.top_spef), LANE_SPEF=str(args.lane_spef), SAIF=str(saif),
               SAIF_SCOPE="power_top/pme_tb/dut", POWER_OUT=str(out), SIGNOFF_MODE="func")
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "idle_power.tcl")],
        work / f"{test}_power.log", POWER_SECONDS, env=env)
    try:
        return json.loads(out.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise PowerError(f"power of the {test} run not read from {out}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=pathlib.Path, default=ROOT / "build/pme_top/final.v")
    parser.add_argument("--lane-netlist", type=pathlib.Path, default=ROOT / "build/pme_lane/views/pme_lane.v")
    parser.add_argument("--top-spef", type=pathlib.Path, default=ROOT / "build/pme_top/final.spef")
    parser.add_argument("--lane-spef", type=pathlib.Path)
    parser.add_argument("--corner", default="TT", choices=("SS", "TT", "FF"))
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=4, help="at least 2")
    args = parser.parse_args()
    if args.threads < 2:
        raise PowerError("--threads must be at least 2")
    if args.lane_spef is None:
        args.lane_spef = ROOT / f"build/pme_lane/views/pme_lane_{args.corner}.spef"
    for path in (args.top_netlist, args.lane_netlist, args.top_spef, args.lane_spef, ROOT / "tb/pme_tb.sv"):
        if not path.is_file():
            raise PowerError(f"no input {path}")
    args.work.mkdir(parents=True, exist_ok=True)

    masters = netlist_masters(args.top_netlist) | netlist_masters(args.lane_netlist)
    if "pme_lane" not in masters:
        raise PowerError(f"{args.top_netlist} instantiates no pme_lane")
    top_copy, top_renamed = simulation_netlist(args.top_netlist, args.work / "netlist_top.v")
    lane_copy, lane_renamed = simulation_netlist(args.lane_netlist, args.work / "netlist_lane.v")
    print(f"nets renamed for simulation: {top_renamed} at the top, {lane_renamed} in the lane")
    sources = [write_wrapper(args.work), ROOT / "tb/pme_tb.sv", top_copy, lane_copy,
               write_models(args.work, args.corner, masters)]
    binary = build(args.work, sources, args.threads)

    runs = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("tile_start_ns", "tile_end_ns")}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        simulations = {test: pool.submit(simulate, binary, args.work, test, names, 1 if test == "idle" else args.threads - 1)
                       for test, names in runs.items()}
        saifs = {test: future.result() for test, future in simulations.items()}
        reports = {test: pool.submit(power, args.work, test, saifs[test][0], args) for test in runs}
        results = {test: future.result() for test, future in reports.items()}

    lines = [f"{'run':<9} {'window_ns':>20} {'total_mw':>10} {'macros_mw':>10} {'cells_mw':>10} "
             f"{'leakage_mw':>10} {'annotated':>10} {'unannotated':>11}"]
    for test in runs:
        start, end = saifs[test][1:]
        power_result = results[test]
        lines.append(f"{test:<9} {start:>9.1f}-{end:<10.1f} {power_result['total_mw']:>10.3f} "
                     f"{power_result['macros_mw']:>10.3f} {power_result['cells_mw']:>10.3f} "
                     f"{power_result['cells_leakage_mw']:>10.3f} {power_result['annotated_pins']:>10d} "
                     f"{power_result['unannotated_pins']:>11d}")
    idle, load = results["idle"]["cells_mw"], results["workload"]["cells_mw"]
    if load <= 0:
        raise PowerError("full-load standard-cell power is not positive")
    share = idle / load
    verdicts = Verdicts("idle power")
    lines.append(f"idle_share {share:.4f} (standard cells {idle:.3f} of {load:.3f} mW at {args.corner}, "
                 f"target at most {TARGET}, {verdicts.judge('pme_top_idle_power', share <= TARGET)})")
    print("\n".join(lines))
    (args.work / "idle_power.txt").write_text("\n".join(lines) + "\n")
    (args.work / "idle_power.figures").write_text(
        f"idle_cells_mw {idle:.4f}\nworkload_cells_mw {load:.4f}\nidle_share {share:.4f}\n"
        f"target_met {int(share <= TARGET)}\n")
    return verdicts.finish()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PowerError, OSError) as error:
        print(f"idle power: {error}", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
"""Four-state RTL run of pme_top with Icarus Verilog: control outputs known after reset."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_VERILOG = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog")
BENCH = "tb/pme_four_state_tb.sv"
BENCH_TOP = "pme_four_state_tb"

# Icarus 13 rejects a variable index into a packed array followed by a part-select
# ("A reference to a net or variable is not allowed in a constant expression"), so the
# readout's beat mux is compiled from a copy with the same value written as a shift.
# The assignment keeps the low 64 bits, as the part-select does.
READOUT_FILE = "pme_top_field_readout.sv"
READOUT_TEXT = "({64{select[4 * f + b]}} & word[f][64 * b +: 64])"
READOUT_WORKAROUND = "({64{select[4 * f + b]}} & (word[f] >> (64 * b)))"

SPECIFY = re.compile(r"\n\s*specify\b.*?\bendspecify", re.S)


def fail(message):
    print(f"four-state: FAIL ({message})")
    sys.exit(1)


def run(command, timeout):
    try:
        return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")


def design_files(rtl):
    design = json.loads((ROOT / "designs/pme_top.json").read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl is not None and name.startswith("rtl/"):
            path = rtl / name[len("rtl/"):]
        if not path.is_file():
            fail(f"missing {path}")
        files.append(path)
    return files, design["macros"]


# Macro models: the repository's own, else the kit's with its OR on write made a plain
# write. Both lose their specify blocks, whose edge paths Icarus does not parse. The lane
# is a macro of the top but is simulated from its RTL.
def macro_models(macros, files, work):
    declared = set()
    for path in files:
        declared.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    models = []
    for macro in macros:
        own = ROOT / "models" / f"{macro}.sv"
        kit = KIT_VERILOG / f"{macro}.v"
        if macro in declared:
            continue
        elif own.is_file():
            models.append(own)
        elif kit.is_file():
            text = SPECIFY.sub("", kit.read_text())
            text = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
            if "| (mem[addr_in])" in text:
                fail(f"unexpected write in {kit}")
            copy = work / f"{macro}.v"
            copy.write_text(text)
            models.append(copy)
        else:
            fail(f"no model of {macro}")
    return models


# Kit cells that the RTL instantiates, from the kit's own models. Their specify blocks
# also drive the delayed_* nets, so those become plain assigns.
def cell_models(files, work):
    wanted = set()
    for path in files:
        wanted.update(re.findall(r"\b(\w+_ASAP7_75t_[RLS]+)\b", path.read_text()))
    text = "".join(path.read_text() for path in sorted((KIT_VERILOG / "stdcell").glob("asap7sc7p5t_*.v")))
    modules = []
    for name in sorted(wanted):
        match = re.search(rf"\bmodule {name}\b.*?\bendmodule\b", text, re.S)
        if match is None:
            fail(f"no kit model of {name}")
        body = SPECIFY.sub("", match.group(0))
        delayed = re.findall(r"\bdelayed_(\w+)\b", body)
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(delayed)))
        modules.append(body.replace("endmodule", assigns + "endmodule"))
    primitives = re.findall(r"`ifdef _udp_def_\w+\n`else\n.*?`endif", text, re.S)
    copy = work / "cells.v"
    copy.write_text("`timescale 1ns/10ps\n" + "\n".join(modules + primitives) + "\n")
    return [copy], sorted(wanted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, help="folder that replaces rtl/ (default: the repository's)")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("/tmp/pme_four_state"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    arguments = parser.parse_args()
    rtl = arguments.rtl.resolve() if arguments.rtl else None

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    arguments.work.mkdir(parents=True)

    files, macros = design_files(rtl)
    workaround = False
    for index, path in enumerate(files):
        if path.name == READOUT_FILE and READOUT_TEXT in path.read_text():
            copy = arguments.work / READOUT_FILE
            copy.write_text(path.read_text().replace(READOUT_TEXT, READOUT_WORKAROUND))
            files[index] = copy
            workaround = True
    models = macro_models(macros, files, arguments.work)
    cells, cell_names = cell_models(files, arguments.work)

    # Compile
    image = arguments.work / "bench.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP]
    compile_command += [str(path) for path in files + models + cells] + [BENCH]
    result = run(compile_command, 300)
    (arguments.work / "compile.log").write_text(result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    sensitivity = [line for line in messages if "sorry: constant selects in always_* processes" in line]
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in messages if line not in sensitivity]
        fail("iverilog: " + " | ".join(errors[:6]))

    # Simulate
    result = run(["vvp", "-n", str(image)], arguments.timeout)
    log = result.stdout + result.stderr
    (arguments.work / "run.log").write_text(log)
    lines = [line for line in log.splitlines() if line.strip()]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    summary = [line for line in lines if "output beats" in line]
    for line in failures[:12]:
        print(line)
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}, log in {arguments.work / 'run.log'}")
    if failures or "BENCH PASS" not in lines[-2:] or not summary:
        counted = [line for line in failures if re.match(r"BENCH FAIL: \d+ failures", line)]
        count = counted[-1].split()[2] if counted else str(len(failures))
        fail(f"{count} failed checks, log in {arguments.work / 'run.log'}")

    notes = [f"cells {', '.join(cell_names)} from the kit"]
    if workaround:
        notes.append(f"{READOUT_FILE} compiled from a copy with the beat mux written as a shift")
    if sensitivity:
        notes.append(f"{len(sensitivity)} Icarus notes on constant selects in always_* blocks (whole-vector sensitivity)")
    print("; ".join(notes))
    print(f"four-state: PASS (in_ready, out_valid, out_last, reg_ack never X or Z after reset, in_ready, out_valid, reg_ack low in it; {summary[-1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

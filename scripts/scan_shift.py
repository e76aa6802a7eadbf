#!/usr/bin/env python3
"""Scan shift simulation of a level's own chains on its stitched netlist."""

import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path("/opt/orfs/flow/platforms/asap7")
KIT_CELLS = KIT / "verilog" / "stdcell"
CELL_FILES = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
              "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020")
VT_FLAVOURS = ("R", "L", "SL")
ALTERNATING_BITS = 16
EXTRA_BITS = 8
COMPILE_SECONDS = 300
RUN_SECONDS = 600


class ScanError(Exception):
    pass


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] in ("chain", "tie_cells_removed"):
            continue
        if len(fields) < 7 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ScanError(f"{path}: unparsed line '{line}'")
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        raise ScanError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise ScanError(f"{path}: chains are not numbered from 0 without gaps")
    return chains


def read_order(path, chains):
    order = {chain: [] for chain in chains}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{path}: unparsed line '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        if chain not in order or position != len(order[chain]) + 1:
            raise ScanError(f"{path}: unexpected entry '{line}'")
        order[chain].append(fields[2])
    for chain, (_, length) in chains.items():
        if len(order[chain]) != length:
            raise ScanError(f"chain {chain}: {length} flops reported, {len(order[chain])} listed")
    return order


def read_ports(netlist, design):
    text = netlist.read_text()
    match = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not match or match.group(1) != design:
        raise ScanError(f"{netlist}: module {design} not found first")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)
    return text, ports


def block_ports(lef, macro):
    ports = {}
    inside = False
    pin = None
    for line in lef.read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["MACRO", macro]:
            inside = True
        elif inside and fields[:2] == ["END", macro]:
            break
        elif inside and fields[:1] == ["PIN"]:
            pin = fields[1]
        elif inside and pin and fields[:1] == ["DIRECTION"]:
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
            name, index = match.group(1), int(match.group(2) or 0)
            direction = fields[1].lower()
            high = ports.get(name, (direction, -1))[1]
            ports[name] = (direction, max(high, index))
        elif inside and fields[:2] == ["USE", "POWER"] or inside and fields[:2] == ["USE", "GROUND"]:
            ports.pop(re.sub(r"\[.*", "", pin), None)
            pin = None
    if not ports:
        raise ScanError(f"{lef}: no pins of {macro}")
    return ports


def write_cell_models(work):
    files = []
    for flavour in VT_FLAVOURS:
        path = work / f"cells_{flavour}.v"
        with path.open("w") as output:
            for name in CELL_FILES:
                text = (KIT_CELLS / f"asap7sc7p5t_{name}.v").read_text()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                # The clock gates put delta cycles between the gated and ungated
                # flops of one chain, so every flop output gets 10 ps to keep a
                # shift from racing through
                if name.startswith("SEQ"):
                    text, count = re.subn(r"buf \(QN, int_fwire_IQN\);",
                                          "buf #0.01 (QN, int_fwire_IQN);", text)
                    if count == 0:
                        raise ScanError("no flop outputs found in the kit's sequential models")
                output.write(text)
        files.append(path)
    return files


def write_block_stub(work, macro, ports):
    path = work / f"{macro}_stub.v"
    lines = [f"module {macro} ("]
    lines.append(",\n".join(
        f"  {direction} [{high}:0] {name}" for name, (direction, high) in sorted(ports.items())))
    lines.append(");\nendmodule\n")
    path.write_text("\n".join(lines))
    return path


def rewire_si(text, order, chain):
    flops = order[chain]
    if len(flops) < 4:
        raise ScanError(f"chain {chain} is too short to rewire")
    position = len(flops) // 2
    victim, source = flops[position], flops[position - 2]

    def pins(name):
        match = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);",
                          text, re.S | re.M)
        if not match:
            raise ScanError(f"instance {name} not found in the netlist")
        return match

    block = pins(victim)
    driver = re.search(r"\.QN\(([^()]*)\)", pins(source).group(1)).group(1)
    body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({driver})", block.group(1), count=1)
    print(f"rewired: {victim} (chain {chain}, place {position + 1}) SI from the QN of {source}")
    return text[:block.start(1)] + body + text[block.end(1):]


def write_bench(work, design, ports, chains, order, cycles):
    count = len(chains)
    clocks = {clock for clock, _ in chains.values()}
    scan_width = ports["scan_in"][1]
    lines = [
        f"localparam int CHAINS = {count};",
        f"localparam int CYCLES = {cycles};",
        "logic scan_clock;",
        "logic [CHAINS-1:0] chain_in;",
        "wire [CHAINS-1:0] chain_out;",
        f"wire [{ports['scan_out'][1] - 1}:0] scan_out_port;",
        "assign chain_out = scan_out_port[CHAINS-1:0];",
        "",
        f"{design} dut ("]
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in clocks:
            value = "scan_clock"
        elif name == "scan_en":
            value = "1'b1"
        elif name == "scan_in":
            value = "chain_in" if scan_width == count else f"{{{scan_width - count}'b0, chain_in}}"
        elif name == "scan_out":
            value = "scan_out_port"
        elif direction != "input":
            value = ""
        elif name.endswith("_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"  .{name}({value})")
    lines.append(",\n".join(connections))
    lines += [");", "", "task automatic probe_flops(input integer file);"]
    for chain in sorted(order):
        for name in order[chain]:
            lines.append(f"  $fdisplay(file, \"flop %b\", dut.{verilog_name(name)}.QN);")
    lines.append("endtask")
    (work / "scan_dut.svh").write_text("\n".join(lines) + "\n")


def run(command, cwd, seconds, log):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {seconds} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise ScanError(f"{command[0]} failed ({result.returncode}), see {log}\n{tail}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=("pme_lane", "pme_top"))
    parser.add_argument("--build-dir", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path, help="default: 5_stitch.v of the build")
    parser.add_argument("--lane-lef", type=pathlib.Path, help="default: the lane build's LEF")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rewire-si", type=int, metavar="CHAIN",
                        help="connect one SI of CHAIN to the wrong flop before simulating")
    args = parser.parse_args()

    build = args.build_dir or ROOT / "build" / args.design
    netlist = args.netlist or build / "5_stitch.v"
    reports = build / "reports"
    chains = read_chains(reports / "scan_chains.txt")
    order = read_order(reports / "scan_chain_order.txt", chains)
    work = build / "scan_sim"
    work.mkdir(exist_ok=True)
    text, ports = read_ports(netlist, args.design)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise ScanError(f"{netlist}: no port {name}")
    if args.rewire_si is not None:
        text = rewire_si(text, order, args.rewire_si)
    (work / "netlist.v").write_text(text)

    # Cell and macro models. A macro without a model in the repository is an
    # empty block from its LEF, the lanes at the top among them.
    sources = write_cell_models(work)
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    masters -= {"module"}
    known = set()
    for path in sources:
        known |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    for master in sorted(masters - known):
        model = ROOT / "models" / f"{master}.sv"
        if master == "pme_lane":
            lef = args.lane_lef or build.parent / "pme_lane" / "pme_lane.lef"
        else:
            lef = KIT / "lef" / f"{master}.lef"
        if model.exists():
            sources.append(model)
        elif lef.exists():
            sources.append(write_block_stub(work, master, block_ports(lef, master)))
        else:
            raise ScanError(f"no model for {master}")

    # Stimulus: alternating bits, then random bits past the longest chain twice
    longest = max(length for _, length in chains.values())
    cycles = ALTERNATING_BITS + 2 * longest + EXTRA_BITS
    draw = random.Random(args.seed)
    stimulus = {chain: [index % 2 for index in range(ALTERNATING_BITS)]
                + [draw.randint(0, 1) for _ in range(cycles - ALTERNATING_BITS)]
                for chain in chains}
    with (work / "stimulus.txt").open("w") as output:
        for cycle in range(cycles):
            output.write("".join(str(stimulus[chain][cycle]) for chain in reversed(sorted(chains))) + "\n")
    write_bench(work, args.design, ports, chains, order, cycles)

    run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "-I", str(work),
         str(ROOT / "tb" / "scan" / "scan_shift_tb.sv"), "netlist.v"] + [str(path) for path in sources],
        work, COMPILE_SECONDS, work / "compile.log")
    (work / "observed.txt").unlink(missing_ok=True)
    run(["vvp", "-n", "scan_shift.vvp"], work, RUN_SECONDS, work / "run.log")

    # Observed bits: one line a cycle, then every flop in chain order
    outputs, flops = [], []
    for line in (work / "observed.txt").read_text().splitlines():
        kind, _, value = line.partition(" ")
        if kind == "out" and len(value) == len(chains):
            outputs.append(value[::-1])
        elif kind == "flop" and len(value) == 1:
            flops.append(value)
        else:
            raise ScanError(f"observed.txt: unparsed line '{line}'")
    total = sum(length for _, length in chains.values())
    if len(outputs) != cycles or len(flops) != total:
        raise ScanError(f"observed.txt: {len(outputs)} cycles and {len(flops)} flops, "
                        f"expected {cycles} and {total}")

    # A chain of L flops shows the bit shifted in L - 1 cycles earlier, inverted
    # once for each flop. Flop p holds the bit of cycle CYCLES - p.
    failed = False
    rows = []
    offset = 0
    for chain in sorted(chains):
        clock, length = chains[chain]
        bits = stimulus[chain]
        inversion = length % 2
        compared = range(length - 1, cycles)
        wrong = [cycle for cycle in compared
                 if outputs[cycle][chain] != str(bits[cycle - length + 1] ^ inversion)]
        states = flops[offset:offset + length]
        offset += length
        wrong_states = [position for position in range(1, length + 1)
                        if states[position - 1] != str(bits[cycles - position] ^ (position % 2))]
        result = "pass" if not wrong and not wrong_states else "FAIL"
        failed |= result == "FAIL"
        first = f"first bad cycle {wrong[0]}" if wrong else ""
        if wrong_states:
            first += f" first bad flop {order[chain][wrong_states[0] - 1]}"
        rows.append(f"{chain:<6} {clock:<8} {length:>7} {len(compared):>9} {len(wrong):>9} "
                    f"{len(wrong_states):>10}  {result} {first}".rstrip())

    rewired = "" if args.rewire_si is None else f", one SI of chain {args.rewire_si} rewired"
    report = [f"scan shift {args.design}: {cycles} cycles, seed {args.seed}, netlist {netlist}{rewired}",
              f"{'chain':<6} {'clock':<8} {'length':>7} {'compared':>9} {'bad_bits':>9} "
              f"{'bad_flops':>10}  result"] + rows
    report.append("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    (work / "scan_shift.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        print("SCAN SHIFT FAIL", file=sys.stderr)
        sys.exit(2)

#!/usr/bin/env python3
"""Hand-off folder of the hardened levels: collect the views, name the sign-off run that covers the lane's Liberty, write the manifest."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SDC_SOURCES = ("pme_budgets.tcl", "pme_common.sdc")
COLUMNS = ("file", "bytes", "sha256", "stage", "log", "made_utc", "commit", "dirty")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


# What the hand-off takes from a level: (source, destination in the folder, stage, source log)
def level_items(build, signoff, root, level):
    views = os.path.join(build, level, "views")
    logs = os.path.join(build, level, "logs")
    items = [(os.path.join(build, level, "final.gds"), f"{level}/{level}.gds", "gds (def2stream.py)",
              os.path.join(logs, "gds.log"))]
    slow = CORNERS[0]
    items.append((os.path.join(views, f"{level}.lef"), f"{level}/{level}.lef", f"views {slow} (flow/views.tcl)",
                  os.path.join(logs, f"views_{slow}.log")))
    items.append((os.path.join(views, f"{level}.v"), f"{level}/{level}.v", f"views {slow} (flow/views.tcl)",
                  os.path.join(logs, f"views_{slow}.log")))
    for corner in CORNERS:
        for kind in ("lib", "spef"):
            items.append((os.path.join(views, f"{level}_{corner}.{kind}"), f"{level}/{level}_{corner}.{kind}",
                          f"views {corner} (flow/views.tcl)", os.path.join(logs, f"views_{corner}.log")))
    run = os.path.join(signoff, level)
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(run, "timing", mode, corner)
            items.append((os.path.join(folder, "effective.sdc"), f"{level}/sdc/{level}_{mode}_{corner}.sdc",
                          f"signoff timing {mode} {corner}, units line added", os.path.join(folder, "sta.log")))
    items.append((os.path.join(run, "report.json"), f"{level}/signoff_report.json", "signoff run", None))
    for name in (f"{level}.sdc",) + SDC_SOURCES:
        items.append((os.path.join(root, "constraints", name), f"{level}/sdc/source/{name}", "checkout constraints", None))
    return items


def log_destination(level, log, signoff):
    if log.startswith(os.path.join(signoff, level, "timing") + os.sep):
        mode, corner = log.split(os.sep)[-3:-1]
        return f"{level}/logs/signoff_timing_{mode}_{corner}.log"
    return f"{level}/logs/{os.path.basename(log)}"


def checkout(root):
    def git(*words):
        result = subprocess.run(["git", "--no-optional-locks", "-C", root, *words], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return commit, ("yes" if changed else "no"), changed


# The run's recorded inputs against this build and checkout; build/ in the run stands for the build folder
def run_inputs(report, build, root):
    differ = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        parts = name.split("/", 1)
        path = os.path.join(build, parts[1]) if parts[0] == "build" and len(parts) == 2 else os.path.join(root, name)
        if not os.path.isfile(path):
            differ.append(f"{name} (gone)")
        elif sha256(path) != digest:
            differ.append(name)
    return differ


def fresh_folder(out):
    if os.path.isdir(out) and os.listdir(out) and not os.path.isfile(os.path.join(out, "manifest.csv")):
        raise SystemExit(f"handoff: {out} holds files but no manifest.csv, so it is left alone")
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(os.path.join(out, "checks"))


def collect(args):
    root = os.path.abspath(args.root)
    signoff = args.signoff or os.path.join(args.build, "signoff")
    items = [item for level in args.levels for item in level_items(args.build, signoff, root, level)]
    needed = sorted({source for source, _, _, _ in items} | {log for _, _, _, log in items if log})
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"handoff: missing {path}")
        print("handoff: FAIL, run make signoff first")
        return 1

    commit, dirty, changed = checkout(root)
    print(f"checkout {root}: commit {commit}, dirty {dirty}" + (f" ({len(changed)} paths)" if changed else ""))
    fresh_folder(args.out)
    rows = []
    logs = {}
    for source, destination, stage, log in items:
        if log and log not in logs:
            logs[log] = log_destination(destination.split("/")[0], log, signoff)
            rows.append(copy(log, logs[log], "log", "", args.out))
        rows.append(copy(source, destination, stage, logs.get(log, ""), args.out))
    for level in args.levels:
        rows.append(sdc_note(args.out, level))
    for row in rows:
        row.update(commit=commit, dirty=dirty)
    write_manifest(args.out, rows)
    print(f"handoff: {len(rows)} files in {args.out}")
    return 0


# Each level's sign-off run must have judged exactly these files, or the SDC taken from it is not this build's
def runs(args):
    root = os.path.abspath(args.root)
    problems = []
    for level in args.levels:
        path = os.path.join(args.signoff, level, "report.json")
        if not os.path.isfile(path):
            problems.append(f"no signoff report at {path}")
            continue
        with open(path) as file:
            report = json.load(file)
        differ = run_inputs(report, args.build, root)
        print(f"{level}: {path}, verdict {report.get('verdict')}, written {utc(path)}")
        if differ:
            problems.append(f"the signoff run of {level} judged other files: {', '.join(differ)}")
        else:
            print(f"  its {len(report.get('inputs', {}))} inputs equal this build and checkout")
    if problems:
        print("signoff runs: FAIL, " + "; ".join(problems))
        return 1
    print(f"signoff runs: PASS, {', '.join(args.levels)} judged this build")
    return 0


SDC_NOTE = """The constraints of {level} for the modes func and shift, as signoff read them.

{level}_MODE_CORNER.sdc is the SDC as resolved in the sign-off session of that mode and corner
(write_sdc after reading source/{level}.sdc on the routed block with its parasitics), with a
set_units line put in front. Its values are in ns, fF and kohm. OpenSTA and OpenROAD do not
convert on set_units, so there run set_cmd_units -time ns -capacitance fF -resistance kohm first.
Port delays count from the register clock pin nearest the mean clock arrival, named by
-reference_pin. That pin is chosen at each corner, so the files of one mode can name different pins.

source/{level}.sdc is the file itself. It serves both modes: source/pme_budgets.tcl takes the mode
from the environment variable SIGNOFF_MODE, else from the Tcl variable ::mode, else func, and stops
on any other name. It sources /opt/signoff/sdc.tcl for at_mean_arrival. To read it for shift:

    set ::env(SIGNOFF_MODE) shift   ;# or: set ::mode shift, with SIGNOFF_MODE unset
    set ::clock_tree_built 1
    read_sdc source/{level}.sdc
"""


def sdc_note(out, level):
    destination = f"{level}/sdc/README.txt"
    target = os.path.join(out, destination)
    with open(target, "w") as file:
        file.write(SDC_NOTE.format(level=level))
    return {"file": destination, "bytes": os.path.getsize(target), "sha256": sha256(target),
            "stage": "handoff", "log": "", "made_utc": utc(target)}


# signoff writes its SDC after set_cmd_units, without saying so in the file
SDC_UNITS = """# Times in ns, capacitances in fF and resistances in kohm. OpenSTA and OpenROAD keep the
# libraries' units (ps for ASAP7) under set_units, so run
# set_cmd_units -time ns -capacitance fF -resistance kohm there before reading this file.
set_units -time ns -capacitance fF -resistance kOhm
"""


def copy(source, destination, stage, log, out):
    target = os.path.join(out, destination)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if os.path.basename(source) == "effective.sdc":
        with open(source) as file:
            text = file.read()
        with open(target, "w") as file:
            file.write(SDC_UNITS + text)
        shutil.copystat(source, target)
    else:
        shutil.copy2(source, target)
    return {"file": destination, "bytes": os.path.getsize(target), "sha256": sha256(target), "stage": stage,
            "log": log, "made_utc": utc(source)}


def write_manifest(out, rows):
    with open(os.path.join(out, "manifest.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


# The check reports of the hand-off, each with its verdict line as its stage
def finish(args):
    path = os.path.join(args.out, "manifest.csv")
    with open(path, newline="") as file:
        rows = [row for row in csv.DictReader(file) if not row["file"].startswith("checks/")]
    if not rows:
        raise SystemExit(f"handoff: {path} is empty")
    commit, dirty = rows[0]["commit"], rows[0]["dirty"]
    folder = os.path.join(args.out, "checks")
    for name in sorted(os.listdir(folder)):
        report = os.path.join(folder, name)
        with open(report) as file:
            lines = [line.strip() for line in file if line.strip()]
        verdict = lines[-1] if lines else "empty report"
        rows.append({"file": f"checks/{name}", "bytes": os.path.getsize(report), "sha256": sha256(report),
                     "stage": f"handoff check: {verdict}", "log": "", "made_utc": utc(report),
                     "commit": commit, "dirty": dirty})
    write_manifest(args.out, rows)
    print(f"handoff: manifest {path}, {len(rows)} files")
    return 0


def covered(args):
    name = os.path.basename(os.path.dirname(args.report)) or "level"
    if not os.path.isfile(args.report):
        print(f"liberty {name}: FAIL, no signoff report at {args.report}")
        return 1
    with open(args.report) as file:
        report = json.load(file)
    print(f"run: {args.report}, signoff {report.get('version')}, design {report.get('name')}, "
          f"verdict {report.get('verdict')}, written {utc(args.report)}, sha256 {sha256(args.report)}")
    print(f"check {args.check} of signoff compares each committed Liberty with one rebuilt from the routed level; "
          "its agreement with the level's own timing is the liberty-check report")

    problems = []
    differ = run_inputs(report, args.build, os.path.abspath(args.root))
    if differ:
        problems.append(f"the run judged other files than this build's: {', '.join(differ)}")
    else:
        print(f"inputs: the run's {len(report.get('inputs', {}))} files equal this build and checkout")

    check = report.get("checks", {}).get(args.check)
    if check is None:
        problems.append(f"the run has no check {args.check}")
    else:
        notes = "; ".join(check.get("notes", []))
        print(f"check {args.check}: {check.get('status')}" + (f" ({notes})" if notes else ""))
        for item in check.get("items", []):
            print(f"  {item.get('status')}: {item.get('name')} {item.get('text', '')}")
        if check.get("status") != "pass":
            problems.append(f"check {args.check} is {check.get('status')}" + (f", {notes}" if notes else ""))
        else:
            for liberty in args.liberty:
                base = os.path.basename(liberty)
                items = [item for item in check.get("items", [])
                         if base in f"{item.get('name', '')} {item.get('text', '')}"]
                if not items:
                    problems.append(f"no item of check {args.check} names {base}")
                elif any(item.get("status") != "pass" for item in items):
                    problems.append(f"check {args.check} does not pass {base}")
                else:
                    print(f"{base}: covered by {args.check}, sha256 {sha256(liberty)}")
    if problems:
        print(f"liberty {name}: FAIL, " + "; ".join(problems))
        return 1
    print(f"liberty {name}: PASS, check {args.check} of {args.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("collect", help="copy the views and the SDC and write manifest.csv")
    command.add_argument("--build", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--signoff", help="sign-off output folder (default BUILD/signoff)")
    command.add_argument("--root", default=".")
    command.add_argument("--levels", nargs="+", default=["pme_lane", "pme_top"])
    command.set_defaults(run=collect)

    command = commands.add_parser("runs", help="each level's sign-off run judged this build")
    command.add_argument("--build", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--root", default=".")
    command.add_argument("--levels", nargs="+", default=["pme_lane", "pme_top"])
    command.set_defaults(run=runs)

    command = commands.add_parser("covered", help="the sign-off run and check that compare a level's Liberty with a rebuilt one")
    command.add_argument("--report", required=True)
    command.add_argument("--check", default="rebuilt")
    command.add_argument("--build", required=True)
    command.add_argument("--root", default=".")
    command.add_argument("--liberty", nargs="+", required=True)
    command.set_defaults(run=covered)

    command = commands.add_parser("finish", help="add the check reports to manifest.csv")
    command.add_argument("--out", required=True)
    command.set_defaults(run=finish)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())

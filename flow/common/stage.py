#!/usr/bin/env python3
"""Runs the layout steps of one level, each only when the hash of its inputs has changed."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "flow"

# step, the results that it reads, our scripts that it reads, and its own result
STEPS = [
    ("1_synth", ["1_2_yosys.v", "1_2_yosys.sdc"], [], "1_synth.odb"),
    ("2_1_floorplan", ["1_synth.odb", "1_synth.sdc"],
     ["pins.tcl", "post_floorplan.tcl", "common/pins.tcl", "common/scan.tcl", "common/clock_gates.tcl"],
     "2_1_floorplan.odb"),
    ("2_2_floorplan_macro", ["2_1_floorplan.odb", "2_1_floorplan.sdc"], ["macros.tcl"], "2_2_floorplan_macro.odb"),
    ("2_3_floorplan_tapcell", ["2_2_floorplan_macro.odb"], ["taps.tcl"], "2_3_floorplan_tapcell.odb"),
    ("2_4_floorplan_pdn", ["2_3_floorplan_tapcell.odb"], ["grid.tcl", "post_grid.tcl"], "2_4_floorplan_pdn.odb"),
    ("2_floorplan", ["2_4_floorplan_pdn.odb"], [], "2_floorplan.odb"),
    ("2_floorplan.sdc", ["2_1_floorplan.sdc"], [], "2_floorplan.sdc"),
    ("3_1_place_gp_skip_io", ["2_floorplan.odb", "2_floorplan.sdc"], [], "3_1_place_gp_skip_io.odb"),
    ("3_2_place_iop", ["3_1_place_gp_skip_io.odb"], [], "3_2_place_iop.odb"),
    ("3_3_place_gp", ["3_2_place_iop.odb", "2_floorplan.sdc"],
     ["post_global_place.tcl", "common/scan.tcl", "../tools/scan_enable.tcl"],
     "3_3_place_gp.odb"),
    ("3_4_place_resized", ["3_3_place_gp.odb", "2_floorplan.sdc"], [], "3_4_place_resized.odb"),
    ("3_5_place_dp", ["3_4_place_resized.odb"], ["common/post_detail_place.tcl"], "3_5_place_dp.odb"),
    ("3_place", ["3_5_place_dp.odb"], [], "3_place.odb"),
    ("3_place.sdc", ["2_floorplan.sdc"], [], "3_place.sdc"),
    ("4_1_cts", ["3_place.odb", "3_place.sdc"], ["pre_cts.tcl", "post_cts.tcl", "common/tree_constraints.tcl", "common/scan.tcl",
      "../tools/hold_repair.tcl"],
     "4_1_cts.odb"),
    ("4_cts", ["4_1_cts.odb"], [], "4_cts.odb"),
    ("5_1_grt", ["4_cts.odb", "4_cts.sdc"], ["pre_global_route.tcl", "common/tree_constraints.tcl", "../tools/hold_repair.tcl"],
     "5_1_grt.odb"),
    ("5_2_route", ["5_1_grt.odb", "5_1_grt.sdc"], ["pre_route.tcl", "common/tree_constraints.tcl", "../tools/hold_repair.tcl"],
     "5_2_route.odb"),
    ("5_3_fillcell", ["5_2_route.odb"], [], "5_3_fillcell.odb"),
    ("5_route", ["5_3_fillcell.odb"], [], "5_route.odb"),
    ("5_route.sdc", ["5_1_grt.sdc"], [], "5_route.sdc"),
    ("6_1_fill", ["5_route.odb", "5_route.sdc"], [], "6_1_fill.odb"),
    ("6_1_fill.sdc", ["5_route.sdc"], [], "6_1_fill.sdc"),
    ("6_final.sdc", ["5_route.sdc"], [], "6_final.sdc"),
    ("6_report", ["6_1_fill.odb", "6_1_fill.sdc"], ["common/tree_constraints.tcl"], "6_final.odb"),
    ("gds", ["6_final.odb", "6_final.def"], [], "6_final.gds"),
]


def digest(paths, extra):
    sha = hashlib.sha256()
    for path in paths:
        sha.update(str(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    sha.update(json.dumps(extra, sort_keys=True).encode())
    return sha.hexdigest()


def once(args):
    """Runs a command unless its inputs and words are those of its last good run."""
    inputs = [Path(name) for name in args.inputs]
    missing = [str(path) for path in inputs if not path.exists()]
    if missing:
        sys.exit(f"{args.stamp}: missing {' '.join(missing)}")
    key = digest(inputs, args.command)
    stamp = Path(args.stamp)
    outputs = [Path(name) for name in args.outputs]
    if stamp.exists() and stamp.read_text() == key and all(path.exists() for path in outputs):
        print(f"{stamp.stem} unchanged", flush=True)
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    if args.log:
        Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        with open(args.log, "w") as log:
            code = subprocess.run(args.command, stdout=log, stderr=subprocess.STDOUT).returncode
        print(f"{stamp.stem}: log in {args.log}", flush=True)
    else:
        code = subprocess.run(args.command).returncode
    if code != 0:
        sys.exit(f"{stamp.stem} failed")
    stamp.write_text(key)


def setting(level, build):
    """Folders of one level and the variables that every call of the flow's make gets."""
    work = build / "orfs"
    results = work / "results" / "asap7" / level / "base"
    outline = json.loads((build / "outline.json").read_text())
    variables = {
        "DESIGN_CONFIG": str(FLOW / level / "config.mk"),
        "WORK_HOME": str(work),
        "DIE_AREA": " ".join(f"{v:.3f}" for v in outline["die"]),
        "CORE_AREA": " ".join(f"{v:.3f}" for v in outline["core"]),
        "DONT_USE_CELLS": os.environ["DONT_USE_CELLS"],
        "OPENROAD_EXE": os.environ["OPENROAD_EXE"],
        "FLOW_BUILD": str(build.parent),
    }
    return results, variables


def flow_make(build, target, variables, threads, more=()):
    command = ["make", "--no-print-directory", "-f", os.environ["FLOW_HOME"] + "/Makefile", target]
    command += [f"{name}={value}" for name, value in variables.items()] + [f"NUM_CORES={threads}", *more]
    return subprocess.run(command, cwd=build).returncode


def script(args):
    """Runs a Tcl script of ours in the flow's setting; a verdict file, if named, must say PASS."""
    build = Path(args.build).absolute() / args.level
    results, variables = setting(args.level, build)
    reports = Path(str(results).replace("/results/", "/reports/"))
    verdict = reports / args.verdict if args.verdict else None
    if verdict:
        verdict.unlink(missing_ok=True)
    name = Path(args.script).stem
    more = [f"RUN_SCRIPT={Path(args.script).resolve()}", f"RUN_LOG_NAME_STEM={name}"]
    if args.corner:
        # one corner a session
        more += [f"CORNER={args.corner}", "CORNERS=", f"RUN_LOG_NAME_STEM={name}_{args.corner}"]
    code = flow_make(build, "run", variables, args.threads, more)
    if code != 0:
        sys.exit(f"{args.level} {name} failed")
    if verdict:
        lines = verdict.read_text().splitlines() if verdict.exists() else ["FAIL no verdict written"]
        if lines != ["PASS"]:
            sys.exit(f"{args.level} {name}: " + "; ".join(lines))


def layout(args):
    level = args.level
    build = Path(args.build).absolute() / level
    results, variables = setting(level, build)
    stamps = build / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    results.mkdir(parents=True, exist_ok=True)
    shared = [FLOW / level / "config.mk", FLOW / "common" / "asap7.mk", build / "outline.json"]

    # the netlist and constraints of synthesis enter as the flow's own files
    synth = build / "synth"
    constraints = ROOT / "constraints" / f"{level}.func.sdc"
    for source, target in ((synth / f"{level}.v", "1_2_yosys.v"), (constraints, "1_2_yosys.sdc")):
        data = source.read_bytes()
        if not (results / target).exists() or (results / target).read_bytes() != data:
            (results / target).write_bytes(data)

    names = [step for step, _, _, _ in STEPS]
    stop = names.index(args.last)
    for step, reads, files, result in STEPS[: stop + 1]:
        # a level without one of the hooks runs the step without it
        hooks = [FLOW / name for name in files if "/" in name]
        hooks += [FLOW / level / name for name in files if "/" not in name and (FLOW / level / name).exists()]
        inputs = [results / name for name in reads] + shared + hooks
        missing = [str(path) for path in inputs if not path.exists()]
        if missing:
            sys.exit(f"stage {level} {step}: missing {' '.join(missing)}")
        key = digest(inputs, variables)
        stamp = stamps / f"{step}.sha256"
        if stamp.exists() and stamp.read_text() == key and (results / result).exists():
            print(f"stage {level} {step} unchanged", flush=True)
            continue
        print(f"stage {level} {step}", flush=True)
        if flow_make(build, f"do-{step}", variables, args.threads) != 0:
            stamp.unlink(missing_ok=True)
            sys.exit(f"stage {level} {step} failed")
        stamp.write_text(key)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    run = commands.add_parser("layout", help="the flow's steps of one level up to a given one")
    run.add_argument("level")
    run.add_argument("last")
    run.add_argument("--build", default=str(ROOT / "build" / "flow"))
    run.add_argument("--threads", default="8")
    run.set_defaults(handler=layout)
    run = commands.add_parser("script", help="a Tcl script of ours in the flow's setting")
    run.add_argument("level")
    run.add_argument("script")
    run.add_argument("--verdict", help="report file whose only line must be PASS")
    run.add_argument("--corner", help="the platform's corner (WC, TC, BC) in place of the configured one")
    run.add_argument("--build", default=str(ROOT / "build" / "flow"))
    run.add_argument("--threads", default="8")
    run.set_defaults(handler=script)
    run = commands.add_parser("once", help="a command of our own, keyed on its inputs")
    run.add_argument("stamp")
    run.add_argument("--inputs", nargs="*", default=[])
    run.add_argument("--outputs", nargs="*", default=[])
    run.add_argument("--log")
    run.set_defaults(handler=once)
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    args.command = words[split + 1:]
    args.handler(args)


if __name__ == "__main__":
    main()

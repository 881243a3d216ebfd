#!/usr/bin/env python3
"""Runs the top's layout steps past placement, each only when the hash of its inputs has changed."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stage import FLOW, ROOT, digest, flow_make, setting  # noqa: E402

LEVEL = "xf_core"

# step, the results that it reads, our files that it reads, and its own result
STEPS = [
    ("4_1_cts", ["3_place.odb", "3_place.sdc"],
     ["xf_core/post_cts.tcl", "xf_core/station_clocks.tcl", "common/scan.tcl", "../tools/hold_repair.tcl",
      "../constraints/xf_core.func.sdc"], "4_1_cts.odb"),
    ("4_cts", ["4_1_cts.odb"], [], "4_cts.odb"),
    ("5_1_grt", ["4_cts.odb", "4_cts.sdc"], ["xf_core/pre_global_route.tcl", "../tools/hold_repair.tcl"], "5_1_grt.odb"),
    ("5_2_route", ["5_1_grt.odb"], ["xf_core/post_route.tcl", "xf_core/station_clocks.tcl", "../tools/hold_repair.tcl"], "5_2_route.odb"),
    ("5_3_fillcell", ["5_2_route.odb"], [], "5_3_fillcell.odb"),
    ("5_route", ["5_3_fillcell.odb"], [], "5_route.odb"),
    ("5_route.sdc", ["5_1_grt.sdc"], [], "5_route.sdc"),
    ("6_1_fill", ["5_route.odb", "5_route.sdc"], [], "6_1_fill.odb"),
    ("6_1_fill.sdc", ["5_route.sdc"], [], "6_1_fill.sdc"),
    ("6_final.sdc", ["5_route.sdc"], [], "6_final.sdc"),
    ("6_report", ["6_1_fill.odb", "6_1_fill.sdc"], ["xf_core/pre_final_report.tcl"], "6_final.def"),
    ("gds", ["6_final.def"], [], "6_final.gds"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("last", nargs="?", choices=[step for step, _, _, _ in STEPS])
    parser.add_argument("--script", help="a Tcl script of ours, run in the steps' setting in place of them")
    parser.add_argument("--build", default=str(ROOT / "build" / "flow"))
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    build = Path(args.build).absolute() / LEVEL
    results, variables = setting(LEVEL, build)
    variables["DESIGN_CONFIG"] = str(FLOW / LEVEL / "route.mk")
    stamps = build / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    if args.script:
        name = Path(args.script).stem
        more = [f"RUN_SCRIPT={Path(args.script).resolve()}", f"RUN_LOG_NAME_STEM={name}"]
        sys.exit(0 if flow_make(build, "run", variables, args.threads, more) == 0 else f"{LEVEL} {name} failed")

    # The partition's views enter every step, and its layout the merged GDS.
    views = build.parent / "xf_station" / "views"
    station = build.parent / "xf_station" / "orfs" / "results" / "asap7" / "xf_station" / "base"
    shared = [FLOW / LEVEL / "route.mk", FLOW / LEVEL / "config.mk", FLOW / "common" / "asap7.mk",
              ROOT / "tools" / "core_route.mk", ROOT / "tools" / "core_timer.tcl",
              build / "outline.json", views / "xf_station.lef", views / "xf_station_slow.lib",
              views / "xf_station_budget.lib", views / "xf_station_fast.lib", build / "station" / "insertion.txt"]

    names = [step for step, _, _, _ in STEPS]
    for step, reads, files, result in STEPS[: names.index(args.last) + 1]:
        inputs = [results / name for name in reads] + shared + [FLOW / name for name in files]
        if step == "gds":
            inputs.append(station / "6_final.gds")
        missing = [str(path) for path in inputs if not path.exists()]
        if missing:
            sys.exit(f"stage {LEVEL} {step}: missing {' '.join(missing)}")
        key = digest(inputs, variables)
        stamp = stamps / f"{step}.sha256"
        if stamp.exists() and stamp.read_text() == key and (results / result).exists():
            print(f"stage {LEVEL} {step} unchanged", flush=True)
            continue
        print(f"stage {LEVEL} {step}", flush=True)
        if flow_make(build, f"do-{step}", variables, args.threads) != 0:
            stamp.unlink(missing_ok=True)
            sys.exit(f"stage {LEVEL} {step} failed")
        stamp.write_text(key)


if __name__ == "__main__":
    main()

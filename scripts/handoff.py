#!/usr/bin/env python3
"""Collects the hand-off views of both levels from a build, and writes their manifest."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

STATION = "flow/xf_station/orfs/results/asap7/xf_station/base"
STATION_LOGS = "flow/xf_station/orfs/logs/asap7/xf_station/base"

# The top of release 1.2 is the ECO's layout variant (HANDOFF_CORE_VARIANT=eco), signed
# off as xf_core_eco; the base's is release 1.1's.
VARIANT = os.environ.get("HANDOFF_CORE_VARIANT", "base")
CORE = f"flow/xf_core/orfs/results/asap7/xf_core/{VARIANT}"
CORE_STAMP = "flow/xf_core/stamps/" + ("eco_" if VARIANT == "eco" else "")
CORE_SIGNOFF = "signoff/xf_core_eco" if VARIANT == "eco" else "signoff/xf_core"

# hand-off name, where the file comes from (the build or the checkout that made it), and
# the stamp or log of the run that wrote it. The parasitics are those that sign-off
# extracted and timed with, one file for every corner: sign-off sets the resistance of
# the cuts itself, and the flow's own extraction read the top's worst path 6.3 ps slower.
COPIES = [
    ("xf_station/xf_station.gds", "build", f"{STATION}/6_final.gds", "flow/xf_station/stamps/gds.sha256"),
    ("xf_station/xf_station.lef", "build", "flow/xf_core/station/xf_station.lef", None),
    ("xf_station/xf_station_slow.lib", "build", "flow/xf_station/views/xf_station_slow.lib", f"{STATION_LOGS}/views_WC.log"),
    ("xf_station/xf_station_typical.lib", "build", "flow/xf_station/views/xf_station_typical.lib",
     f"{STATION_LOGS}/views_TC.log"),
    ("xf_station/xf_station_fast.lib", "build", "flow/xf_station/views/xf_station_fast.lib", f"{STATION_LOGS}/views_BC.log"),
    ("xf_station/xf_station.v", "build", f"{STATION}/6_final.v", "flow/xf_station/stamps/6_report.sha256"),
    ("xf_station/xf_station.spef", "build", "signoff/xf_station/parasitics/SS.spef", "signoff/xf_station/report.json"),
    ("xf_station/xf_station.func.sdc", "checkout", "constraints/xf_station.func.sdc", "git"),
    ("xf_station/xf_station.shift.sdc", "checkout", "constraints/xf_station.shift.sdc", "git"),
    ("xf_core/xf_core.gds", "build", f"{CORE}/6_final.gds", f"{CORE_STAMP}gds.sha256"),
    ("xf_core/xf_core.v", "build", f"{CORE}/6_final.v", f"{CORE_STAMP}6_report.sha256"),
    ("xf_core/xf_station.v", "build", f"{STATION}/6_final.v", "flow/xf_station/stamps/6_report.sha256"),
    ("xf_core/xf_core.spef", "build", f"{CORE_SIGNOFF}/parasitics/SS.spef", f"{CORE_SIGNOFF}/report.json"),
    ("xf_core/xf_core.func.sdc", "checkout", "constraints/xf_core.func.sdc", "git"),
    ("xf_core/xf_core.shift.sdc", "checkout", "constraints/xf_core.shift.sdc", "git"),
]

# written by the hand-off itself from the top's database, and the read-back's table
MADE = ["xf_core/xf_core.lef", "xf_core/xf_core_slow.lib", "xf_core/xf_core_typical.lib",
        "xf_core/xf_core_fast.lib", "readback.txt"]
# each level's SDC for one mode and corner with the mean-arrival reference written out
MADE += [f"{level}/{level}.{mode}.{corner}.sdc" for level in ("xf_station", "xf_core")
         for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


def utc(seconds):
    return time.strftime("%Y-%m-%dT%H:%MZ", time.gmtime(seconds))


def commit(checkout):
    """HEAD of a checkout, marked dirty where tracked files differ from it."""
    head = subprocess.run(["git", "-C", str(checkout), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"{checkout} is no git checkout")
    changed = subprocess.run(["git", "-C", str(checkout), "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" dirty" if changed else "")


def source(args, place, name):
    return (Path(args.build) if place == "build" else Path(args.checkout)) / name


def collect(args):
    out = Path(args.out)
    missing = [str(source(args, place, name)) for _, place, name, _ in COPIES if not source(args, place, name).exists()]
    if missing:
        sys.exit("hand-off: missing " + " ".join(missing))
    for target, place, name, _ in COPIES:
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        (out / target).write_bytes(source(args, place, name).read_bytes())
    Path(args.work).mkdir(parents=True, exist_ok=True)
    (Path(args.work) / "started").write_text(utc(time.time()) + "\n")
    print(f"{len(COPIES)} views copied from {args.build} into {out}")


def run_of(args, place, name, evidence):
    """The run that wrote a copied file: its step and input stamp, its log's time, or its commit."""
    if evidence == "git":
        changed = subprocess.run(["git", "-C", args.checkout, "status", "--porcelain", "--", name],
                                 capture_output=True, text=True).stdout.strip()
        return "committed" + (", changed in the checkout" if changed else "")
    if evidence is None:
        return f"written {utc(source(args, place, name).stat().st_mtime)}"
    path = Path(args.build) / evidence
    if not path.exists():
        return f"{evidence} missing"
    if path.suffix == ".sha256":
        return f"{path.parts[-3]} {path.stem}, inputs {path.read_text().strip()[:12]}"
    return f"{path.stem} of {utc(path.stat().st_mtime)}"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def manifest(args):
    out = Path(args.out)
    missing = [name for name in [target for target, _, _, _ in COPIES] + MADE if not (out / name).exists()]
    if missing:
        sys.exit("hand-off: missing " + " ".join(missing))
    # hashes of the files that each level's sign-off read, where it has run
    signed = {}
    for report in args.signoff:
        if Path(report).exists():
            for name, sha in json.loads(Path(report).read_text()).get("inputs", {}).items():
                signed.setdefault(name, set()).add(sha)
    started = (Path(args.work) / "started").read_text().strip()
    built, here = commit(args.checkout), commit(Path(__file__).resolve().parents[1])

    rows = []
    for target, place, name, evidence in COPIES:
        key = f"build/{name}" if place == "build" else name
        sha = digest(out / target)
        seen = "-" if key not in signed else ("read by sign-off" if signed[key] == {sha} else "differs from sign-off's")
        rows.append((target, sha, (out / target).stat().st_size, built, run_of(args, place, name, evidence), seen))
    for target in MADE:
        rows.append((target, digest(out / target), (out / target).stat().st_size, here, f"make handoff {started}", "-"))

    lines = [
        "# Hand-off of Wodonga-XF, written by scripts/handoff.py",
        f"# views from {os.path.abspath(args.build)}, built at {built}",
        f"# hand-off made {started} at {here}",
        "path\tsha256\tbytes\tcommit\trun\tsign-off",
    ]
    lines += ["\t".join(str(value) for value in row) for row in sorted(rows)]
    (out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    print(f"{len(rows)} files in {out / 'MANIFEST.tsv'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["collect", "manifest"])
    parser.add_argument("--build", required=True, help="the build folder that holds both levels' layouts")
    parser.add_argument("--checkout", required=True, help="the checkout that made that build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="a sign-off report, whose inputs are compared by hash")
    args = parser.parse_args()
    {"collect": collect, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()

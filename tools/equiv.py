#!/usr/bin/env python3
"""Proves a layout netlist equal to the RTL with eqcheck, in functional mode (scan_en low)."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def drop_output(text, top, port):
    """The netlist's copy without one output port, which becomes a plain wire."""
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"no module {top} in the netlist")
    close = text.index(");", start.end())
    header = text[start.end():close]
    ports = [name.strip() for name in header.split(",")]
    if port not in ports:
        sys.exit(f"{top} has no port {port}")
    header = ",\n    ".join(name for name in ports if name != port)
    text = text[: start.end()] + header + text[close:]
    return re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", help="the folder that synthesis wrote for the checker")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # eqcheck takes no path through a link and no input in its own folder
    out = Path(os.path.realpath(args.out))
    inputs = out / "in"
    shutil.rmtree(out, ignore_errors=True)
    inputs.mkdir(parents=True)

    reference = ["gatesyn", "ref", "--top", args.top, "--remove-port", "scan_out", "--threads", args.threads,
                 "--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    for lib in args.libs:
        reference += ["--lib", lib]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    reference += [os.path.realpath(name) for name in args.rtl]
    if subprocess.run(reference).returncode != 0:
        sys.exit("reference failed")

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_output(netlist, args.top, "scan_out"))
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "st")

    findings = (inputs / "ref.findings").read_text() if (inputs / "ref.findings").exists() else ""
    kinds = {line.split()[0] for line in findings.splitlines() if line.strip()}
    loose = bool(kinds & {"x", "undriven", "full_case", "parallel_case"})
    boxes = inputs / "ref.v.boxes"
    pair = lambda name: f"['in/{name}', 'in/ref.v.boxes']" if boxes.exists() else f"['in/{name}']"
    job = [
        "input_paths:",
        f"  - {pair('ref.v')}",
        f"  - {pair('net.v')}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{out / 'report.json'}'",
        f"log_file: '{out / 'eqcheck.log'}'",
    ]
    if args.stages:
        job.append("hints: ['in/st']")
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "could not run"}.get(result.returncode, "failed")
    print(f"equivalence of {args.top}: {verdict} (exit {result.returncode})")
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()

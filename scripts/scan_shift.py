#!/usr/bin/env python3
"""Scan shift simulation of the partition's routed netlist: every chain is flushed with a pattern."""

import argparse
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBS = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def parse(netlist, top):
    """Ports and instances of the top module: {name: (master, {pin: net})}."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        high = int(re.match(r"\[(\d+)", width).group(1)) if width else None
        for name in names.split(","):
            ports[name.strip()] = (direction, high)
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections + ",")}
        instances[name.strip()] = (master, pins)
    return ports, instances


def trace(ports, instances, chains):
    """Walks each chain back from its scan_out to its scan_in: flop names and the number of inversions."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN", "Q", "H", "L"):
            if pin in pins:
                drivers[pins[pin]] = (name, master)
    found = []
    for index in range(chains):
        net, flops, inversions, steps = f"scan_out[{index}]", [], 0, 0
        while net != f"scan_in[{index}]":
            steps += 1
            if net not in drivers or steps > 100000:
                sys.exit(f"chain {index}: cannot trace past net {net}")
            name, master = drivers[net]
            pins = instances[name][1]
            if master.startswith("SDFH"):
                flops.append(name)
                inversions += 1
                net = pins["SI"]
            elif master.startswith("BUF") or master.startswith("HB"):
                net = pins["A"]
            elif master.startswith("INV"):
                inversions += 1
                net = pins["A"]
            else:
                sys.exit(f"chain {index}: {name} ({master}) is in the chain, neither a scan flop nor a buffer")
        found.append((list(reversed(flops)), inversions % 2))
    return found


def cell_models(out):
    """Models of the kit's cells, from its typical Liberty; clock gates come from the project's own model."""
    models = out / "cells.v"
    if models.exists():
        return models
    plain = []
    for vt in ("LVT", "RVT"):
        for group in GROUPS:
            for path in sorted(LIBS.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")):
                target = out / "lib" / path.name.removesuffix(".gz")
                target.parent.mkdir(parents=True, exist_ok=True)
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rb") as source, open(target, "wb") as copy:
                    shutil.copyfileobj(source, copy)
                plain.append(str(target))
    raw = out / "cells_raw.v"
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in plain) + f"write_verilog -noattr {raw}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    text = raw.read_text()
    text = re.sub(r"^module ICG\w*\s*\(.*?^endmodule\s*", "", text, flags=re.M | re.S)
    models.write_text(text)
    return models


def bench(ports, chains, length, seed):
    """The testbench: scan_en high, one pattern bit a cycle into every chain, checked at scan_out."""
    rng = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clk = 1'b0;", "  always #5 clk = ~clk;", ""]
    connections = []
    for name, (direction, high) in ports.items():
        width = f"[{high}:0] " if high is not None else ""
        if name == "clk":
            connections.append(".clk(clk)")
            continue
        lines.append(f"  logic {width}{name};")
        connections.append(f".{name}({name})")
    lines += ["", "  xf_station dut (" + ", ".join(connections) + ");", ""]
    patterns = []
    for index, (flops, parity) in enumerate(chains):
        bits = [rng.randint(0, 1) for _ in range(length)]
        patterns.append(bits)
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{length - 1}:0] PATTERN{index} = {length}'b{value};")
        lines.append(f"  localparam int LENGTH{index} = {len(flops)};")
        lines.append(f"  logic INVERTS{index} = 1'b{parity};")
    lines += ["", "  int cycle = 0;", "  int errors = 0;", "  int checked = 0;", ""]
    lines.append("  initial begin")
    lines.append('    if ($test$plusargs("flip")) begin')
    lines += [f"      INVERTS{index} = ~INVERTS{index};" for index in range(len(chains))]
    lines.append('      $display("expecting the opposite polarity at every scan output");')
    lines.append("    end")
    for name, (direction, high) in ports.items():
        if direction == "input" and name not in ("clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    scan_in = '0;")
    lines.append(f"    repeat ({length}) begin")
    lines.append("      @(negedge clk);")
    for index in range(len(chains)):
        lines += [
            f"      if (cycle >= LENGTH{index}) begin",
            f"        checked++;",
            f"        if (scan_out[{index}] !== (PATTERN{index}[cycle - LENGTH{index}] ^ INVERTS{index})) begin",
            f"          errors++;",
            f"          if (errors <= 10) $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, scan_out[{index}], PATTERN{index}[cycle - LENGTH{index}] ^ INVERTS{index});",
            f"        end",
            f"      end",
            f"      scan_in[{index}] = PATTERN{index}[cycle];",
        ]
    lines += ["      @(posedge clk);", "      cycle++;", "    end"]
    lines.append('    $display("checked %0d bits at scan_out, %0d wrong", checked, errors);')
    lines.append('    if (errors == 0 && checked > 0) $display("SCAN PASS"); else $display("SCAN FAIL");')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/xf_station/orfs/results/asap7/xf_station/base/6_final.v")
    parser.add_argument("--top", default="xf_station")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", default="build/flow/xf_station/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", default="4")
    parser.add_argument("--flip", action="store_true", help="expect the wrong polarity at every scan output")
    parser.add_argument("--break-chain", type=int, help="cut this chain at its middle flop in a copy of the netlist")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    ports, instances = parse(args.netlist, args.top)
    chains = trace(ports, instances, args.chains)
    flops = sum(len(flops) for flops, _ in chains)
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("SDFH"))
    for index, (chain, parity) in enumerate(chains):
        print(f"chain {index}: {len(chain)} flops, {'inverts' if parity else 'keeps polarity'}")
    print(f"{flops} of {scan_flops} scan flops are on a chain")

    netlist = Path(args.netlist)
    if args.break_chain is not None:
        chain, _ = chains[args.break_chain]
        victim = chain[len(chain) // 2]
        text = netlist.read_text()
        head = text.index(victim if victim.startswith("\\") else f" {victim} ")
        close = text.index(");", head)
        cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[head:close], count=1)
        netlist = out / "cut.v"
        netlist.write_text(text[:head] + cut + text[close:])
        print(f"chain {args.break_chain} cut at {victim}: its SI is tied low")

    length = 2 * max(len(chain) for chain, _ in chains)
    (out / "scan_tb.sv").write_text(bench(ports, chains, length, args.seed))
    models = cell_models(out)
    build = out / "obj"
    sources = [out / "scan_tb.sv", netlist.resolve(), models,
               ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv", ROOT / "tb/cells/fakeram_256x64.sv"]
    key = hashlib.sha256(b"".join(Path(path).read_bytes() for path in sources)).hexdigest()
    stamp = build / "sources.sha256"
    if stamp.exists() and stamp.read_text() == key and (build / "scan_tb").exists():
        print("bench unchanged, not built again")
    else:
        compile_bench(build, sources, args.jobs, out)
        stamp.write_text(key)
    plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + (["+flip"] if args.flip else [])
    run = subprocess.run([str(build / "scan_tb"), *plusargs],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(run.stdout.strip())
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("SCAN ")]
    passed = run.returncode == 0 and verdicts == ["SCAN PASS"] and flops == scan_flops
    if flops != scan_flops:
        print(f"SCAN FAIL: {scan_flops - flops} scan flops are on no chain")
    sys.exit(0 if passed else 1)


def compile_bench(build, sources, jobs, out):
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--top-module", "scan_tb", "-j", jobs, "--Mdir", str(build), "-o", "scan_tb", *map(str, sources)]
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(compiled.stdout)
    if compiled.returncode != 0:
        print(compiled.stdout[-3000:])
        sys.exit("scan shift bench did not build")


if __name__ == "__main__":
    main()

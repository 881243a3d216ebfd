#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist, partitions included: every chain is flushed with a pattern."""

import argparse
import gzip
import hashlib
import os
import random
import re
import shlex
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


def parse(netlist, top=None, blocks=None):
    """Ports, instances and net drivers of one module, with a partition's bus pins split into bits."""
    blocks = blocks or {}
    text = Path(netlist).read_text()
    if top is None:
        top = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if header is None:
        sys.exit(f"{netlist}: no module {top}")
    body = text[header.start():text.index("endmodule", header.start())]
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
        if master in blocks:
            pins = split_buses(pins, blocks[master]["ports"])
        instances[name.strip()] = (master, pins)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master in blocks:
            block_ports = blocks[master]["ports"]
            outputs = [pin for pin in pins if block_ports.get(pin.split("[")[0], ("",))[0] == "output"]
        else:
            outputs = [pin for pin in ("Y", "QN", "Q", "H", "L") if pin in pins]
        for pin in outputs:
            drivers[pins[pin]] = (name, master, pin)
    return {"name": top, "netlist": netlist, "ports": ports, "instances": instances, "drivers": drivers}


def split_buses(pins, ports):
    """Bus connections of a partition instance, as one net per bit ({msb, ..., lsb} or a whole bus)."""
    bits = {}
    for pin, net in pins.items():
        high = ports.get(pin, ("", None))[1]
        if high is None:
            bits[pin] = net
            continue
        if net.startswith("{"):
            nets = [part.strip() for part in net.strip("{}").split(",")]
        else:
            nets = [f"{net}[{bit}]" for bit in range(high, -1, -1)]
        if len(nets) != high + 1:
            sys.exit(f"pin {pin} has {len(nets)} nets for {high + 1} bits")
        for bit, part in zip(range(high, -1, -1), nets):
            bits[f"{pin}[{bit}]"] = part
    return bits


def walk(module, start, stop, blocks, label, inner):
    """Walks back from net start to net stop: flops in shift order and the number of inversions.
    A partition's scan_out[j] continues inside it from scan_out[j] to scan_in[j], then from its scan_in[j]."""
    net, flops, inversions, steps = start, [], 0, 0
    while net != stop:
        steps += 1
        if net not in module["drivers"] or steps > 100000:
            sys.exit(f"{label}: cannot trace past net {net}")
        name, master, pin = module["drivers"][net]
        pins = module["instances"][name][1]
        if master in blocks:
            bit = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if bit is None:
                sys.exit(f"{label}: reaches {name} ({master}) at {pin}, which is no scan output")
            bit = int(bit.group(1))
            if (master, bit) not in inner:
                inner[master, bit] = walk(blocks[master], f"scan_out[{bit}]", f"scan_in[{bit}]", blocks,
                                          f"{label}, {master} chain {bit}", inner)
            block_flops, block_inversions = inner[master, bit]
            flops += [f"{name}/{flop}" for flop in reversed(block_flops)]
            inversions += block_inversions
            net = pins[f"scan_in[{bit}]"]
        elif master.startswith("SDFH"):
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif master.startswith("BUF") or master.startswith("HB"):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            sys.exit(f"{label}: {name} ({master}) is in the chain, neither a scan flop nor a buffer")
    return list(reversed(flops)), inversions


def trace(module, chains, blocks):
    """Every chain of the module: its flops, whether it inverts, and whether it passes through a partition."""
    found, inner = [], {}
    for index in range(chains):
        flops, inversions = walk(module, f"scan_out[{index}]", f"scan_in[{index}]", blocks, f"chain {index}", inner)
        found.append((flops, inversions % 2, any("/" in flop for flop in flops)))
    return found


def scan_flops(module, blocks):
    """Scan flops of the module and of its partitions, (own, in partitions)."""
    own = inside = 0
    for master, _ in module["instances"].values():
        if master in blocks:
            inside += sum(1 for cell, _ in blocks[master]["instances"].values() if cell.startswith("SDFH"))
        elif master.startswith("SDFH"):
            own += 1
    return own, inside


def tie_low(text, flop):
    """The netlist text with the scan input of one flop tied low."""
    head = re.search(rf"^\s*SDFH\w*\s+{re.escape(flop)}\s*\(", text, re.M)
    if head is None:
        sys.exit(f"flop {flop} not found for the cut")
    close = text.index(");", head.start())
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[head.start():close], count=1)
    return text[:head.start()] + cut + text[close:]


def cut_chain(netlist, block_netlists, blocks, flop, out):
    """Copies of the netlists with one flop's SI tied low. A flop in a partition is cut in a renamed copy
    of the partition module that only its own instance uses, so the other partitions still shift."""
    if "/" not in flop:
        path = out / "cut.v"
        path.write_text(tie_low(Path(netlist).read_text(), flop))
        return path, block_netlists
    instance, inner = flop.split("/", 1)
    top_text = Path(netlist).read_text()
    master = next(name for name in blocks if re.search(rf"^\s*{name}\s+{re.escape(instance)}\s*\(", top_text, re.M))
    top_text = re.sub(rf"^(\s*){master}(\s+{re.escape(instance)}\s*\()", rf"\g<1>{master}_cut\2", top_text,
                      count=1, flags=re.M)
    path = out / "cut.v"
    path.write_text(top_text)

    source = blocks[master]["netlist"]
    block_text = Path(source).read_text()
    start = re.search(rf"^module\s+{master}\s*\(", block_text, re.M).start()
    end = block_text.index("endmodule", start) + len("endmodule")
    module = tie_low(block_text[start:end], inner).replace(f"module {master}", f"module {master}_cut", 1)
    copy = out / "cut_block.v"
    copy.write_text(block_text + "\n" + module + "\n")
    return path, [copy if block == source else block for block in block_netlists]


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


def bench(top, ports, chains, length, seed):
    """The testbench: scan_en high, one pattern bit a cycle into every chain, checked at scan_out."""
    rng = random.Random(seed)
    through = sum(1 for _, _, block in chains if block)
    split = through > 0
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clk = 1'b0;", "  always #5 clk = ~clk;", ""]
    connections = []
    for name, (direction, high) in ports.items():
        width = f"[{high}:0] " if high is not None else ""
        if name == "clk":
            connections.append(".clk(clk)")
            continue
        lines.append(f"  logic {width}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {top} dut (" + ", ".join(connections) + ");", ""]
    patterns = []
    for index, (flops, parity, _) in enumerate(chains):
        bits = [rng.randint(0, 1) for _ in range(length)]
        patterns.append(bits)
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam logic [{length - 1}:0] PATTERN{index} = {length}'b{value};")
        lines.append(f"  localparam int LENGTH{index} = {len(flops)};")
        lines.append(f"  logic INVERTS{index} = 1'b{parity};")
    lines += ["", "  int cycle = 0;", "  int errors = 0;", "  int checked = 0;"]
    if split:
        lines += ["  int checked_block = 0;", "  int checked_own = 0;"]
    lines.append("")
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
            *([f"        checked_{'block' if chains[index][2] else 'own'}++;"] if split else []),
            f"        if (scan_out[{index}] !== (PATTERN{index}[cycle - LENGTH{index}] ^ INVERTS{index})) begin",
            f"          errors++;",
            f"          if (errors <= 10) $display(\"chain {index} cycle %0d: scan_out %b, expected %b\", cycle, scan_out[{index}], PATTERN{index}[cycle - LENGTH{index}] ^ INVERTS{index});",
            f"        end",
            f"      end",
            f"      scan_in[{index}] = PATTERN{index}[cycle];",
        ]
    lines += ["      @(posedge clk);", "      cycle++;", "    end"]
    lines.append('    $display("checked %0d bits at scan_out, %0d wrong", checked, errors);')
    if split:
        lines.append('    $display("by level: %0d bits through partition flops on %0d chains, %0d bits through '
                     f'top flops only on %0d chains", checked_block, {through}, checked_own, {len(chains) - through});')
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
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a partition instantiated in the top, compiled with it and traced through")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    blocks = {}
    for netlist in args.block:
        block = parse(netlist)
        blocks[block["name"]] = block
    if not os.environ.get("SIM_COMPILE"):
        sys.exit("set SIM_COMPILE to the simulator command for two-state builds, or run through make")
    module = parse(args.netlist, args.top, blocks)
    chains = trace(module, args.chains, blocks)
    for index, (chain, parity, through) in enumerate(chains):
        where = f", {len([flop for flop in chain if '/' in flop])} of them in partitions" if through else ""
        print(f"chain {index}: {len(chain)} flops{where}, {'inverts' if parity else 'keeps polarity'}")

    # flops of both levels
    on_chain = [flop for chain, _, _ in chains for flop in chain]
    own_on_chain = sum(1 for flop in on_chain if "/" not in flop)
    own, inside = scan_flops(module, blocks)
    flops, total = len(set(on_chain)), own + inside
    if blocks:
        print(f"top flops: {own_on_chain} of {own} on a chain; partition flops: {len(on_chain) - own_on_chain} "
              f"of {inside} on a chain")
    print(f"{flops} of {total} scan flops are on a chain")
    if len(on_chain) != flops:
        print(f"SCAN FAIL: {len(on_chain) - flops} flops are on more than one chain")

    netlist, block_netlists = Path(args.netlist), list(args.block)
    if args.break_chain is not None:
        chain = chains[args.break_chain][0]
        victim = chain[len(chain) // 2]
        netlist, block_netlists = cut_chain(args.netlist, block_netlists, blocks, victim, out)
        print(f"chain {args.break_chain} cut at {victim}: its SI is tied low")

    length = 2 * max(len(chain) for chain, _, _ in chains)
    (out / "scan_tb.sv").write_text(bench(module["name"], module["ports"], chains, length, args.seed))
    models = cell_models(out)
    build = out / "obj"
    sources = [out / "scan_tb.sv", netlist.resolve(), *(Path(block).resolve() for block in block_netlists), models,
               ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv", ROOT / "tb/cells/fakeram_256x64.sv"]
    key = hashlib.sha256(os.environ["SIM_COMPILE"].encode()
                         + b"".join(Path(path).read_bytes() for path in sources)).hexdigest()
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
    passed = run.returncode == 0 and verdicts == ["SCAN PASS"] and flops == total == len(on_chain)
    if flops != total:
        print(f"SCAN FAIL: {total - flops} scan flops are on no chain")
    sys.exit(0 if passed else 1)


def compile_bench(build, sources, jobs, out):
    shutil.rmtree(build, ignore_errors=True)
    command = [*shlex.split(os.environ["SIM_COMPILE"]), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--top-module", "scan_tb", "-j", jobs, "--Mdir", str(build), "-o", "scan_tb", *map(str, sources)]
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / "build.log").write_text(compiled.stdout)
    if compiled.returncode != 0:
        print(compiled.stdout[-3000:])
        sys.exit("scan shift bench did not build")


if __name__ == "__main__":
    main()

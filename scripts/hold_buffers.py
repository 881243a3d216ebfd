#!/usr/bin/env python3
"""Hold buffers of a final netlist, counted by the class of path that they delay."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
HOLD = re.compile(r"^hold\d+$")

CLASSES = ["scan link", "scan port", "functional", "port"]


def lef_areas(paths):
    areas, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def block_ports(lef_paths):
    """Pin directions of the hardened blocks that a top instantiates."""
    ports, classes, name = {}, {}, None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and name not in classes:
                classes[name] = words[1]
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and name:
                ports.setdefault(name, {})[pin] = words[1]
    return {name: pins for name, pins in ports.items() if classes.get(name) == "BLOCK"}


def parse(netlist, top):
    text = Path(netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if header is None:
        sys.exit(f"{netlist}: no module {top}")
    body = text[header.start():text.index("endmodule", header.start())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(connections + ","):
            net = net.strip()
            if net.startswith("{"):
                # a bus pin joined to a concatenation of single bits, most significant first
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                if any(":" in bit for bit in bits):
                    sys.exit(f"{name.strip()}.{pin}: part selects in a concatenation are not read")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances[name.strip()] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and the partition's abstract for a top")
    parser.add_argument("--json", help="write the counts and each buffer tree's endpoints here")
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    blocks = block_ports(args.lef)
    ports, instances = parse(args.netlist, args.top)

    # Bus pins of a partition instance are connected bit by bit or by a concatenation.
    drivers, loads = {}, defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
        else:
            loads[name].append(("port", name, None))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if master in blocks and not master.startswith(("fakeram",)):
                direction = blocks[master].get(pin, blocks[master].get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    sys.exit(f"{name}.{pin}: no such pin in the abstract of {master}")
                is_output = direction == "OUTPUT"
            else:
                is_output = pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))
            (drivers.__setitem__(net, (name, pin, master)) if is_output else loads[net].append((name, pin, master)))

    hold = {name for name in instances if HOLD.match(name)}
    if not hold:
        sys.exit("no hold buffers found: instance names hold<N> expected")

    def root_of(name):
        seen = set()
        while name in hold and name not in seen:
            seen.add(name)
            net = instances[name][1]["A"]
            name = drivers.get(net, ("undriven", net, None))[0]
            if name == "port":
                return drivers[net]
            if name not in hold:
                return drivers[net]
        return ("loop", name, None)

    def sinks_of(name):
        found, stack = [], [name]
        while stack:
            current = stack.pop()
            for load in loads[instances[current][1]["Y"]]:
                (stack.append(load[0]) if load[0] in hold else found.append(load))
        return found

    # A tree is every hold buffer between one driver and its loads.
    trees = defaultdict(set)
    for name in hold:
        root = root_of(name)
        trees[(root[0], root[1])].add(name)

    def endpoint_kind(load):
        instance, pin, master = load
        if instance == "port":
            return "scan port" if pin.startswith("scan_out") else "port"
        if master in blocks and not master.startswith("fakeram"):
            return "scan port" if pin.startswith(("scan_in", "scan_en")) else "port"
        if master.startswith("SDF") and pin == "SI":
            return "scan link"
        return "functional"

    counts, area, endpoint_counts = Counter(), Counter(), Counter()
    details = []
    for (root_instance, root_pin), members in trees.items():
        root_master = instances[root_instance][0] if root_instance in instances else "port"
        from_port = root_instance == "port" or (root_master in blocks and not root_master.startswith("fakeram"))
        sinks = []
        for member in members:
            sinks += [load for load in sinks_of(member) if load not in sinks]
        kinds = Counter(endpoint_kind(load) for load in sinks)
        if from_port and (root_pin.startswith("scan_") or "scan port" in kinds):
            kind = "scan port"
        elif from_port:
            kind = "port"
        elif "scan port" in kinds:
            kind = "scan port"
        elif "port" in kinds:
            kind = "port"
        elif kinds and set(kinds) == {"scan link"}:
            kind = "scan link"
        else:
            kind = "functional"
        counts[kind] += len(members)
        area[kind] += sum(areas.get(instances[member][0], 0.0) for member in members)
        endpoint_counts[kind] += len(sinks)
        details.append({"class": kind, "root": f"{root_instance}/{root_pin}" if root_instance != "port" else root_pin,
                        "buffers": len(members),
                        "endpoints": [f"{i}/{p}" if i != "port" else p for i, p, _ in sinks]})

    flops = sum(1 for master, _ in instances.values() if master.startswith(("SDF", "DFF")))
    cells = sum(1 for name in instances if not instances[name][0].startswith(("FILLER", "TAPCELL", "DECAP")))
    cell_area = sum(areas.get(master, 0.0) for master, _ in instances.values()
                    if not master.startswith(("FILLER", "TAPCELL", "fakeram")) and master not in blocks)
    print(f"{args.top}: {len(hold)} hold buffers, {sum(area.values()):.1f} um2 "
          f"({100 * sum(area.values()) / cell_area:.1f}% of {cell_area:.0f} um2 of cells), "
          f"{cells} cells, {flops} flops")
    print(f"{'class':<12} {'buffers':>8} {'area um2':>9} {'endpoints':>10} {'trees':>6}")
    tree_counts = Counter(detail["class"] for detail in details)
    for kind in CLASSES:
        print(f"{kind:<12} {counts[kind]:>8} {area[kind]:>9.1f} {endpoint_counts[kind]:>10} {tree_counts[kind]:>6}")
    masters = Counter(instances[name][0] for name in hold)
    print("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    if args.json:
        Path(args.json).write_text(json.dumps({"counts": counts, "area": area, "trees": details}, indent=1) + "\n")


if __name__ == "__main__":
    main()

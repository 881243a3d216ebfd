#!/usr/bin/env python3
"""Fan-out check for a register that may lose its reset.

The property runs show that the register holds its reset value in the first cycle
after the partition reset. Before that, while the partition reset is low, a copy
of the RTL without that register's reset may hold another value there than the
RTL. The two designs then reach the same state at the end of the reset only if
no other state element can take that value in during the reset. This script
checks that on the flattened core: every register that the register's value
reaches through logic alone must be a register with a synchronous reset that has
priority over its enable and is driven by the same partition reset, and the
value must reach it only at its data input. It must reach no output, latch,
memory, black box or other state element.

Usage: reset_fanout.py NETLIST.json REGISTER
  NETLIST.json  the core, flattened, with synchronous resets folded into the
                registers (written by tests/formal/run.sh)
  REGISTER      the register's path inside a partition, such as
                u_delay_line.swap_pipe
Exit status 0 when the check holds in all eight partitions, 1 when it does not,
2 when the netlist cannot be read as expected.
"""
import json
import re
import sys

# registers whose reset has priority, and the ports of every state element
RESET_FIRST = {"$sdff", "$sdffe"}
STATE = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff",
    "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr",
    "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit",
    "$meminit_v2", "$ff", "$anyinit",
}
STATIONS = 8


def fail(msg):
    print(f"reset_fanout: {msg}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: reset_fanout.py NETLIST.json REGISTER")
    path, register = sys.argv[1], sys.argv[2]
    with open(path) as f:
        data = json.load(f)
    tops = [m for m, v in data["modules"].items()
            if v.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        fail(f"expected one top module, found {tops}")
    top = data["modules"][tops[0]]
    cells = top["cells"]
    nets = top["netnames"]
    leaf_names = {m for m, v in data["modules"].items() if m != tops[0]}

    # readers of each bit: (cell, port); bits that are top outputs
    readers = {}
    for name, cell in cells.items():
        dirs = cell.get("port_directions")
        if dirs is None:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if dirs.get(port) in ("input", "inout"):
                for b in bits:
                    if isinstance(b, int):
                        readers.setdefault(b, []).append((name, port))
    outputs = set()
    for pname, port in top["ports"].items():
        if port["direction"] in ("output", "inout"):
            outputs.update(b for b in port["bits"] if isinstance(b, int))

    # a readable name for a bit: the deepest net name without a '$' that holds it
    bit_name = {}
    for name, net in nets.items():
        if "$" in name:
            continue
        for i, b in enumerate(net["bits"]):
            if isinstance(b, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{i + net.get('offset', 0)}]"
                rank = (-label.count("."), len(label))
                if b not in bit_name or rank < (-bit_name[b].count("."), len(bit_name[b])):
                    bit_name[b] = label

    def cell_label(name):
        q = [b for b in cells[name]["connections"].get("Q", []) if isinstance(b, int)]
        names = sorted({bit_name.get(b, str(b)).split("[")[0] for b in q})
        return f"{' '.join(names) or name} ({cells[name]['type']})"

    def net_bits(name):
        if name not in nets:
            fail(f"no net named {name}")
        return [b for b in nets[name]["bits"] if isinstance(b, int)]

    status = 0
    for s in range(STATIONS):
        station = f"u_station{s}"
        source = f"{station}.{register}"
        reset_bits = net_bits(f"{station}.rst_q")
        if len(reset_bits) != 1:
            fail(f"{station}.rst_q is not one bit")
        reset = reset_bits[0]
        start = net_bits(source)
        if not start:
            fail(f"{source} has no bits")
        # the register's own cells, found by their outputs
        own = set()
        for name, cell in cells.items():
            if cell["type"] in STATE and any(b in start for b in cell["connections"].get("Q", [])):
                own.add(name)
        if not own:
            fail(f"{source} is not the output of a register")

        seen = set(start)
        todo = list(start)
        reached = {}   # state cell -> set of ports
        problems = []
        while todo:
            bit = todo.pop()
            if bit in outputs:
                problems.append(f"reaches an output of the core (bit {bit})")
            for name, port in readers.get(bit, []):
                cell = cells[name]
                ctype = cell["type"]
                if ctype in STATE:
                    reached.setdefault(name, set()).add(port)
                    continue
                if ctype in leaf_names or not ctype.startswith("$"):
                    problems.append(f"reaches instance {name} ({ctype}) at {port}")
                    continue
                # logic: every output of the cell depends on the input
                for oport, obits in cell["connections"].items():
                    if cell["port_directions"].get(oport) == "output":
                        for b in obits:
                            if isinstance(b, int) and b not in seen:
                                seen.add(b)
                                todo.append(b)
        for name in sorted(reached):
            cell = cells[name]
            ports = reached[name]
            label = cell_label(name)
            if name in own and ports == {"D"}:
                continue
            if ports != {"D"}:
                problems.append(f"reaches {label} at {', '.join(sorted(ports))}")
                continue
            if cell["type"] not in RESET_FIRST:
                problems.append(f"reaches {label}, which has no synchronous reset ahead of its enable")
                continue
            srst = cell["connections"].get("SRST", [])
            polarity = int(str(cell["parameters"].get("SRST_POLARITY", "1")), 2)
            if srst != [reset] or polarity != 0:
                problems.append(f"reaches {label}, whose reset is not {station}.rst_q low")
        readers_found = sorted(cell_label(n) for n in reached if n not in own)
        if problems:
            status = 1
            print(f"FAIL  {source}:")
            for p in problems:
                print(f"  {p}")
        else:
            print(f"pass  {source}: reaches only {len(readers_found)} register(s), "
                  f"each reset by {station}.rst_q: {', '.join(readers_found)}")
    sys.exit(status)


if __name__ == "__main__":
    main()

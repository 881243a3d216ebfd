#!/usr/bin/env python3
"""Copy of a synthesized netlist in which one register has lost its reset, a bad input for the reset check."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from scan_shift import parse

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def register(instances, name):
    """The one flop whose instance name is the RTL register name with the synthesis suffix."""
    found = [instance for instance, (master, _) in instances.items()
             if master.startswith("DFF") and re.fullmatch(rf"\\?{re.escape(name)}\$\w+", instance)]
    if len(found) != 1:
        sys.exit(f"{len(found)} flops named {name}, expected one")
    return found[0]


def released(instances, readers, source):
    """Nets of the reset tree from the flop source, through buffers and inverters, each with its value
    once the reset is released (the source holds the active-low reset, so its QN is then 0)."""
    value = {instances[source][1]["QN"]: 0}
    pending = list(value)
    while pending:
        net = pending.pop()
        for name in readers[net]:
            master, pins = instances[name]
            if re.match(r"(BUF|HB)", master):
                inverts = 0
            elif master.startswith("INV"):
                inverts = 1
            else:
                continue
            if pins["Y"] not in value:
                value[pins["Y"]] = value[net] ^ inverts
                pending.append(pins["Y"])
    return value


def cone(instances, drivers, start, stop):
    """Gates with a Y output in the fan-in of net start, up to flops, ports, macros, adders and the nets in stop."""
    gates, pending = set(), [start]
    while pending:
        net = pending.pop()
        if net in stop or net not in drivers:
            continue
        name = drivers[net]
        master, pins = instances[name]
        if name in gates or master.startswith("DFF") or "Y" not in pins:
            continue
        gates.add(name)
        pending += [net for pin, net in pins.items() if pin not in OUTPUTS]
    return gates


def private_copy(instances, readers, gates, reset):
    """Copies of the cone's gates that the reset reaches, with the reset pins tied to their released
    values. Synthesis shares such gates between registers, so the originals stay for the other readers."""
    reached = {name for name in gates if any(net in reset for pin, net in instances[name][1].items()
                                             if pin not in OUTPUTS)}
    grown = True
    while grown:
        grown = False
        for name in reached.copy():
            for reader in readers[instances[name][1]["Y"]]:
                if reader in gates and reader not in reached:
                    reached.add(reader)
                    grown = True
    renamed = {instances[name][1]["Y"]: f"dropped_reset_{index}" for index, name in enumerate(sorted(reached))}
    copies, ties = [], 0
    for index, name in enumerate(sorted(reached)):
        master, pins = instances[name]
        connections = []
        for pin, net in pins.items():
            if pin in OUTPUTS:
                net = renamed[net]
            elif net in reset:
                net = f"1'b{reset[net]}"
                ties += 1
            else:
                net = renamed.get(net, net)
            connections.append(f".{pin}({net})")
        copies.append(f"  {master} dropped_reset_cell_{index} ({', '.join(connections)});")
    return renamed, copies, ties


def connect(text, name, pin, net):
    """The netlist text with one pin of one instance connected to another net."""
    head = re.search(rf"^\s*\w+\s+{re.escape(name)}\s*\(", text, re.M)
    close = text.index(");", head.start())
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({net})", text[head.start():close], count=1)
    return text[:head.start()] + body + text[close:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True, help="RTL name of the register, such as u_ingress.aligned")
    parser.add_argument("--reset", required=True, help="RTL name of the flop that holds the reset, active low")
    args = parser.parse_args()

    module = parse(args.netlist)
    instances = module["instances"]
    drivers, readers = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                readers[net].append(name)

    victim = register(instances, args.register)
    reset = released(instances, readers, register(instances, args.reset))
    data = instances[victim][1]["D"]
    gates = cone(instances, drivers, data, reset)
    renamed, copies, ties = private_copy(instances, readers, gates, reset)
    if data not in renamed:
        sys.exit(f"the reset does not reach {victim} through its own logic")

    # new nets ahead of the first instance, the copies at the end of the module
    text = Path(args.netlist).read_text()
    text = connect(text, victim, "D", renamed[data])
    first = re.search(r"^\s*wire\s", text, re.M).start()
    wires = "".join(f"  wire {net};\n" for net in renamed.values())
    text = text[:first] + wires + text[first:]
    end = text.index("endmodule", first)
    text = text[:end] + "\n".join(copies) + "\n" + text[end:]

    header = f"// generated by scripts/drop_reset.py from {args.netlist}: {args.register} without its reset\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(header + text)
    print(f"{victim}: {len(copies)} gates of its input logic copied, {ties} reset pins tied to their released values")
    for line in copies:
        print(line)


if __name__ == "__main__":
    main()

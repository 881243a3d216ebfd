#!/usr/bin/env python3
"""Register stages of the broadcast and of the frame strobe and swap, traced through the netlists of both levels."""

import argparse
import re
from pathlib import Path

import views

LIMIT = 5

# The partition's own pipeline puts the corrected sample in bc_out six cycles after the
# smp_data port register. The delay line passes it through its SRAM, so this count cannot
# be traced as register stages and is taken as the RTL states it.
BC_OUT_CYCLE = 6

CHAIN_INPUTS = re.compile(r"(g_chain\[\d+\]\.u_lag_chain\.taps\[0\]|u_own_delay\.line\[0\])\[\d+\]")
DUMP_POINTS = re.compile(r"g_chain\[\d+\]\.u_lag_chain\.restart")
MASKS = re.compile(r"g_chain\[\d+\]\.u_lag_chain\.valid\[\d+\]")
STROBE_SOURCE = "u_ingress.strobe"
SWAP_SOURCE = "u_control.swap"


def inputs(level=None):
    synthesized = [views.synthesized("xf_station"), views.synthesized("xf_core")]
    pairs = [synthesized]
    layout = []
    for level_name, netlist in zip(("xf_station", "xf_core"), synthesized):
        placed = [path for path in views.layout_files(level_name, ["6_final.v", "3_place.v"]) if path.is_file()]
        layout.append(views.latest(placed, "layout netlist") if placed else netlist)
    if layout != synthesized:
        pairs.append(layout)
    return {"pairs": pairs}


def station_index(name):
    return int(re.search(r"(\d+)$", name).group(1))


def registers(reached, pattern):
    return {key[1]: depths for key, depths in reached.items()
            if key[0] == "register" and pattern.fullmatch(views.register_name(key[1]))}


def broadcast(station, core, partitions):
    # bc_out must come straight from registers, which are stage 0
    for net in station.port_nets_of("bc_out"):
        found = station.sources(net)
        if not found or any(kind != "register" for kind, _ in found):
            return False, f"{net} is not registered in the partition", None

    inward = {net: registers(station.stages([net], LIMIT), CHAIN_INPUTS) for net in station.port_nets_of("bc_in")}
    everyone = set().union(*(set(found) for found in inward.values()))
    if not everyone:
        return False, "no chain input register found in the partition", None

    totals, covered = {}, {}
    for source in partitions:
        for net in core.port_nets(source, "bc_out"):
            for (target, pin), depths in core.stages([net], LIMIT).items():
                if target not in partitions or not pin.startswith("bc_in["):
                    continue
                for register, inner in inward[pin].items():
                    totals.setdefault((source, target), set()).update(a + b for a in depths for b in inner)
                    covered.setdefault((source, target), set()).add(register)

    pairs = len(partitions) ** 2
    complete = [pair for pair in totals if covered[pair] == everyone]
    stages = set().union(*totals.values()) if totals else set()
    ok = len(complete) == pairs and len(stages) == 1 and max(stages) <= LIMIT
    text = (f"broadcast {'/'.join(map(str, sorted(stages))) or 'none'} stages at {len(complete)} of {pairs} pairs "
            f"to all {len(everyone)} chain inputs")
    return ok, text, min(stages) if len(stages) == 1 else None


def strobe(station, core, partitions, source_name, port, pattern):
    sources = [instance for instance, (master, _) in core.netlist.instances.items()
               if views.SEQUENTIAL.match(master) and views.register_name(instance) == source_name]
    if len(sources) != 1:
        return False, f"{len(sources)} registers named {source_name} in the top", None
    arrival = {}
    for (target, pin), depths in core.stages(core.outputs[sources[0]], LIMIT).items():
        if target in partitions and pin == port:
            arrival[target] = min(depths)

    inside = station.stages([port], BC_OUT_CYCLE + LIMIT + 2)
    every = [min(depths) for key, depths in inside.items() if key[0] == "register"]
    acting = {min(depths) for depths in registers(inside, pattern).values()}
    if not every or len(acting) != 1:
        return False, f"{port} reaches {'no' if not acting else 'unequal'} {pattern.pattern} registers", None

    # counted from the port register, as the partition's frame phase counts
    port_register = min(every)
    act = acting.pop() - port_register
    hop = {depth + port_register for depth in arrival.values()}
    ok = len(arrival) == len(partitions) and len(hop) == 1 and max(hop) <= LIMIT
    text = (f"{port} {'/'.join(map(str, sorted(hop))) or 'none'} stages to the port register at "
            f"{len(arrival)} of {len(partitions)} partitions, acting at cycle {act}")
    return ok, text, act


def lanes_meet(core, partitions):
    """Samples and strobe must reach the partitions' port registers in the same cycle."""
    lane_data = [net for net in core.netlist.ports if net.startswith("lane_data[")]
    strobe = {target: min(depths) for (target, pin), depths in core.stages(["lane_frame"], LIMIT).items()
              if target in partitions and pin == "frm_strobe"}
    samples = {target: min(depths) for (target, pin), depths in core.stages(lane_data, LIMIT).items()
               if target in partitions and pin.startswith("smp_data")}
    stages = set(strobe.values()) | set(samples.values())
    ok = len(strobe) == len(samples) == len(partitions) and len(stages) == 1
    return ok, f"lanes and frame mark {'/'.join(map(str, sorted(stages)))} stages to the partitions' port registers"


def trace(station_path, core_path):
    station_netlist = views.read_netlist(station_path, "xf_station")
    core_netlist = views.read_netlist(core_path, "xf_core")
    station = views.Circuit(station_netlist)
    core = views.Circuit(core_netlist, blocks={"xf_station": station_netlist.ports})
    partitions = sorted((instance for instance, (master, _) in core_netlist.instances.items() if master == "xf_station"),
                        key=station_index)

    ok, text, stages = broadcast(station, core, partitions)
    parts = [text]

    # Dumps and masking act where the first sample of the frame reaches the chain inputs.
    chain_cycle = BC_OUT_CYCLE + stages if stages is not None else None
    for source, port, pattern in ((STROBE_SOURCE, "frm_strobe", DUMP_POINTS), (SWAP_SOURCE, "frm_swap", MASKS)):
        reached, text, act = strobe(station, core, partitions, source, port, pattern)
        if None not in (act, chain_cycle) and act != chain_cycle:
            text += f", not at the chain inputs' cycle {chain_cycle}"
        parts.append(text)
        ok = ok and reached and act == chain_cycle
    meet = lanes_meet(core, partitions)
    parts.append(meet[1])
    ok = ok and meet[0]
    return ok, "; ".join(parts)


def check(pairs):
    verdicts, texts, sources = [], {}, []
    for station_path, core_path in pairs:
        ok, text = trace(station_path, core_path)
        verdicts.append(ok)
        texts.setdefault(text, []).append(f"{Path(station_path).name} + {Path(core_path).name}")
        sources += [station_path, core_path]

    figure = " | ".join(f"{text} ({', '.join(names)})" for text, names in texts.items())
    figure += f"; limit {LIMIT} stages, bc_out at cycle {BC_OUT_CYCLE}"
    return views.judge(all(verdicts), figure, list(dict.fromkeys(sources)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("station", help="the partition's netlist")
    parser.add_argument("core", help="the top's netlist, with the partition as a black box")
    arguments = parser.parse_args()
    views.report_alone(views.measure(check, [(arguments.station, arguments.core)]))


if __name__ == "__main__":
    main()

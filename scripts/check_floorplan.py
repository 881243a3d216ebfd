#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

STATION_UTILIZATION = 0.56
STATION_ASPECT = 2.5
X_GRID = 0.432
Y_GRID = 8.64
SRAM = "fakeram_256x64"
SRAM_SIZE = (16.72, 42.0)
SPINE = 30.0
CHANNEL = 6.0
END_STRIP = 4.0
WEST_PORTS = ("clk", "rst_n", "lane_", "scan_")
EAST_PORTS = ("cmd_", "res_")
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failed += 1


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
        name = entry.split()[0].replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = {"layers": set(layers), "use": use.group(1) if use else "SIGNAL",
                      "x": int(placed.group(1)) / scale if placed else None,
                      "y": int(placed.group(2)) / scale if placed else None}

    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for entry in found.group(1).split(";"):
            if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    blockages.append([int(v) / scale for v in box])
    return die, components, pins, blockages


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def flow_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def signal_pins(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_scan(report, components, chains_path, chain_count):
    plain = [name for name, item in components.items() if re.match(r"DFF|DHL|DLL", item["master"])]
    scan = [name for name, item in components.items() if item["master"].startswith("SDFH")]
    report.check(not plain, f"every flop is a scan flop ({len(scan)} SDFH, {len(plain)} others)")
    text = Path(chains_path).read_text()
    lengths = [int(count) for count in re.findall(r"^chain \d+ \S+ \S+ (\d+)$", text, re.M)]
    report.check(len(lengths) == chain_count, f"{len(lengths)} scan chains, {chain_count} planned")
    if lengths:
        report.check(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
                     f"chains of about equal length ({min(lengths)} to {max(lengths)} flops)")
        report.check(sum(lengths) == len(scan), f"the chains hold every scan flop ({sum(lengths)} of {len(scan)})")


def check_layers(report, level, settings):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())["routing"]
    report.check(settings.get("MAX_ROUTING_LAYER") == limits["top_layer"],
                 f"signals route up to {settings.get('MAX_ROUTING_LAYER')}, the limit is {limits['top_layer']}")
    grid = (ROOT / "flow" / level / "grid.tcl").read_text()
    found = re.search(r"define_pdn_grid -name core -pins (\S+)", grid)
    supply = found.group(1) if found else None
    planned = "M6" if level == "xf_station" else limits["top_supply_layer"]
    report.check(supply == planned, f"supply pins on {supply}, planned on {planned}")


def station(args, report):
    die, components, pins, _ = read_def(args.def_file)
    outline = json.loads(Path(args.outline).read_text())
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    report.check(on_grid(width, X_GRID) and on_grid(height, Y_GRID),
                 f"outline {width:.3f} x {height:.3f} um on the {X_GRID} x {Y_GRID} um grid")
    report.check(near(height / width, STATION_ASPECT, 0.15), f"aspect 1:{height / width:.2f}, planned 1:{STATION_ASPECT}")
    start = (outline["cell_area"] + outline["macro_area"]) / (width * height)
    report.check(near(start, STATION_UTILIZATION, 0.01), f"starting utilization {100 * start:.1f}%, planned 56%")
    sizes = lef_sizes(args.lef) if args.lef else {}
    placed = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                 for item in components.values() if item["master"] in sizes)
    if sizes:
        print(f"info  placed utilization {100 * placed / (width * height):.1f}% (cells, taps and macros)")

    # macros
    srams = {name: item for name, item in components.items() if item["master"] == SRAM}
    report.check(len(srams) == 2, f"{len(srams)} SRAMs, 2 planned")
    for name, item in srams.items():
        delay = "delay" in name.lower()
        where = (0.0, height - SRAM_SIZE[1]) if delay else (width - SRAM_SIZE[0], height - SRAM_SIZE[1])
        orient = "MY" if delay else "R0"
        corner = "north-west" if delay else "north-east"
        report.check(near(item["x"], where[0], 0.001) and near(item["y"], where[1], 0.001),
                     f"{name} flush in the {corner} corner at ({item['x']:.3f}, {item['y']:.3f})")
        report.check(ORIENT.get(item["orient"]) == orient, f"{name} placed {ORIENT.get(item['orient'])}, planned {orient}")
        report.check(item["status"] == "FIXED", f"{name} is {item['status']}")

    # pins
    signals = signal_pins(pins)
    off_edge = [name for name, pin in signals.items() if pin["y"] is None or pin["y"] > 0.2]
    report.check(not off_edge, f"all {len(signals)} signal pins on the south edge" + (f" (not: {', '.join(off_edge[:5])})" if off_edge else ""))
    layers = set().union(*(pin["layers"] for pin in signals.values()))
    report.check(layers == {"M5"}, f"signal pins on {', '.join(sorted(layers))}, planned M5")
    clock = signals.get("clk")
    report.check(clock is not None and near(clock["x"], width / 2, 0.5),
                 f"clk at x = {clock['x'] if clock else 'none'}, the middle of the edge is {width / 2:.3f}")
    report.check(any("M6" in pin["layers"] for pin in pins.values() if pin["use"] == "POWER"), "supply pins on M6")

    check_scan(report, components, args.chains, 4)
    check_layers(report, "xf_station", flow_settings(args.config))


def core(args, report):
    die, components, pins, blockages = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    sizes = lef_sizes(args.lef)
    part_width, part_height = sizes["xf_station"]

    # partitions
    stations = {}
    for name, item in components.items():
        if item["master"] == "xf_station":
            stations[int(re.search(r"(\d+)\D*$", name).group(1))] = (name, item)
    report.check(sorted(stations) == list(range(8)), f"{len(stations)} partitions, 8 planned")
    upper = [stations[i][1] for i in range(4) if i in stations]
    lower = [stations[i][1] for i in range(4, 8) if i in stations]
    for index, (name, item) in sorted(stations.items()):
        orient = "R0" if index < 4 else "MX"
        report.check(ORIENT.get(item["orient"]) == orient, f"{name} placed {ORIENT.get(item['orient'])}, planned {orient}")
        report.check(item["status"] == "FIXED", f"{name} is {item['status']}")
    for row, label in ((upper, "upper"), (lower, "lower")):
        xs = [item["x"] for item in row]
        report.check(xs == sorted(xs), f"{label} row in station order from west to east")
        if len(xs) == 4:
            gaps = [xs[i + 1] - xs[i] - part_width for i in range(3)]
            report.check(all(near(gap, CHANNEL, 0.2) for gap in gaps), f"{label} row channels {', '.join(f'{g:.3f}' for g in gaps)} um")
            ends = [xs[0] - die[0], die[2] - xs[-1] - part_width]
            report.check(all(near(end, END_STRIP, 0.2) for end in ends), f"{label} row end strips {ends[0]:.3f} and {ends[1]:.3f} um")
    if upper and lower:
        spine = (min(item["y"] for item in upper), max(item["y"] for item in lower) + part_height)
        report.check(near(spine[0] - spine[1], SPINE, 1.0), f"spine {spine[0] - spine[1]:.3f} um high, planned about {SPINE}")
    else:
        spine = (die[3], die[1])

    # keep-outs over channels and end strips
    strips = []
    for row in (upper, lower):
        if len(row) != 4:
            continue
        low, high = row[0]["y"], row[0]["y"] + part_height
        edges = [die[0]] + [x for item in row for x in (item["x"], item["x"] + part_width)] + [die[2]]
        strips += [(edges[i], low, edges[i + 1], high) for i in range(0, len(edges), 2)]
    covered = lambda s: any(b[0] <= s[0] + 1e-3 and b[1] <= s[1] + 1e-3 and b[2] >= s[2] - 1e-3 and b[3] >= s[3] - 1e-3 for b in blockages)
    open_strips = [s for s in strips if not covered(s)]
    report.check(strips and not open_strips, f"hard placement blockages over all {len(strips)} channels and end strips")
    inside = [name for name, item in components.items() if item["master"] != "xf_station"
              and any(s[0] <= item["x"] < s[2] and s[1] <= item["y"] < s[3] for s in strips)]
    report.check(not inside, f"no cell in a channel or end strip" + (f" (found {len(inside)}, such as {inside[0]})" if inside else ""))

    # pins
    signals = signal_pins(pins)
    wrong = []
    for name, pin in signals.items():
        side = "west" if name.startswith(WEST_PORTS) else "east" if name.startswith(EAST_PORTS) else None
        edge = die[0] if side == "west" else die[2]
        if side is None or pin["x"] is None or not near(pin["x"], edge, 0.2) or not spine[1] <= pin["y"] <= spine[0]:
            wrong.append(name)
    report.check(not wrong, f"all {len(signals)} signal pins on their edge within the spine" + (f" (not: {', '.join(wrong[:5])})" if wrong else ""))
    layers = set().union(*(pin["layers"] for pin in signals.values()))
    report.check(layers <= {"M4", "M6"}, f"signal pins on {', '.join(sorted(layers))}, planned M4 and M6")

    check_scan(report, components, args.chains, 4)
    check_layers(report, "xf_core", flow_settings(args.config))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["xf_station", "xf_core"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--outline", required=True, help="outline.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--chains", required=True, help="scan chain list of the stitching step")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs for cell and block sizes")
    args = parser.parse_args()
    report = Report()
    try:
        (station if args.level == "xf_station" else core)(args, report)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        report.check(False, f"check could not run: {error!r}")
    print(f"{args.level}: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()

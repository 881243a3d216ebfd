#!/usr/bin/env python3
"""Outlines of the station partition and of the core, from the synthesized netlists."""

import argparse
import json
import re
from collections import Counter
from pathlib import Path

ROW = 0.27

# Width on 8 sites and 9 M5 tracks (0.054 and 0.048 um), height on 32 rows and 135 M6
# tracks (0.27 and 0.064 um), so that every copy, mirrored or not, lands on the same rows
# and tracks of the core.
X_GRID = 0.432
Y_GRID = 8.64

STATION_UTILIZATION = 0.56
STATION_ASPECT = 2.5   # height over width

# The partition outline, frozen at RTL freeze (plan, Sizing): 153 x 0.432 um by 18 x 8.64 um.
# The top follows from it, 290.304 x 341.01 um.
STATION_WIDTH = 66.096
STATION_HEIGHT = 155.52

SPINE = 30.0           # between the two rows of partitions
CHANNEL = 6.0          # between partitions of a row
END_STRIP = 4.0        # west and east of each row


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


def netlist_masters(path, top):
    """Count leaf instances of the top module by master name."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M).start()
    end = text.index("endmodule", start)
    body = text[start:end]
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M | re.S)
    return Counter(master for master, _ in found if master not in ("module", "input", "output", "wire", "inout"))


def scan_twin(master):
    return re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def areas(masters, sizes, blocks):
    cells = macros = 0.0
    for master, count in masters.items():
        if master in blocks:
            width, height = blocks[master]
            macros += count * width * height
        elif scan_twin(master) in sizes:
            width, height = sizes[scan_twin(master)]
            cells += count * width * height
        else:
            raise SystemExit(f"no LEF size for {master}")
    return cells, macros


def derive(cells, macros):
    """The grid outline that the plan's Sizing section derived once, at RTL freeze.

    Of the grid outlines within half a point of 56% and 0.15 of 1:2.5, the one that makes
    the core smallest is taken; its area counts sixteen times on the die. The layout no
    longer calls this: python3 flow/common/floorplan.py xf_station NETLIST OUT --derive shows
    what it would pick today.
    """
    target = (cells + macros) / STATION_UTILIZATION
    best = None
    for rows in range(1, 200):
        height = round(rows * Y_GRID, 4)
        width = snap(target / height, X_GRID)
        utilization = (cells + macros) / (width * height)
        core_area = (4 * width + 2 * END_STRIP + 3 * CHANNEL) * (2 * height + SPINE)
        if abs(utilization - STATION_UTILIZATION) > 0.005 or abs(height / width - STATION_ASPECT) > 0.15:
            continue
        if best is None or core_area < best[0]:
            best = (core_area, width, height)
    if best is None:
        raise SystemExit("no grid outline within the sizing tolerances")
    return best[1], best[2]


def station(args):
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist, "xf_station")
    blocks = {name: sizes[name] for name in masters if name.startswith("fakeram")}
    cells, macros = areas(masters, sizes, blocks)
    if args.derive:
        width, height = derive(cells, macros)
    else:
        width, height = STATION_WIDTH, STATION_HEIGHT
    # The starting utilization is reported from today's synthesis; the target check holds it
    # to 56%, so a drift of the synthesized area shows as a failing check, not as a new die.
    utilization = (cells + macros) / (width * height)

    outline = {
        "level": "xf_station",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "width": width,
        "height": height,
        "cell_area": round(cells, 1),
        "macro_area": round(macros, 1),
        "utilization": round(utilization, 4),
        "aspect": round(height / width, 3),
        "flops": sum(count for master, count in masters.items() if master.startswith("DFFHQN")),
        "cells": sum(masters.values()),
    }
    write(outline, args.output)


def core(args):
    part = json.loads(Path(args.station).read_text())
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist, "xf_core")
    blocks = {"xf_station": (part["width"], part["height"])}
    cells, macros = areas(masters, sizes, blocks)

    end_strip = snap(END_STRIP, X_GRID)
    channel = snap(CHANNEL, X_GRID)
    spine = snap(SPINE, ROW)
    width = round(2 * end_strip + 4 * part["width"] + 3 * channel, 4)
    height = round(2 * part["height"] + spine, 4)

    # upper row R0 (stations 0 to 3), lower row MX (4 to 7), west to east
    stations = []
    for index in range(8):
        column = index % 4
        x = round(end_strip + column * (part["width"] + channel), 4)
        y = round(part["height"] + spine, 4) if index < 4 else 0.0
        stations.append({"index": index, "x": x, "y": y, "orient": "R0" if index < 4 else "MX"})

    keepouts = [[0.0, 0.0, end_strip, part["height"]], [width - end_strip, 0.0, width, part["height"]],
                [0.0, height - part["height"], end_strip, height], [width - end_strip, height - part["height"], width, height]]
    for column in range(3):
        x = end_strip + (column + 1) * part["width"] + column * channel
        keepouts.append([round(x, 4), 0.0, round(x + channel, 4), part["height"]])
        keepouts.append([round(x, 4), round(height - part["height"], 4), round(x + channel, 4), height])

    keepouts = [[round(value, 4) for value in box] for box in keepouts]
    spine_box = [0.0, part["height"], width, round(part["height"] + spine, 4)]
    outline = {
        "level": "xf_core",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "width": width,
        "height": height,
        "spine": spine_box,
        "channel": channel,
        "end_strip": end_strip,
        "stations": stations,
        "keepouts": keepouts,
        "cell_area": round(cells, 1),
        "macro_area": round(macros, 1),
        "spine_utilization": round(cells / ((spine_box[3] - spine_box[1]) * width), 4),
        "cells": sum(count for master, count in masters.items() if master != "xf_station"),
        "flops": sum(count for master, count in masters.items() if master.startswith("DFFHQN")),
    }
    write(outline, args.output)


def tcl(value):
    """A Tcl word for a number, a list or a dict of the outline."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return str(value)


def write(outline, path):
    Path(path).write_text(json.dumps(outline, indent=2) + "\n")
    Path(path).with_suffix(".tcl").write_text(f"set outline {tcl(outline)}\n")
    print(json.dumps(outline, indent=2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["xf_station", "xf_core"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--station", help="outline of the partition, for the core")
    parser.add_argument("--derive", action="store_true",
                        help="derive the partition outline from the synthesized area instead of the frozen one")
    args = parser.parse_args()
    (station if args.level == "xf_station" else core)(args)


if __name__ == "__main__":
    main()

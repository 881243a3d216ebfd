#!/usr/bin/env python3
"""Writes the pin plan document from the routed partition's abstract and the routed top's DEF."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

sys.path.append(str(Path(__file__).resolve().parent / "targets"))

import views  # noqa: E402

ROOT = views.ROOT
STATION_LEF = ROOT / "build/flow/xf_station/views/xf_station.lef"
CORE_DEF = ROOT / "build/flow/xf_core/orfs/results/asap7/xf_core/base/6_final.def"
STATION_BUDGETS = ROOT / "signoff/xf_station.toml"
CORE_BUDGETS = ROOT / "signoff/xf_core.toml"
OUTPUT = ROOT / "doc/pin_plan.rst"

# interfaces of the partition's ports, in edge order
STATION_INTERFACES = [
    ("broadcast out", ["bc_out"]),
    ("broadcast in", ["bc_in"]),
    ("reset", ["rst_n"]),
    ("identity", ["station_id"]),
    ("frame", ["frm_strobe", "frm_swap"]),
    ("samples", ["smp_data"]),
    ("register bus", ["reg_wen", "reg_addr", "reg_wdata"]),
    ("clock", ["clk"]),
    ("readout request", ["rd_en", "rd_addr"]),
    ("readout data", ["rd_valid", "rd_data"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
]

CORE_INTERFACES = [
    ("clock", ["clk"]),
    ("reset", ["rst_n"]),
    ("station lanes", ["lane_data", "lane_frame"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
    ("command stream", ["cmd_tdata", "cmd_tvalid", "cmd_tlast", "cmd_tready"]),
    ("result stream", ["res_tdata", "res_tvalid", "res_tlast", "res_tready"]),
]

TIE = re.compile(r"^TIE(HI|LO)")


class Failed(Exception):
    pass


def base(name):
    return name.split("[")[0]


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def interface_of(name, interfaces):
    for label, ports in interfaces:
        if base(name) in ports:
            return label
    raise Failed(f"port {name} belongs to no interface")


# budgets

def timing_settings(path):
    """Clocks and port groups of a sign-off configuration with the files it includes."""
    path = Path(path)
    if not path.is_file():
        raise Failed(f"no sign-off configuration at {path}")
    settings = tomllib.loads(path.read_text())
    clocks = settings.get("timing", {}).get("clock", [])
    groups = settings.get("timing", {}).get("port", [])
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_clocks, more_groups = timing_settings(ROOT / name)
        clocks, groups = clocks + more_clocks, groups + more_groups
    return clocks, groups


def port_budget(groups, name, direction, mode):
    """(min, max) external delay in ps of one port in one mode: the first group that names it,
    as the sign-off command reads them; None where no group does."""
    key = "input_ns" if direction == "INPUT" else "output_ns"
    for group in groups:
        if key not in group or mode not in group.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base(name), pattern)
               for pattern in group["name"]):
            low, high = group[key]
            return round(low * 1000), round(high * 1000)
    return None


def budget_text(groups, clocks, name, direction, mode):
    if name in {clock["name"] for clock in clocks}:
        return "clock"
    budget = port_budget(groups, name, direction, mode)
    return f"{budget[1]:,} / {budget[0]}" if budget else "none"


# where the files come from

def checkout_of(path):
    """The checkout whose build folder holds a file, without following the build link."""
    path = Path(path).absolute()
    for parent in path.parents:
        if parent.name == "build":
            return parent.parent, parent
    return None, None


def run_of(path):
    """The run that made a file: the first line of the whole sign-off where it ran in that
    build, or else the commit that the build's checkout holds now."""
    checkout, build = checkout_of(path)
    if checkout is None:
        return "unknown, outside a checkout's build folder"
    summary = build / "signoff_all" / "summary.txt"
    first = summary.read_text().splitlines()[:1] if summary.is_file() else []
    if first and first[0].startswith("make signoff at"):
        return first[0]
    commit = subprocess.run(["git", "-C", str(checkout), "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True)
    return f"a build of the checkout now at {commit.stdout.strip() or 'an unknown commit'}"


def stamp(path):
    when = datetime.fromtimestamp(Path(path).stat().st_mtime, timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M UTC")


def shown(path):
    """A file by its path inside its checkout, since the checkouts differ between runs."""
    checkout, _ = checkout_of(path)
    return str(Path(path).absolute().relative_to(checkout)) if checkout else str(path)


# reStructuredText

def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


# pins

def ranges(pins, position):
    """Rows of pins in edge order. Bits of one bus join a row where they stand on one layer at
    one pitch, in index order, taking every bit or (between another layer's bits) every second."""
    runs = {}
    for name in sorted(pins, key=position):
        key = (base(name), pins[name]["layer"], pins[name]["direction"], bit(name) is None)
        runs.setdefault(key, []).append(name)
    rows = []
    for key, names in runs.items():
        current = None
        for name in names:
            if current and key[3] is False:
                previous = current["pins"][-1]
                step = bit(name) - bit(previous)
                pitch = round(position(name) - position(previous), 4)
                if step in (1, -1, 2, -2) and (len(current["pins"]) == 1 or
                                               (step == current["step"] and pitch == current["pitch"])):
                    current["pins"].append(name)
                    current["step"], current["pitch"] = step, pitch
                    continue
            current = {"pins": [name], "step": None, "pitch": None}
            rows.append(current)

    # a short run reads more easily bit by bit
    single = []
    for row in rows:
        if len(row["pins"]) < 4:
            single += [{"pins": [name], "step": None, "pitch": None} for name in row["pins"]]
        else:
            single.append(row)
    return sorted(single, key=lambda row: position(row["pins"][0]))


def range_name(row):
    first, last = row["pins"][0], row["pins"][-1]
    if first == last:
        return f"``{first}``"
    name = f"``{base(first)}[{bit(first)}:{bit(last)}]``"
    if abs(row["step"]) == 2:
        name += ", even bits" if bit(first) % 2 == 0 else ", odd bits"
    return name


def offsets(row, position):
    first, last = position(row["pins"][0]), position(row["pins"][-1])
    return f"{first:.3f}" if len(row["pins"]) == 1 else f"{first:.3f} to {last:.3f}"


def lef_pins(abstract):
    station = views.station_abstract(abstract)
    pins = {}
    for name in station.signal_pins():
        shape = station.pins[name]
        if not shape["rects"]:
            raise Failed(f"partition pin {name} has no shape")
        rect = shape["rects"][0]
        layers = re.findall(r"LAYER\s+(\S+)", pin_text(abstract, name))
        pins[name] = {"direction": shape["direction"], "layer": layers[0] if layers else "?",
                      "rect": rect, "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2}
    return station, pins


def pin_text(path, name):
    text = Path(path).read_text()
    start = text.index(f"PIN {name}\n")
    return text[start:text.index(f"END {name}", start)]


def def_pins(path):
    """Signal pins of a DEF with their layer and placed centre."""
    pins, statement, inside = {}, [], False
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END PINS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            name = re.match(r"-\s+(\S+)", text).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
            if not layer or not placed:
                raise Failed(f"top pin {name} has no placed shape")
            if placed.group(3) != "N":
                raise Failed(f"top pin {name} is placed {placed.group(3)}, which this script does not turn")
            x0, y0, x1, y1 = (int(value) / 1000 for value in layer.groups()[1:])
            x, y = int(placed.group(1)) / 1000, int(placed.group(2)) / 1000
            pins[name] = {"direction": direction.group(1) if direction else "INPUT", "layer": layer.group(1),
                          "x": x + (x0 + x1) / 2, "y": y + (y0 + y1) / 2}
    return pins


# the top's nets, from a partition pin to the register or top pin at the other end

class Spine:

    def __init__(self, layout, station):
        self.layout = layout
        self.library = dict(views.cell_library(), xf_station=station)
        self.net_of = {}
        for net, terminals in layout.nets.items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def master(self, component):
        name = self.layout.components[component].master
        if name not in self.library:
            raise Failed(f"no LEF for {name}")
        return self.library[name]

    def where(self, terminal):
        component, pin = terminal
        if component == "PIN":
            found = self.layout.pins[pin]
            return found["x"], found["y"]
        item, master = self.layout.components[component], self.master(component)
        rects = master.pins.get(pin, {}).get("rects") if master.block else None
        box = views.placed_rect(item, master.size, rects[0]) if rects else views.placed_box(item, master.size)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def drives(self, terminal):
        component, pin = terminal
        if component == "PIN":
            return self.layout.pins[pin]["direction"] == "INPUT"
        return self.master(component).pins.get(pin, {}).get("direction") == "OUTPUT"

    def kind(self, component):
        if component == "PIN":
            return "top pin"
        master = self.master(component)
        if master.block:
            return "block"
        if TIE.match(master.name):
            return "tie"
        if views.SEQUENTIAL.match(master.name):
            return "register"
        return "logic"

    def ends(self, terminal, upstream, seen=None):
        """Registers, top pins, blocks and ties at the far end of a pin's paths through logic."""
        seen = set() if seen is None else seen
        found = []
        net = self.net_of.get(terminal)
        if net is None or net in seen:
            return found
        seen.add(net)
        for other in self.layout.nets[net]:
            if other == terminal or self.drives(other) != upstream:
                continue
            kind = self.kind(other[0])
            if kind != "logic":
                found.append((kind, other))
                continue
            direction = "INPUT" if upstream else "OUTPUT"
            for pin in self.master(other[0]).signal_pins(direction):
                if (other[0], pin) in self.net_of:
                    found += self.ends((other[0], pin), upstream, seen)
        return found


def owner(terminal):
    """The spine unit of a register (its instance path's first part), or the top pin's name."""
    component, pin = terminal
    if component == "PIN":
        return f"{base(pin)} pin"
    return component.split(".")[0].split("/")[0] if "." in component else "xf_core"


def wires(layout, station, pins):
    """For each copy and interface the longest and shortest Manhattan distance in um from a pin
    to its far end, with the units at those ends; and the pins that the top ties."""
    spine = Spine(layout, station)
    copies = sorted(name for name, item in layout.components.items() if item.master == "xf_station")
    found, tied = {}, set()
    for copy in copies:
        for name, pin in pins.items():
            terminal = (copy, name)
            interface = interface_of(name, STATION_INTERFACES)
            if interface == "clock":
                continue
            if terminal not in spine.net_of:
                raise Failed(f"{copy} {name} is not connected in the top")
            ends = spine.ends(terminal, upstream=pin["direction"] == "INPUT")
            if not ends:
                raise Failed(f"{copy} {name} reaches no register or top pin")
            if all(kind == "tie" for kind, _ in ends):
                tied.add(name)
                continue
            start = spine.where(terminal)
            lengths = []
            for kind, end in ends:
                if kind == "tie":
                    continue
                x, y = spine.where(end)
                lengths.append((abs(x - start[0]) + abs(y - start[1]), owner(end)))
            entry = found.setdefault((copy, interface), {"long": 0.0, "short": None, "owners": set()})
            length = max(length for length, _ in lengths)
            entry["long"] = max(entry["long"], length)
            entry["short"] = length if entry["short"] is None else min(entry["short"], length)
            entry["owners"].update(name for _, name in lengths)
    return copies, found, tied


# the document

def write(abstract, layout_path, station_budgets, core_budgets, output):
    for path in (abstract, layout_path):
        if not Path(path).is_file():
            raise Failed(f"no file at {path}")
    station, pins = lef_pins(abstract)
    width, height = station.size
    layout = views.read_def(layout_path, with_nets=True)
    top_pins = def_pins(layout_path)
    station_clocks, station_groups = timing_settings(station_budgets)
    core_clocks, core_groups = timing_settings(core_budgets)

    lines = heading("Wodonga-XF pin plan", "=")
    lines += [
        "This document is generated by ``scripts/pin_plan.py`` (``make pin-plan``) from the",
        "routed partition's abstract and the routed top's DEF, with the port budgets of the",
        "sign-off configurations. It must be generated again whenever either layout changes.",
        "",
    ]
    lines += table(["File", "Written", "Run"],
                   [[f"``{shown(path)}``", stamp(path), run_of(path)]
                    for path in (abstract, layout_path)])
    lines.append("")

    # partition pins
    edges = {round(pin["rect"][1], 3) for pin in pins.values()}
    if edges != {0.0}:
        raise Failed(f"partition pins stand off the south edge of the master (y = {sorted(edges)})")
    layers = sorted({pin["layer"] for pin in pins.values()})
    lines += heading("Partition pins", "-")
    lines += [
        f"The partition ``xf_station`` is {width:g} x {height:g} um. All of its {len(pins)} signal",
        f"pins lie on the south edge of the master on {', '.join(layers)}. The offset is the x of the",
        "pin's centre from the master's origin.",
    ]
    rows_of_pins = ranges(pins, lambda name: pins[name]["x"])
    example = next((row for row in rows_of_pins if len(row["pins"]) > 1), None)
    if example:
        first = example["pins"][0]
        start = pins[first]["x"] - bit(first) * example["pitch"] / example["step"]
        lines.append(f"Bus bits on one pitch share a row, so bit i of {range_name(example)} lies at "
                     f"{start:.3f} + {example['pitch'] / example['step']:.3f} i.")
    lines += [
        "",
        "The budgets are the external delays of the partition's constraints, max / min in ps.",
        "An input budget is the time from the partition's mean clock arrival to the data at the",
        "pin. An output budget is what the top needs from the pin to its register, setup included.",
        "",
    ]
    rows = []
    for row in rows_of_pins:
        name, first = row["pins"][0], pins[row["pins"][0]]
        rows.append([range_name(row), first["direction"].lower(), first["layer"],
                     offsets(row, lambda name: pins[name]["x"]),
                     f"{row['pitch']:.3f}" if row["pitch"] else "",
                     interface_of(name, STATION_INTERFACES),
                     budget_text(station_groups, station_clocks, name, first["direction"], "func"),
                     budget_text(station_groups, station_clocks, name, first["direction"], "shift")])
    lines += table(["Pins", "Dir", "Layer", "Offset (um)", "Pitch (um)", "Interface",
                    "Func (ps)", "Shift (ps)"], rows)
    lines.append("")

    # placements
    copies = {name: item for name, item in layout.components.items() if item.master == "xf_station"}
    if len(copies) != 8:
        raise Failed(f"the top places {len(copies)} partitions, not eight")
    placed = {}
    for name, item in sorted(copies.items()):
        box = views.placed_box(item, station.size)
        rects = {pin: views.placed_rect(item, station.size, shape["rect"]) for pin, shape in pins.items()}
        edges = set()
        for rect in rects.values():
            if abs(rect[1] - box[1]) < 1e-3:
                edges.add(("south", round(box[1], 3)))
            elif abs(rect[3] - box[3]) < 1e-3:
                edges.add(("north", round(box[3], 3)))
            else:
                edges.add(("inside", None))
        shifts = {round((rect[0] + rect[2]) / 2 - item.x - pins[pin]["x"], 3) for pin, rect in rects.items()}
        if len(edges) != 1 or shifts != {0.0}:
            raise Failed(f"{name} ({item.orient}) does not keep its pins on one edge at the master's offsets")
        side, edge = edges.pop()
        order = [pin for _, pin in sorted(((rect[0] + rect[2]) / 2, pin) for pin, rect in rects.items())]
        placed[name] = {"item": item, "side": side, "edge": edge, "order": order}
    if len({tuple(entry["order"]) for entry in placed.values()}) != 1:
        raise Failed("the copies do not keep one x order of the pins")
    rows_of = {}
    for name, entry in placed.items():
        rows_of.setdefault((entry["side"], entry["item"].orient), []).append(name)
    if len(rows_of) != 2 or {side for side, _ in rows_of} != {"north", "south"}:
        raise Failed(f"the copies do not form an upper and a lower row facing each other: {sorted(rows_of)}")
    upper = rows_of[next(key for key in rows_of if key[0] == "south")]
    lower = rows_of[next(key for key in rows_of if key[0] == "north")]
    orientation = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    turn = {name: orientation.get(placed[name]["item"].orient, placed[name]["item"].orient) for name in placed}
    spine = (placed[lower[0]]["edge"], placed[upper[0]]["edge"])
    lines += heading("Placements", "-")
    lines += [
        f"The upper row holds ``{upper[0]}`` to ``{upper[-1]}`` placed {turn[upper[0]]}, with their pins",
        f"on their south edges. The lower row holds ``{lower[0]}`` to ``{lower[-1]}`` placed {turn[lower[0]]}",
        f"(DEF orientation {placed[lower[0]]['item'].orient}), with their pins on their north edges. Both keep x, so",
        "a pin of offset d lies at x = X + d in every copy, where X is the copy's origin, and",
        "both rows present the pins in the same order along the spine, which runs from",
        f"y = {spine[0]:.3f} to y = {spine[1]:.3f} um ({spine[1] - spine[0]:.2f} um).",
        "",
    ]
    rows = []
    for name, entry in placed.items():
        item = entry["item"]
        rows.append([f"``{name}``", "upper" if name in upper else "lower", turn[name],
                     f"{item.x:.3f}, {item.y:.3f}", f"{entry['edge']:.3f}", f"{item.x:.3f} + d"])
    lines += table(["Copy", "Row", "Orientation", "Origin (um)", "Pin edge y (um)", "Pin x (um)"], rows)
    lines.append("")

    # wires
    names, found, tied = wires(layout, station, pins)
    interfaces = [label for label, _ in STATION_INTERFACES
                  if any((copy, label) in found for copy in names)]
    lines += heading("Wires to the spine", "-")
    lines += [
        "For each pin we follow the routed top's nets through its buffers and logic to the",
        "register at the other end, or to the top's pin where no register lies between (scan).",
        "The figure is the Manhattan distance from the partition pin to that register, not the",
        "routed length, which also counts the detours to the buffers and other branches of the",
        "net. Each cell gives the longest and the shortest distance of the interface's pins in",
        "that copy, in um.",
        "",
    ]
    if tied:
        lines += [f"Tied in the top, so not listed: {', '.join(f'``{name}``' for name in sorted(tied, key=pin_key))}.", ""]
    rows = [[f"``{copy}``"] + [f"{found[(copy, label)]['long']:.0f} / {found[(copy, label)]['short']:.0f}"
                                if (copy, label) in found else "" for label in interfaces] for copy in names]
    lines += table(["Copy"] + interfaces, rows)
    lines.append("")
    rows = []
    for label in interfaces:
        owners = set().union(*(found[(copy, label)]["owners"] for copy in names if (copy, label) in found))
        longest = max((found[(copy, label)]["long"], copy) for copy in names if (copy, label) in found)
        rows.append([label, ", ".join(f"``{name}``" for name in sorted(owners)), f"{longest[0]:.0f} ({longest[1]})"])
    lines += ["The far ends of each interface, and its longest wire in any copy:", ""]
    lines += table(["Interface", "Far end in the top", "Longest (um)"], rows)
    lines.append("")

    # top pins
    die = layout.die
    lines += heading("Top pins", "-")
    lines += [
        f"The top ``xf_core`` is {die[2] - die[0]:g} x {die[3] - die[1]:g} um. Its pins lie on the west",
        f"edge (x = {die[0]:g}) and the east edge (x = {die[2]:g}), within the spine. The offset is the",
        "y of the pin's centre from the top's origin. Where the bits of a bus alternate between",
        "two layers, a row holds every second bit if those stand on one pitch, and any other bit",
        "has a row of its own. The budgets are the external delays of the top's constraints,",
        "max / min in ps.",
        "",
    ]
    sides = {"west": {}, "east": {}}
    for name, pin in top_pins.items():
        if abs(pin["x"] - die[0]) < 1.0:
            sides["west"][name] = pin
        elif abs(pin["x"] - die[2]) < 1.0:
            sides["east"][name] = pin
        else:
            raise Failed(f"top pin {name} is on neither the west nor the east edge")
    for side, side_pins in sides.items():
        rows = []
        where = (lambda pins: lambda name: pins[name]["y"])(side_pins)
        for row in ranges(side_pins, where):
            name, first = row["pins"][0], side_pins[row["pins"][0]]
            rows.append([range_name(row), first["direction"].lower(), first["layer"], offsets(row, where),
                         f"{row['pitch']:.3f}" if row["pitch"] else "", interface_of(name, CORE_INTERFACES),
                         budget_text(core_groups, core_clocks, name, first["direction"], "func"),
                         budget_text(core_groups, core_clocks, name, first["direction"], "shift")])
        lines += heading(f"{side.capitalize()} edge", "~")
        lines += table(["Pins", "Dir", "Layer", "Offset (um)", "Pitch (um)", "Interface",
                        "Func (ps)", "Shift (ps)"], rows)
        lines.append("")

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines).rstrip() + "\n")
    return len(pins), len(top_pins)


def pin_key(name):
    return (base(name), bit(name) if bit(name) is not None else -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", default=STATION_LEF, help="the routed partition's LEF")
    parser.add_argument("--layout", default=CORE_DEF, help="the routed top's DEF")
    parser.add_argument("--budgets", default=STATION_BUDGETS, help="the partition's sign-off configuration")
    parser.add_argument("--top-budgets", default=CORE_BUDGETS, help="the top's sign-off configuration")
    parser.add_argument("--out", default=OUTPUT, help="the document to write")
    arguments = parser.parse_args()
    try:
        station_count, top_count = write(arguments.abstract, arguments.layout, arguments.budgets,
                                         arguments.top_budgets, arguments.out)
    except (Failed, views.CannotRun, OSError, KeyError, ValueError) as error:
        print(f"pin plan not written: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"wrote {arguments.out}: {station_count} partition pins in 8 copies, {top_count} top pins")


if __name__ == "__main__":
    main()

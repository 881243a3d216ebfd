#!/usr/bin/env python3
"""One pin plan and one set of port budgets in all eight placed partitions, mirrored ones included."""

import argparse
import fnmatch
import tomllib
from pathlib import Path

import views

BUDGETS = views.ROOT / "signoff" / "xf_station.toml"
EPSILON = 1e-3

# Longest spine wire that each budget was derived for: the centre-fed ports (225 um, since
# their registers sit off the die's centre), the outputs to the hub and column registers
# (150 um), the samples from the west end and the readout requests from the east end
# (255 um), and the scan ports from the top's west pins (320 um, which also bounds every
# port in shift).
DERIVED_LENGTH = {
    ("INPUT", 0.330): 225.0,
    ("INPUT", 0.450): 255.0,
    ("OUTPUT", 0.300): 150.0,
    ("INPUT", 0.680): 320.0,
    ("OUTPUT", 0.680): 320.0,
    ("INPUT", 4.4): 320.0,
    ("OUTPUT", 4.4): 320.0,
}


def inputs(level="xf_core"):
    return {"layout": views.latest_def(level), "abstract": views.STATION_LEF, "budgets": BUDGETS}


def timing(path):
    """Clocks and port groups of a sign-off configuration and the files it includes."""
    settings = tomllib.loads(Path(path).read_text())
    clocks = settings.get("timing", {}).get("clock", [])
    groups = settings.get("timing", {}).get("port", [])
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_clocks, more_groups = timing(views.ROOT / name)
        clocks, groups = clocks + more_clocks, groups + more_groups
    return clocks, groups


def allowed_lengths(path, pins):
    """The spine length that each pin's budgets allow, from the partition's one set of budgets."""
    clocks, groups = timing(path)
    clocks = {clock["name"] for clock in clocks}
    allowed, missing = {}, []
    for name, pin in pins.items():
        if name in clocks:
            continue
        key = "input_ns" if pin["direction"] == "INPUT" else "output_ns"
        lengths = []
        for mode in ("func", "shift"):
            for group in groups:
                if key in group and mode in group.get("modes", [mode]) and any(
                        fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)
                        for pattern in group["name"]):
                    budget = (pin["direction"], round(group[key][1], 3))
                    if budget not in DERIVED_LENGTH:
                        raise views.CannotRun(f"no derivation for the {key} budget of {group[key][1]} ns on {name}")
                    lengths.append(DERIVED_LENGTH[budget])
                    break
            else:
                if mode == "func":
                    missing.append(name)
        if lengths:
            allowed[name] = min(lengths)
    return allowed, missing


class Spine:
    """The top's placed cells and nets, for following a partition pin to its spine register."""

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
            raise views.CannotRun(f"no LEF for {name}")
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

    def endpoint(self, component):
        if component == "PIN":
            return True
        master = self.master(component)
        return master.block or bool(views.SEQUENTIAL.match(master.name)) or not master.signal_pins("INPUT")

    def hop(self, start, end):
        (x0, y0), (x1, y1) = self.where(start), self.where(end)
        return abs(x1 - x0) + abs(y1 - y0)

    def upstream(self, terminal, depth=0):
        """Wire from the driving register or top pin to this terminal, along the placed cells between."""
        net = self.net_of.get(terminal)
        drivers = [other for other in self.layout.nets.get(net, []) if self.drives(other)]
        if not drivers:
            return [(0.0, "no driver")]
        driver = drivers[0]
        hop = self.hop(driver, terminal)
        if self.endpoint(driver[0]) or depth > 40:
            return [(hop, " ".join(driver))]
        pins = [pin for pin in self.master(driver[0]).signal_pins("INPUT") if (driver[0], pin) in self.net_of]
        return [(hop + length, end) for pin in pins for length, end in self.upstream((driver[0], pin), depth + 1)]

    def downstream(self, terminal, depth=0):
        """Wire from this terminal to every register or top pin that it reaches through logic."""
        found = []
        for sink in self.layout.nets.get(self.net_of.get(terminal), []):
            if sink == terminal or self.drives(sink):
                continue
            hop = self.hop(terminal, sink)
            if self.endpoint(sink[0]) or depth > 40:
                found.append((hop, " ".join(sink)))
                continue
            for pin in self.master(sink[0]).signal_pins("OUTPUT"):
                found += [(hop + length, end) for length, end in self.downstream((sink[0], pin), depth + 1)]
        return found or [(0.0, "no load")]


def check(layout, abstract, budgets):
    station = views.station_abstract(abstract)
    top = views.read_def(layout, with_nets=True)
    partitions = {name: item for name, item in top.components.items() if item.master == "xf_station"}
    boxes = {name: views.placed_box(item, station.size) for name, item in partitions.items()}
    rows = sorted({box[1] for box in boxes.values()})
    if len(rows) != 2:
        raise views.CannotRun(f"the partitions stand in {len(rows)} rows, not two")
    lower_top = max(box[3] for box in boxes.values() if box[1] == rows[0])
    spine = (lower_top + rows[1]) / 2

    pins = {name: pin for name, pin in station.pins.items() if name in station.signal_pins() and pin["rects"]}
    allowed, missing = allowed_lengths(budgets, pins)

    # pins on the spine edge, in one x order
    placement, orders = [], {}
    for name, item in partitions.items():
        box = boxes[name]
        facing_south = box[1] > spine
        placed = {pin: views.placed_rect(item, station.size, shape["rects"][0]) for pin, shape in pins.items()}
        away = [pin for pin, rect in placed.items()
                if (rect[1] > box[1] + EPSILON if facing_south else rect[3] < box[3] - EPSILON)]
        if away:
            placement.append(f"{len(away)} pins of {name} ({item.orient}) off its spine edge, such as {away[0]}")
        orders[name] = [pin for _, pin in sorted(((rect[0] + rect[2]) / 2, pin) for pin, rect in placed.items())]
    first = next(iter(orders.values()))
    reordered = [name for name, order in orders.items() if order != first]
    if reordered:
        placement.append(f"x order of the pins differs in {', '.join(reordered)}")

    # wire from each pin to its spine register, in every copy
    graph = Spine(top, station)
    wiring, worst, over = [], None, []
    if missing:
        wiring.append(f"no functional budget for {', '.join(missing[:3])}")
    for name in partitions:
        for pin, length_allowed in allowed.items():
            terminal = (name, pin)
            if terminal not in graph.net_of:
                wiring.append(f"{name} {pin} is not connected")
                continue
            paths = graph.upstream(terminal) if pins[pin]["direction"] == "INPUT" else graph.downstream(terminal)
            length, end = max(paths)
            if end in ("no driver", "no load"):
                wiring.append(f"{pin} of {name} has {end}")
            entry = (length / length_allowed, length, length_allowed, pin, name, end)
            worst = max(worst, entry) if worst else entry
            if length > length_allowed:
                over.append(entry)
    if over:
        ports = sorted({entry[3].split("[")[0] for entry in over})
        wiring.append(f"{len(over)} pin wires longer than their budget assumed ({', '.join(ports)})")

    figure = f"{len(pins)} pins in {len(partitions)} copies"
    figure += "; " + "; ".join(placement) if placement else ", all on the spine edge in one x order"
    figure += f"; {len(allowed)} pins with budgets"
    if worst:
        figure += (f", longest wire against its budget's length {worst[1]:.0f} of {worst[2]:.0f} um "
                   f"({worst[3]} of {worst[4]}, from {worst[5]})")
    if wiring:
        figure += "; " + "; ".join(wiring)
    ok = not placement and not wiring and len(partitions) == 8
    return views.judge(ok, figure, [layout, abstract, budgets])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the top's DEF")
    parser.add_argument("--abstract", default=views.STATION_LEF, help="the partition's LEF")
    parser.add_argument("--budgets", default=BUDGETS, help="the partition's sign-off configuration")
    arguments = parser.parse_args()
    views.report_alone(views.measure(check, arguments.layout, arguments.abstract, arguments.budgets))


if __name__ == "__main__":
    main()

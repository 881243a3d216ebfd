#!/usr/bin/env python3
"""Writes the table of port budget shares in all eight partition copies from flat timing."""

import argparse
import math
import sys
from pathlib import Path

import pin_plan

ROOT = pin_plan.ROOT
SHARES = ROOT / "build/flat/shares"
OUTPUT = ROOT / "build/flat/budgets.rst"

# Setup is read at the slow corner and hold at the fast one, in each mode.
SESSIONS = {"func": ("func_slow", "func_fast"), "shift": ("shift_slow", "shift_fast")}

# interface groups of the boundary: label, mode, pin direction, port names
GROUPS = [
    ("central inputs", "func", "input", ["rst_n", "station_id*", "frm_*", "bc_in*", "reg_*"]),
    ("samples", "func", "input", ["smp_data*"]),
    ("readout requests", "func", "input", ["rd_en", "rd_addr*"]),
    ("broadcast outputs", "func", "output", ["bc_out*"]),
    ("readout outputs", "func", "output", ["rd_data*", "rd_valid"]),
    ("scan inputs", "func", "input", ["scan_*"]),
    ("scan outputs", "func", "output", ["scan_*"]),
    ("shift inputs", "shift", "input", ["*"]),
    ("shift outputs", "shift", "output", ["bc_out*", "rd_data*", "rd_valid"]),
    ("shift scan outputs", "shift", "output", ["scan_out*"]),
]


TIMES = ["arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall",
         "required_max_rise", "required_max_fall", "required_min_rise", "required_min_fall"]
NUMBERS = ["clock_early", "clock_late", "mean_early", "mean_late"] + TIMES


class Failed(Exception):
    pass


def read_session(path):
    """Header figures and one row a pin of a port_shares.tcl session."""
    if not path.is_file():
        raise Failed(f"no flat timing session at {path}")
    header, pins, columns = {"file": []}, {}, None
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key == "file":
                header["file"].append(value)
            else:
                header[key] = value
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            raise Failed(f"{path}: a line of {len(fields)} fields where {len(columns)} are expected: {line[:80]}")
        row = dict(zip(columns, fields))
        # a pin that nothing inside the partition reads has no timing node, and no figures
        for key in NUMBERS:
            row[key] = float(row[key]) if row[key] else math.nan
        pins[(row["copy"], row["pin"])] = row
    if not pins or "period" not in header:
        raise Failed(f"{path} holds no pins")
    return header, pins


def worst(row, side):
    """Latest or earliest arrival and the matching required time, over rise and fall."""
    if side == "max":
        arrival = max(row["arrival_max_rise"], row["arrival_max_fall"])
        required = min(row["required_max_rise"], row["required_max_fall"])
    else:
        arrival = min(row["arrival_min_rise"], row["arrival_min_fall"])
        required = max(row["required_min_rise"], row["required_min_fall"])
    return arrival, required


def shares(row, period, uncertainty, budget):
    """Each side's share of the hop through one pin as (share, limit, sense), where the sense
    says whether the share must stay at or below ('<=') or at or above ('>=') its limit."""
    low, high = budget
    setup_uncertainty, hold_uncertainty = uncertainty
    pin_early, pin_late = row["clock_early"], row["clock_late"]
    inside_early = row["mean_early"] - pin_early
    inside_late = row["mean_late"] - pin_late
    arrival_max, required_max = worst(row, "max")
    arrival_min, required_min = worst(row, "min")
    window = period - setup_uncertainty
    found = {}
    if row["direction"] == "input":
        if math.isfinite(arrival_max) and math.isfinite(required_max):
            found["setup"] = {
                "top": (arrival_max - pin_early - inside_late, high, "<="),
                "partition": (window - required_max + pin_early + inside_late, window - high, "<=")}
        if math.isfinite(arrival_min) and math.isfinite(required_min):
            found["hold"] = {
                "top": (arrival_min - pin_late - inside_early, low, ">="),
                "partition": (required_min - pin_late - inside_early, low, "<=")}
    else:
        if math.isfinite(arrival_max) and math.isfinite(required_max):
            found["setup"] = {
                "top": (window - required_max + pin_late + inside_early, high, "<="),
                "partition": (arrival_max - pin_late - inside_early, window - high, "<=")}
        if math.isfinite(arrival_min) and math.isfinite(required_min):
            found["hold"] = {
                "top": (required_min - pin_early - inside_late - hold_uncertainty, -low, "<="),
                "partition": (arrival_min - pin_early - inside_late, hold_uncertainty - low, ">=")}
    return found


def margin(share, limit, sense):
    return limit - share if sense == "<=" else share - limit


def cell(entry):
    if entry is None:
        return "untimed"
    share, limit, sense, _ = entry
    if margin(share, limit, sense) >= 0:
        return f"{share:.0f} {'≤' if sense == '<=' else '≥'} {limit:.0f}"
    return f"{share:.0f} {'>' if sense == '<=' else '<'} {limit:.0f} FAIL"


def matches(pin, patterns):
    return any(pin_plan.fnmatch.fnmatchcase(pin, pattern) or pin_plan.fnmatch.fnmatchcase(pin_plan.base(pin), pattern)
               for pattern in patterns)


def read_wires(path):
    """The partition's own wire behind each pin (pin_wires.tcl), max and min, ps."""
    wires = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "direction", "wire_max", "wire_min"]:
        raise Failed(f"{path} is not a table of pin wires")
    for line in lines[1:]:
        pin, _, largest, smallest = line.split("\t")
        wires[pin] = (float(largest), float(smallest))
    if not wires:
        raise Failed(f"{path} holds no pin")
    return wires


def at_pin(row, side, shift):
    """A row's arrival and required times of one side moved by shift, ps."""
    moved = dict(row)
    for key in row:
        if key.startswith((f"arrival_{side}_", f"required_{side}_")) and math.isfinite(row[key]):
            moved[key] = row[key] + shift
    return moved


def measure(shares_folder, budgets):
    clocks, groups = pin_plan.timing_settings(budgets)
    wires = {corner: read_wires(Path(shares_folder) / f"wires_{corner}.tsv") for corner in ("SS", "FF")}
    settings = pin_plan.tomllib.loads(Path(budgets).read_text())
    unread = {name for allowed in settings.get("allow", []) if allowed.get("what") == "unread_input"
              for name in allowed.get("names", [])}
    clock_of = {}
    for clock in clocks:
        for mode in clock.get("modes", SESSIONS):
            clock_of[mode] = (clock["name"], clock["period_ns"] * 1000,
                              tuple(value * 1000 for value in reversed(clock["uncertainty_ns"])))

    sessions, files = {}, set()
    for mode, names in SESSIONS.items():
        if mode not in clock_of:
            raise Failed(f"{budgets} has no clock in {mode} mode")
        for name in names:
            header, pins = read_session(Path(shares_folder) / name / "shares.tsv")
            if header.get("mode") != mode:
                raise Failed(f"{name} holds {header.get('mode')} mode")
            if abs(float(header["period"]) - clock_of[mode][1]) > 0.01:
                raise Failed(f"{name} ran at {header['period']} ps, the partition's {mode} clock has "
                             f"{clock_of[mode][1]:g} ps")
            sessions[name] = pins
            files.update(header["file"])

    table, untimed, constant, ignored = {}, [], set(), set()
    for label, mode, direction, patterns in GROUPS:
        clock, period, uncertainty = clock_of[mode]
        setup_session, hold_session = (sessions[name] for name in SESSIONS[mode])
        for (copy, pin), row in sorted(setup_session.items()):
            if row["direction"] != direction or pin == clock or not matches(pin, patterns):
                continue
            budget = pin_plan.port_budget(groups, pin, direction.upper(), mode)
            if budget is None:
                untimed.append(f"{copy}/{pin} has no budget in {mode} mode")
                continue
            entry = table.setdefault((label, copy), {"budget": budget, "pins": 0, "setup": {}, "hold": {}})
            if entry["budget"] != budget:
                raise Failed(f"{label} mixes budgets {entry['budget']} and {budget} ({pin})")
            hold_row = hold_session[(copy, pin)]
            if all(math.isnan(row[key]) for key in TIMES) and pin in unread:
                ignored.add(pin)
                continue
            entry["pins"] += 1
            # Flat timing gives the pin the times of the cell behind it, so the partition's own
            # wire between the two is added back: an output's times are later at the pin than
            # at its driver, an input's earlier than at its first cell.
            timed = any(math.isfinite(source[key]) for source in (row, hold_row) for key in TIMES)
            for corner in ("SS", "FF"):
                if timed and pin not in wires[corner]:
                    raise Failed(f"no partition wire for {pin} at {corner}")
            sign = 1 if row["direction"] == "output" else -1
            row = at_pin(row, "max", sign * wires["SS"].get(pin, (0.0, 0.0))[0])
            hold_row = at_pin(hold_row, "min", sign * wires["FF"].get(pin, (0.0, 0.0))[1])
            found = {"setup": shares(row, period, uncertainty, budget).get("setup"),
                     "hold": shares(hold_row, period, uncertainty, budget).get("hold")}
            for check, source in (("setup", row), ("hold", hold_row)):
                if found[check] is None:
                    if source["constant"] in ("0", "1"):
                        constant.add(pin_plan.base(pin))
                    else:
                        untimed.append(f"{check} of {copy}/{pin} ({label})")
                    continue
                for side in ("top", "partition"):
                    share, limit, sense = found[check][side]
                    previous = entry[check].get(side)
                    if previous is None or margin(share, limit, sense) < margin(*previous[:3]):
                        entry[check][side] = (share, limit, sense, pin)
    references = {copy: (row["clock_early"], row["clock_late"], row["mean_early"], row["mean_late"])
                  for (copy, _), row in sessions["func_slow"].items()}
    return table, untimed, sorted(constant), sorted(ignored), references, sorted(files)


def write(shares_folder, budgets, output):
    table, untimed, constant, ignored, references, files = measure(shares_folder, budgets)
    electrical = [group for group in pin_plan.timing_settings(budgets)[1] if "driver" in group and "load_ff" in group]
    if not electrical:
        raise Failed(f"{budgets} gives no driver and load for the ports")
    driver, load = electrical[0]["driver"].split("_")[0], electrical[0]["load_ff"]
    copies = sorted({copy for _, copy in table})
    if len(copies) != 8:
        raise Failed(f"flat timing holds {len(copies)} partition copies, not eight")
    failures = []
    for (label, copy), entry in table.items():
        for check in ("setup", "hold"):
            for side in ("top", "partition"):
                found = entry[check].get(side)
                if found and margin(*found[:3]) < 0:
                    failures.append(f"{label} {copy} {check} {side}: {found[0]:.0f} ps at {found[3]} against {found[1]:.0f}")
    failures += [f"untimed {item}" for item in untimed]

    lines = pin_plan.heading("Port budgets in flat timing", "=")
    lines += [
        "This table is generated by ``scripts/budget_table.py`` (``make budget-table``) from",
        "flat timing of both levels' routed netlists with every copy's parasitics, read by",
        "``scripts/port_shares.tcl`` in one session a mode and corner. Setup is taken at SS and",
        "hold at FF. The layouts are these:",
        "",
    ]
    lines += pin_plan.table(["File", "Written", "Run"],
                            [[f"``{pin_plan.shown(Path(path))}``", pin_plan.stamp(path), pin_plan.run_of(Path(path))]
                             for path in files if not path.endswith(".sdc")])
    lines += [
        "",
        f"Result: {'FAIL' if failures else 'PASS'}" + (f", {len(failures)} shares over their limits or untimed, "
                                                       "marked FAIL in the tables." if failures else
                                                       ", every share within its limit."),
        "",
        "Every boundary hop runs from a spine register (or, for the scan ports, a top pin) to",
        "a partition port register, or back, and we split it at the partition pin. For an input",
        "the top's share is the data's arrival at the pin, clock to output and wire included,",
        "and the partition's share is what the rest of the path needs up to the port register's",
        "setup. For an output the partition's share is the arrival at the pin, and the top's",
        "share is what the wire and the spine register's setup need. In hold the same split",
        "gives the earliest arrival and the latest time at which the data may change, so the",
        "sense of some limits turns.",
        "",
        "Both shares count from the mean clock arrival at the copy's flops, as the budgets do.",
        "The partition's share is counted as in its own sign-off, where its clock pin is ideal,",
        "so it uses the flops' mean insertion behind the clock pin. The top's share also holds",
        "the spread of the top's clock tree up to the copy's clock pin, at the edge of that pin",
        "that hurts the top, as the top's own sign-off sees the partition's timing model. The",
        "clock uncertainty stays with the partition. The two margins of a hop therefore add up",
        "to its flat slack less the clock reconvergence credit, which we give to neither side.",
        "",
        "Flat timing gives a partition pin the times of the cell behind it, so the partition's",
        "own wire between that cell and the pin is taken from its routed netlist alone",
        "(``scripts/pin_wires.tcl``, at SS for setup and FF for hold) and moved from the top's",
        "share to the partition's. Note that the first cell behind an input pin sees the",
        f"transition that the top really delivers, where the partition's own sign-off assumes a",
        f"{driver} right at the pin, and the last cell before an output pin drives the top's real",
        f"wire, where it assumes {load:g} fF. A slow edge or a heavy load at a long top wire",
        "therefore shows in the partition's share.",
        "",
        "Each limit follows from the partition's budget of the group (max and min external",
        "delay, ps) with period T and uncertainty U of the mode:",
        "",
    ]
    lines += pin_plan.table(["Pin", "Check", "Top", "Partition"], [
        ["input", "setup", "share <= max", "share <= T - U - max"],
        ["input", "hold", "share >= min", "share <= min"],
        ["output", "setup", "share <= max", "share <= T - U - max"],
        ["output", "hold", "share <= -min", "share >= U - min"],
    ])
    lines += [
        "",
        "Each cell gives the worst pin of the group in that copy, as share and limit in ps.",
        "",
    ]
    rows = []
    for label, mode, direction, _ in GROUPS:
        for copy in copies:
            entry = table.get((label, copy))
            if entry is None:
                continue
            low, high = entry["budget"]
            rows.append([label, copy, str(entry["pins"]), f"{high:,} / {low}",
                         cell(entry["setup"].get("top")), cell(entry["setup"].get("partition")),
                         cell(entry["hold"].get("top")), cell(entry["hold"].get("partition"))])
    lines += pin_plan.table(["Group", "Copy", "Pins", "Budget max / min (ps)", "Setup, top", "Setup, partition",
                             "Hold, top", "Hold, partition"], rows)
    lines += ["", "The worst pin of each group over the eight copies, as the margin to its limit in ps:", ""]
    rows = []
    for label, _, _, _ in GROUPS:
        found = [(copy, table[(label, copy)]) for copy in copies if (label, copy) in table]
        if not found:
            continue
        row = [label]
        for check in ("setup", "hold"):
            for side in ("top", "partition"):
                candidates = [(margin(*entry[check][side][:3]), copy, entry[check][side][3])
                              for copy, entry in found if side in entry[check]]
                if candidates:
                    value, copy, pin = min(candidates)
                    row.append(f"{value:+.0f} ({copy.replace('u_station', 'station ')}, ``{pin}``)")
                else:
                    row.append("untimed")
        rows.append(row)
    lines += pin_plan.table(["Group", "Setup, top", "Setup, partition", "Hold, top", "Hold, partition"], rows)
    lines.append("")
    if constant:
        lines += [f"Constant and therefore untimed: {', '.join(f'``{name}``' for name in constant)}, "
                  "tied in the top or held by the mode's case analysis.", ""]
    if ignored:
        lines += [f"Read by nothing inside the partition, as its sign-off configuration allows: "
                  f"{', '.join(f'``{name}``' for name in ignored)}.", ""]
    pins = [value for reference in references.values() for value in reference[:2]]
    means = [value for reference in references.values() for value in reference[2:]]
    lines += [f"At SS in ``func`` the clock reaches the copies' clock pins between {min(pins):.0f} and "
              f"{max(pins):.0f} ps, and their flops at a mean between {min(means):.0f} and {max(means):.0f} ps.", ""]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shares", default=SHARES, help="folder of the four sessions of port_shares.tcl")
    parser.add_argument("--budgets", default=pin_plan.STATION_BUDGETS, help="the partition's sign-off configuration")
    parser.add_argument("--out", default=OUTPUT, help="the table to write")
    arguments = parser.parse_args()
    try:
        failures = write(arguments.shares, arguments.budgets, arguments.out)
    except (Failed, pin_plan.Failed, OSError, KeyError, ValueError) as error:
        print(f"budget table FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    for failure in failures:
        print(f"over budget: {failure}")
    print(f"budget table {'FAIL' if failures else 'PASS'}: {arguments.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Turns the partition's slow timing view into its budget view for the top's layout."""

# Each input's setup and each output's late clock-to-output delay is raised to what the
# partition's port budget leaves it, so that the top is laid out to the budget and not to
# the partition's real, much smaller, need. Early delays and hold stay as they are.
# Sign-off times the top with the real views.
#
# The budgets count from the mean clock arrival at the partition's flops, and the view's
# arcs from its clock pin, so the insertion between the two moves every raised value: an
# input's setup by minus the insertion, an output's delay by plus it. Without that the
# view held the top's inputs 190 ps tighter than the budget and its outputs 190 ps looser.

import argparse
import fnmatch
import re
import tomllib
from pathlib import Path


def block(text, start):
    """End of the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def raise_values(text, groups, least):
    """Raises every number in the values of the named groups to at least least."""
    def lift(found):
        numbers = [max(float(value), least) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", found.group(2))]
        rows = found.group(2).count('"') // 2
        width = len(numbers) // max(rows, 1)
        lines = [",".join(f"{value:.2f}" for value in numbers[i * width:(i + 1) * width]) for i in range(max(rows, 1))]
        return found.group(1) + '"' + '",\\\n "'.join(lines) + '")'
    pattern = r"((?:" + "|".join(groups) + r")\([^)]*\)\s*\{\s*(?:index_\d\s*\([^)]*\)\s*;\s*)*values\()([^)]*)\)"
    return re.sub(pattern, lift, text)


def budgets(config):
    """Port patterns and their functional-mode budgets in ps, in the order that binds."""
    settings = tomllib.loads(Path(config).read_text())
    entries = []
    for port in settings["timing"]["port"]:
        if "func" not in port.get("modes", ["func"]):
            continue
        names = port["name"] if isinstance(port["name"], list) else [port["name"]]
        for key in ("input_ns", "output_ns"):
            if key in port:
                entries.append((names, key, 1000 * port[key][1]))
    return entries


def insertion_at(table, edge):
    """Insertion at SS for one edge, by linear interpolation in 'slow {edge value ...} fast {...}'."""
    found = re.search(r"slow\s*\{([^}]*)\}", table)
    if found is None:
        raise SystemExit("no SS row in the insertion table")
    numbers = [float(value) for value in found.group(1).split()]
    points = list(zip(numbers[0::2], numbers[1::2]))
    for (low, below), (high, above) in zip(points, points[1:]):
        if edge <= high or (high, above) == points[-1]:
            return below + (above - below) * (edge - low) / (high - low)
    raise SystemExit("the insertion table needs two points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="the slow view of the placed partition")
    parser.add_argument("output")
    parser.add_argument("--budgets", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--limits", required=True, help="its locked limits, for the period and uncertainty")
    parser.add_argument("--keep", nargs="*", default=[], help="ports that keep their real timing")
    parser.add_argument("--insertion", required=True,
                        help="the partition's insertion table (make station-insertion), read at SS")
    parser.add_argument("--edge", type=float, default=40.0,
                        help="the edge at the clock pin, ps, at which the insertion is taken")
    args = parser.parse_args()
    insertion = insertion_at(Path(args.insertion).read_text(), args.edge)

    clock = [entry for entry in tomllib.loads(Path(args.limits).read_text())["timing"]["clock"]
             if "func" in entry.get("modes", ["func"])][0]
    window = 1000 * (clock["period_ns"] - clock["uncertainty_ns"][1])
    entries = budgets(args.budgets)

    text = Path(args.view).read_text()
    text = re.sub(r"library\s*\(\s*\"?(\w+?)_slow\"?\s*\)", r'library("\1_budget")', text, count=1)
    output, position = [], 0
    for found in re.finditer(r'(?<!\w)pin\("([^"]+)"\)\s*\{', text):
        if found.start() < position:
            continue
        end = block(text, found.start())
        name, body = found.group(1), text[found.start():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        key = "input_ns" if direction == "input" else "output_ns"
        budget = next((value for names, entry_key, value in entries
                       if entry_key == key and any(fnmatch.fnmatchcase(name, pattern) for pattern in names)), None)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep):
            budget = None
        if budget is not None and name != "clk":
            least = window - budget + (insertion if direction == "output" else -insertion)
            pieces, cursor = [], 0
            for timing in re.finditer(r"timing\(\)\s*\{", body):
                close = block(body, timing.start())
                group = body[timing.start():close]
                kind = re.search(r"timing_type\s*:\s*(\w+)", group)
                kind = kind.group(1) if kind else "combinational"
                if direction == "input" and kind == "setup_rising":
                    group = raise_values(group, ["rise_constraint", "fall_constraint"], least)
                elif direction == "output" and kind == "rising_edge" and "sdf_cond" not in group:
                    group = raise_values(group, ["cell_rise", "cell_fall"], least)
                pieces.append(body[cursor:timing.start()] + group)
                cursor = close
            body = "".join(pieces) + body[cursor:]
        output.append(text[position:found.start()] + body)
        position = end
    output.append(text[position:])
    Path(args.output).write_text("".join(output))


if __name__ == "__main__":
    main()

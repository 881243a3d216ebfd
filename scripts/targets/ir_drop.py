#!/usr/bin/env python3
"""Static IR drop of the partition and the top added, from the sign-off reports of both levels."""

import argparse
import hashlib
import json
import re
from pathlib import Path

import views

LIMIT = 3.0


def inputs(level=None):
    return {"reports": [views.workload_report(name) for name in ("xf_station", "xf_core")]}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def level_drop(path):
    """The level's worst drop and the drop on each rail, in percent of the supply."""
    if not Path(path).is_file():
        raise views.CannotRun(f"no sign-off report at {views.show(path)}")
    report = json.loads(Path(path).read_text())
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise views.CannotRun(f"{views.show(path)} has no ir check")
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise views.CannotRun(f"{views.show(path)} gives no ir_drop_pct (ir {ir.get('status')})")

    # A report of an older layout or netlist does not count.
    built = {name: recorded for name, recorded in report.get("inputs", {}).items() if name.startswith("build/")}
    changed = [name for name, recorded in built.items()
               if not (views.ROOT / name).is_file() or digest(views.ROOT / name) != recorded]
    if changed:
        raise views.CannotRun(f"{views.show(path)} is older than {changed[0]}" +
                              (f" and {len(changed) - 1} more inputs" if len(changed) > 1 else ""))

    rails = {}
    for item in ir.get("items", []):
        found = re.match(r"([-\d.eE+]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            rails[item["name"][5:]] = float(found.group(1))
    return report.get("name", Path(path).parent.name), figure, rails


def check(reports):
    levels = [level_drop(path) for path in reports]
    total = sum(figure for _, figure, _ in levels)
    shares = " + ".join(f"{name} {figure:.3f}" for name, figure, _ in levels)
    figure = f"{total:.3f}% worst rail, both levels added ({shares}; limit {LIMIT:g}% a rail)"

    # The sum of each level's worst rail bounds every rail; per rail it may be lower.
    common = set.intersection(*(set(rails) for _, _, rails in levels))
    if common:
        figure += "; by rail " + ", ".join(f"{rail} {sum(rails[rail] for _, _, rails in levels):.3f}%"
                                           for rail in sorted(common))
    return views.judge(total <= LIMIT, figure, reports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs=2, help="report.json of the partition's and of the top's sign-off runs")
    views.report_alone(views.measure(check, parser.parse_args().reports))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Splits a sign-off power report (power/instances.tsv) by class of instance."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# classes in the order of the plan's table; the first rule that matches wins
PARTITION_CLASSES = [
    ("SRAM model, delay line", lambda name, cell: cell.startswith("fakeram") and name.startswith("u_delay_line.")),
    ("SRAM model, accumulator bank", lambda name, cell: cell.startswith("fakeram") and name.startswith("u_acc_bank.")),
    ("Flops, lag chains", lambda name, cell: cell.startswith("SDF") and name.startswith("g_chain")),
    ("Flops, delay line", lambda name, cell: cell.startswith("SDF") and name.startswith("u_delay_line.")),
    ("Flops, other units", lambda name, cell: cell.startswith("SDF")),
    ("Clock buffers", lambda name, cell: name.startswith(("clkbuf", "clkload")) or name.endswith("_clkbuf")),
    ("Clock gates", lambda name, cell: cell.startswith("ICG")),
    ("Other cells, fillers and taps", lambda name, cell: True),
]

CORE_CLASSES = [
    ("Partitions", lambda name, cell: cell == "xf_station"),
    ("Flops", lambda name, cell: cell.startswith("SDF")),
    ("Clock buffers", lambda name, cell: name.startswith(("clkbuf", "clkload", "station_clk"))),
    ("Clock gates", lambda name, cell: cell.startswith("ICG")),
    ("Hold buffers", lambda name, cell: re.match(r"hold\d+$", name) is not None),
    ("Other cells, fillers and taps", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--level", choices=["xf_station", "xf_core"], required=True)
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="power that the limits add to each SRAM macro, in mW")
    args = parser.parse_args()

    classes = PARTITION_CLASSES if args.level == "xf_station" else CORE_CLASSES
    counts = defaultdict(int)
    power = defaultdict(float)
    macros = 0
    with Path(args.report).open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit(f"{args.report}: unreadable row {row}")
            for label, rule in classes:
                if rule(row["instance"], row["cell"]):
                    counts[label] += 1
                    power[label] += watts * 1e3
                    break
            if row["cell"].startswith("fakeram"):
                macros += 1
    if not counts:
        sys.exit(f"{args.report}: no instances")

    # A partition's power is its own run's, which the top's report gives as macro power.
    if args.level == "xf_core":
        figures = Path(args.report).resolve().parent.parent / "report.json"
        try:
            power["Partitions"] = json.loads(figures.read_text())["figures"]["macro_power_mw"]
        except (OSError, KeyError, ValueError):
            sys.exit(f"{figures}: no macro_power_mw figure")

    rows = [(label, counts[label], power[label]) for label, _ in classes if counts[label]]
    if args.level == "xf_station":
        rows.insert(2, ("SRAM, added by the limits", macros, macros * args.macro_mw))
    total = sum(mw for _, _, mw in rows)
    width = max(len(label) for label, _, _ in rows)
    for label, count, mw in rows:
        print(f"{label:<{width}}  {count:>7}  {mw:8.3f} mW")
    print(f"{'Total':<{width}}  {'':>7}  {total:8.3f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Widths of the plain channels between the partitions and the die edge of the top."""

import argparse

import views

LIMIT = 10.0
EPSILON = 1e-3


def inputs(level="xf_core"):
    return {"layout": views.latest_def(level), "abstract": views.STATION_LEF}


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > EPSILON


def check(layout, abstract):
    station = views.station_abstract(abstract)
    top = views.read_def(layout)
    boxes = {name: views.placed_box(item, station.size) for name, item in top.components.items()
             if item.master == "xf_station"}
    if not boxes:
        raise views.CannotRun("no partition is placed")
    die = top.die

    # Every partition's gap to its nearest neighbour or die edge. The gap between the two
    # rows is the spine, which holds the top's logic and is no channel.
    channels, spine = [], []
    for name, box in boxes.items():
        row = {other: found for other, found in boxes.items() if other != name and overlap(box[1], box[3], found[1], found[3])}
        column = {other: found for other, found in boxes.items() if other != name and overlap(box[0], box[2], found[0], found[2])}
        east = [(found[0] - box[2], f"{name} to {other}") for other, found in row.items() if found[0] >= box[2] - EPSILON]
        channels.append(min(east) if east else (die[2] - box[2], f"{name} to the east edge"))
        if not any(found[2] <= box[0] + EPSILON for found in row.values()):
            channels.append((box[0] - die[0], f"{name} to the west edge"))
        north = [found[1] - box[3] for found in column.values() if found[1] >= box[3] - EPSILON]
        spine += north
        if not north:
            channels.append((die[3] - box[3], f"{name} to the north edge"))
        if not any(found[3] <= box[1] + EPSILON for found in column.values()):
            channels.append((box[1] - die[1], f"{name} to the south edge"))

    widest = max(channels)
    figure = f"widest channel {widest[0]:.3f} um ({widest[1]}, limit {LIMIT:g}); {len(boxes)} partitions"
    if spine:
        figure += f", spine {min(spine):.3f} um not counted"
    return views.judge(widest[0] <= LIMIT + EPSILON, figure, [layout, abstract])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the top's DEF")
    parser.add_argument("--abstract", default=views.STATION_LEF, help="the partition's LEF")
    arguments = parser.parse_args()
    views.report_alone(views.measure(check, arguments.layout, arguments.abstract))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The partition's starting utilization and outline aspect, from its floorplan and synthesized area."""

import argparse
import re

import views

UTILIZATION = 0.56
ASPECT = 2.5

# The outline sits on a 0.432 x 8.64 um grid. At 56% that allows heights of 155.52 um
# (1:2.35) or 164.16 um (1:2.62), and a width step of 0.432 um moves the utilization by
# about 0.36 points, so these are the closest that any grid outline can come.
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.15


def inputs(level="xf_station"):
    return {"layout": views.latest_def(level), "netlist": views.synthesized(level)}


def scan_twin(master):
    return re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)


def core_box(layout):
    """Rows span the core; the last row's height is the row pitch."""
    if not layout.rows:
        return layout.die
    heights = sorted({row[1] for row in layout.rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.27)
    return (min(row[0] for row in layout.rows), heights[0],
            max(row[0] + row[2] * row[3] for row in layout.rows), heights[-1] + pitch)


def check(layout, netlist):
    library = views.cell_library()
    floorplan = views.read_def(layout)
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    width, height = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]

    # Flops are counted at the size of their scan twins, which the layout puts in.
    cells = macros = 0.0
    for master, _ in views.read_netlist(netlist).instances.values():
        cell = library.get(scan_twin(master))
        if cell is None:
            raise views.CannotRun(f"no LEF for {master}")
        if cell.block:
            macros += cell.area
        else:
            cells += cell.area

    utilization = (cells + macros) / core_area
    aspect = height / width
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE and abs(aspect - ASPECT) <= ASPECT_TOLERANCE
    figure = (f"starting utilization {100 * utilization:.2f}% (56 +- {100 * UTILIZATION_TOLERANCE:.1f}), "
              f"aspect 1:{aspect:.2f} (1:2.5 +- {ASPECT_TOLERANCE}); {width:.3f} x {height:.3f} um, "
              f"{cells:.0f} um2 of cells and {macros:.0f} um2 of SRAM")
    return views.judge(ok, figure, [layout, netlist])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the partition's DEF, at any stage from the floorplan on")
    parser.add_argument("netlist", help="the partition's synthesized netlist")
    arguments = parser.parse_args()
    views.report_alone(views.measure(check, arguments.layout, arguments.netlist))


if __name__ == "__main__":
    main()

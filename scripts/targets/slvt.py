#!/usr/bin/env python3
"""Share of SLVT cells in one level's latest netlist or DEF, against a quarter of the cells."""

import argparse

import views

LIMIT = 0.25


def inputs(level):
    candidates = views.layout_files(level, ["6_final.def", "6_final.v", "3_place.def", "3_place.v"])
    return {"path": views.latest(candidates + [views.synthesized(level)], f"{level} netlist or DEF")}


def masters(path):
    if str(path).endswith(".def"):
        return [item.master for item in views.read_def(path).components.values()]
    return [master for master, _ in views.read_netlist(path).instances.values()]


def check(path):
    library = views.cell_library()
    cells = masters(path)
    unknown = sorted({master for master in cells if master not in library and master != "xf_station"})
    if unknown:
        raise views.CannotRun(f"no LEF for {', '.join(unknown[:3])}")

    # Macros, partitions, fill, decap and taps hold no logic and are not counted.
    logic = [master for master in cells
             if master in library and not library[master].block and not library[master].physical]
    slvt = [master for master in logic if master.endswith("_SL")]
    share = len(slvt) / len(logic) if logic else 0.0
    figure = f"{100 * share:.1f}% SLVT ({len(slvt)} of {len(logic)} logic cells, limit {100 * LIMIT:.0f}%)"
    return views.judge(bool(logic) and share <= LIMIT, figure, [path])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("path", help="netlist (.v) or DEF of one level")
    views.report_alone(views.measure(check, parser.parse_args().path))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Supply feed points of the top for sign-off's drop analysis, as TOML, from the final DEF."""

# Each rail has flip-chip bumps on a 50 um pitch, VDD and VSS in a checkerboard, and each
# bump feeds the M9 straps of its rail that run under its 16 um pad, at three points each.

import argparse
import re
from pathlib import Path

PITCH, PAD = 50.0, 16.0


def straps(def_text):
    """x of the centre of every full-height M9 strap, by net."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found, net = {}, None
    for line in section.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        wire = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if wire and net:
            x0, y0, x1, y1 = (float(v) / units for v in wire.groups())
            if x0 == x1 and y1 - y0 >= die[3] - die[1]:
                found.setdefault(net, set()).add(x0)
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    die, found = straps(Path(args.def_file).read_text())
    for net, first in (("VDD", PITCH / 2), ("VSS", PITCH)):
        points = []
        y = first
        while y + PAD / 2 <= die[3]:
            x = first
            while x + PAD / 2 <= die[2]:
                for strap in sorted(found[net]):
                    if abs(strap - x) <= PAD / 2:
                        points += [f'["M9", {strap:.1f}, {y + dy:.1f}]' for dy in (1 - PAD / 2, 0.0, PAD / 2 - 1)]
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()

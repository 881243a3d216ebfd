#!/usr/bin/env python3
"""Opens an abstract's obstructions over its signal pins, for the router of the level above."""

# The abstract closes every occupied layer over the whole block, its edge pins included,
# so the router finds no way onto them (DRT-0073). Each signal pin gets a window in the
# obstruction of its layer, from the nearest edge of the obstruction to a margin past the
# pin's inner end and a margin either side. A margin of 72 nm (one and a half M5 tracks) is
# the least at which every pin of the partition had an access point; 64 nm left all 1,352
# without one. The top's pins sit on its west and east edges, on M4 and M6.

import argparse
import re
from pathlib import Path

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def pin_rects(text):
    """Layer and rectangle of every shape of the signal pins."""
    shapes = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            box = RECT.search(line)
            if box and layer:
                shapes.append((layer, tuple(float(v) for v in box.groups())))
    return shapes


def subtract(box, holes):
    """The rectangle less the holes, as rectangles in vertical slabs."""
    x0, y0, x1, y1 = box
    edges = sorted({x0, x1} | {x for h in holes for x in (h[0], h[2]) if x0 < x < x1})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((max(h[1], y0), min(h[3], y1)) for h in holes
                      if h[0] <= left and h[2] >= right and h[1] < y1 and h[3] > y0)
        y = y0
        for low, high in cuts:
            if low > y:
                pieces.append((left, y, right, low))
            y = max(y, high)
        if y < y1:
            pieces.append((left, y, right, y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--margin", type=float, default=0.072, help="um beside and past each pin")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    pins = pin_rects(text)
    start = text.index("\n  OBS")
    end = text.index("\n  END", start + 1)
    lines, layer, opened = [], None, 0
    for line in text[start:end].splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        box = RECT.search(line)
        if not box:
            lines.append(line)
            continue
        box = tuple(float(v) for v in box.groups())
        holes = []
        for pin_layer, (px0, py0, px1, py1) in pins:
            if pin_layer != layer or not (box[0] <= px0 and px1 <= box[2] and box[1] <= py0 and py1 <= box[3]):
                continue
            gap = args.margin
            if min(px0 - box[0], box[2] - px1) < min(py0 - box[1], box[3] - py1):
                if px0 - box[0] < box[2] - px1:
                    holes.append((box[0], py0 - gap, px1 + gap, py1 + gap))
                else:
                    holes.append((px0 - gap, py0 - gap, box[2], py1 + gap))
            elif py0 - box[1] < box[3] - py1:
                holes.append((px0 - gap, box[1], px1 + gap, py1 + gap))
            else:
                holes.append((px0 - gap, py0 - gap, px1 + gap, box[3]))
        opened += len(holes)
        indent = line[: len(line) - len(line.lstrip())]
        for piece in subtract(box, holes) if holes else [box]:
            lines.append(indent + "RECT  " + " ".join(f"{v:.3f}".rstrip("0").rstrip(".") for v in piece) + " ;")
    Path(args.output).write_text(text[:start] + "\n".join(lines) + text[end:])
    print(f"{opened} pin windows opened in {Path(args.lef).name}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of the spine where the ECO placed its cells: base cells grey, fill pale, new cells red."""

import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy as np

NEW = re.compile(r"^(eco_cell_|\\?u_(control|packetizer)\.\S*_band)")


def sizes(lefs):
    found = {}
    for lef in lefs:
        text = Path(lef).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            found[name] = (float(width), float(height))
    return found


def components(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    return [(name, master, int(x) / units, int(y) / units) for name, master, x, y in pattern.findall(body)]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per micron")
    args = parser.parse_args()

    masters = sizes(args.lef)
    cells = components(args.def_path)
    new = [cell for cell in cells if NEW.match(cell[0])]
    if not new:
        raise SystemExit("no ECO cells in the DEF")
    left = min(x for _, _, x, _ in new) - args.margin
    bottom = min(y for _, _, _, y in new) - args.margin
    right = max(x + masters[m][0] for _, m, x, _ in new) + args.margin
    top = max(y + masters[m][1] for _, m, _, y in new) + args.margin
    width, height = int((right - left) * args.scale), int((top - bottom) * args.scale)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def draw(x, y, size, colour, edge):
        x0, x1 = int((x - left) * args.scale), int((x + size[0] - left) * args.scale)
        y0, y1 = int((top - y - size[1]) * args.scale), int((top - y) * args.scale)
        x0, x1, y0, y1 = max(x0, 0), min(x1, width), max(y0, 0), min(y1, height)
        if x0 < x1 and y0 < y1:
            image[y0:y1, x0:x1] = colour
            image[y0:y1, x0] = image[y0, x0:x1] = edge

    for name, master, x, y in cells:
        if master in masters and not NEW.match(name):
            fill = master.startswith(("FILLER", "DECAP", "TAPCELL"))
            draw(x, y, masters[master], (240, 240, 240) if fill else (196, 196, 196), (150, 150, 150))
    for name, master, x, y in new:
        draw(x, y, masters[master], (220, 30, 30), (120, 0, 0))
    write_png(args.png, image)
    print(f"{args.png}: {len(new)} new cells in {right - left:.0f} x {top - bottom:.0f} um")


if __name__ == "__main__":
    main()

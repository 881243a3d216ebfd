#!/usr/bin/env python3
"""Writes a level's SDC for one mode and corner with its mean-arrival reference written out.

The project's SDCs take their port budgets from the register clock pin nearest the mean
clock arrival, which a procedure of the sign-off tool finds in the loaded layout
(``source .../signoff/sdc.tcl`` and ``set NAME [at_mean_arrival clk]``). The pin depends
on the corner. This script takes the pin that the level's sign-off used in that mode and
corner, from the constraints that sign-off wrote out for its timing session, and writes a
copy of the SDC that names it, so that the copy loads in any timer without the tool.
Anything else than one such source line, one such call and one reference pin fails.
"""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(text):
    sys.exit(f"resolve_sdc: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the project's SDC of the level and mode")
    parser.add_argument("--effective", required=True, help="the constraints that sign-off timed with, for that mode and corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sdc, effective = Path(args.sdc), Path(args.effective)
    for path in (sdc, effective):
        if not path.is_file():
            fail(f"no file {path}")
    found = set(REFERENCE.findall(effective.read_text()))
    if len(found) != 1:
        fail(f"{effective} holds {len(found)} clock and reference pin pairs, where one is expected: {sorted(found)[:4]}")
    (clock, pin), = found

    lines, sources, calls = [], 0, 0
    for line in sdc.read_text().splitlines():
        if SOURCE.match(line):
            sources += 1
            lines.append("# (the sign-off tool's sdc.tcl is not needed: the reference pin below is written out)")
            continue
        call = CALL.match(line)
        if call:
            calls += 1
            variable, wanted = call.groups()
            if wanted != clock:
                fail(f"{sdc} asks for clock {wanted}, and sign-off referred clock {clock}")
            # brackets in names are escaped, so that get_pins reads them as characters
            pattern = pin.replace("[", "\\[").replace("]", "\\]")
            lines.append(f"# the register clock pin nearest the mean clock arrival at {args.corner}, as sign-off found it")
            lines.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins -quiet {{{pattern}}}]]")
            lines.append(f"if {{[llength [lindex ${variable} 3]] != 1}} {{ error {{{Path(args.out).name}: no pin {pin} in this netlist}} }}")
            continue
        lines.append(line)
    text = "\n".join(lines) + "\n"
    if sources != 1 or calls != 1 or re.search(r"at_mean_arrival|clock_arrival|/signoff/", text):
        fail(f"{sdc}: {sources} source lines and {calls} calls replaced, and the copy still needs the sign-off tool"
             if sources == 1 and calls == 1 else f"{sdc}: {sources} source lines and {calls} calls, where one of each is expected")
    header = (f"# {sdc.stem} at {args.corner}: written by scripts/resolve_sdc.py (make handoff) from {sdc.name}\n"
              f"# and the reference pin of this level's sign-off at {args.corner}; use it at {args.corner} only\n")
    Path(args.out).write_text(header + text)
    print(f"resolve_sdc: {args.out}, reference {pin}")


if __name__ == "__main__":
    main()

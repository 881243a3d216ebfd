#!/usr/bin/env python3
# Locked cases against the cases that the patched model writes from the same runs

import argparse
import shutil
import sys
import tempfile
from pathlib import Path

CHAIN_TYPE = 1
CONFIG_TYPE = 2
STATUS_TYPE = 2
CHAIN_BAND = 0xF << 16
STATUS_BAND = 0xF << 56
WORD = (1 << 64) - 1


def read_hex(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def packets(words):
    """Whole packets of a command or result file, split at each tlast."""
    found = []
    current = []
    for word in words:
        current.append(word & WORD)
        if word >> 64 & 1:
            found.append(current)
            current = []
    return found, current


def configured_bands(commands):
    """Bands of the well-formed configuration packets with run set, by integration number."""
    bands = {}
    whole, _ = packets(commands)
    for words in whole:
        header = words[0]
        good = (header >> 63 == 1 and header >> 60 & 7 == CONFIG_TYPE and header >> 56 & 0xF == 4
                and len(words) == 4 and all(word >> 63 == 0 for word in words[1:]))
        if good and header >> 55 & 1:
            bands.setdefault(header & 0xFFFF, set()).add(header >> 16 & 0xF)
    return bands


def compare_case(locked, regenerated):
    """Problems in one case, the count of headers whose band is not 0 and the count of all headers."""
    problems = []
    for name in ("info.hex", "stim.hex", "cmd.hex"):
        if (locked / name).read_bytes() != (regenerated / name).read_bytes():
            problems.append(f"{name} differs")
    if problems:
        return problems, 0, 0

    old_head, old = read_hex(locked / "expect.hex")
    new_head, new = read_hex(regenerated / "expect.hex")
    if old_head != new_head or len(old) != len(new):
        return [f"expect.hex has {len(new)} beats, the locked one {len(old)}"], 0, 0
    if [w >> 64 for w in old] != [w >> 64 for w in new]:
        return ["expect.hex moves a tlast"], 0, 0

    _, commands = read_hex(regenerated / "cmd.hex")
    written = configured_bands(commands)
    result, rest = packets(new)
    locked_packets, _ = packets(old)
    if rest:
        problems.append("expect.hex ends inside a packet")

    # A status packet carries the number of the later readout that it reports.
    # An integration that runs on has no packet of its own and takes the band
    # of the one before it.
    banded = 0
    seen = {}
    for index, (old_words, new_words) in enumerate(zip(locked_packets, result)):
        header = new_words[0]
        status = len(new_words) == 1
        field = STATUS_BAND if status else CHAIN_BAND
        kind = STATUS_TYPE if status else CHAIN_TYPE
        if header >> 60 & 7 != kind:
            problems.append(f"packet {index}: header {header:016x} of an unknown type")
            continue
        if old_words[1:] != new_words[1:]:
            problems.append(f"packet {index}: a data beat differs")
        if (old_words[0] ^ header) & ~field & WORD:
            problems.append(f"packet {index}: header {old_words[0]:016x} became {header:016x} outside the band")
        if old_words[0] & field:
            problems.append(f"packet {index}: the locked header {old_words[0]:016x} has a band")
        band = (header & field) >> (56 if status else 16)
        number = header & 0xFFFF
        before = (number - 1) & 0xFFFF
        allowed = written.get(number, set()) | written.get(before, set())
        allowed |= {seen[key] for key in (number, before) if key in seen}
        if band not in allowed:
            problems.append(f"packet {index}: band {band} of integration {number}, "
                            f"configurations wrote {sorted(allowed)}")
        if not status and seen.setdefault(number, band) != band:
            problems.append(f"packet {index}: band {band} of integration {number}, "
                            f"its other packets have {seen[number]}")
        seen.setdefault(number, band)
        banded += band != 0
    return problems, banded, len(result)


def compare(locked_root, regenerated_root, names):
    failed = 0
    for name in names:
        problems, banded, headers = compare_case(locked_root / name, regenerated_root / name)
        if problems:
            failed += 1
            print(f"{name}: FAIL")
            for problem in problems[:8]:
                print(f"  {problem}")
        else:
            print(f"{name}: commands and stimulus identical, {banded} of {headers} headers differ, "
                  f"each in its band field only")
    return failed


# bad inputs that the comparison must reject
def flip_expect(directory, choose, bit):
    path = directory / "expect.hex"
    head, words = read_hex(path)
    starts = [0] + [i + 1 for i, w in enumerate(words[:-1]) if w >> 64 & 1]
    index = choose(starts, words)
    words[index] ^= 1 << bit
    path.write_text(head + "\n" + "".join(f"{w:017x}\n" for w in words))


def flip_stimulus(directory):
    path = directory / "stim.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[1000] = f"{int(lines[1000], 16) ^ 1:05x}\n"
    path.write_text("".join(lines))


def first_chain(starts, words):
    return next(i for i in starts if not words[i] >> 64 & 1)


def first_status(starts, words):
    return next(i for i in starts if words[i] >> 64 & 1)


def first_data(starts, words):
    return first_chain(starts, words) + 1


BAD_INPUTS = {
    "header bit 20": lambda d: flip_expect(d, first_chain, 20),
    "status bit 60": lambda d: flip_expect(d, first_status, 60),
    "sum bit 0": lambda d: flip_expect(d, first_data, 0),
    "status band": lambda d: flip_expect(d, first_status, 57),
    "stimulus bit": flip_stimulus,
}


def self_test(locked_root, regenerated_root, name):
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for label, spoil in BAD_INPUTS.items():
            copy = Path(scratch) / label.replace(" ", "_")
            shutil.copytree(regenerated_root / name, copy)
            spoil(copy)
            problems, _, _ = compare_case(locked_root / name, copy)
            if problems:
                print(f"bad input, {label} of {name}: rejected, {problems[0]}")
            else:
                print(f"bad input, {label} of {name}: FAIL, accepted")
                failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="Compare the locked cases with the regenerated ones.")
    parser.add_argument("locked", type=Path)
    parser.add_argument("regenerated", type=Path)
    parser.add_argument("--self-test", metavar="NAME", help="also show that spoilt copies of case NAME are rejected")
    args = parser.parse_args()

    names = sorted(path.name for path in args.locked.iterdir() if (path / "expect.hex").exists())
    others = sorted(path.name for path in args.regenerated.iterdir() if path.is_dir())
    if not names or names != others:
        print(f"case folders differ: locked {names}, regenerated {others}")
        return 1
    failed = compare(args.locked, args.regenerated, names)
    if args.self_test:
        failed += self_test(args.locked, args.regenerated, args.self_test)
    print(f"{len(names)} cases compared, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Band number cases for the locked testbench, written with the patched reference model

import argparse
import sys
from pathlib import Path

# This file runs from the patched copy, whose model knows the band.
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import gen_cases as cases  # noqa: E402
import xfmodel as xm  # noqa: E402
from xfmodel import FRAME, STATIONS, CHAINS, ALL_CHAINS, CaseError  # noqa: E402

# cycles after the last boundary, as in the locked runs
TAIL = 3064

# every band once, each step changing at least one bit and most steps several
BAND_ORDER = [9, 0, 15, 1, 14, 2, 13, 3, 12, 4, 11, 5, 10, 6, 7, 8]


def S(frame):
    return cases.FIRST_MARK + frame * FRAME


def crossed_chains(step=1):
    """Single chains, chain c of station s against station s + step * c."""
    return cases.single_chains([(index // CHAINS + step * (index % CHAINS)) % STATIONS
                                for index in range(ALL_CHAINS)])


def grouped_chains(rng, shift):
    groups = [[(2, (s + shift) % STATIONS), (1, s), (2, (s + shift + 3) % STATIONS)] for s in range(STATIONS)]
    return cases.chains_from_groups(rng, groups)


def send_models(case, at=40, frame=2, base=900):
    delays = [base + 150 * s for s in range(STATIONS)]
    case.send_models(cases.model_states(case.rng, delays), frame, at)


def started(outcome):
    """(number, band) of every integration that started, cut by a reset or not."""
    return [(i.number, i.band) for epoch in outcome.epochs for i in epoch.integrations]


def chain_bands(outcome):
    """(number, band) of each integration's chain packets, in order of the readouts."""
    seen = []
    for words in outcome.packets:
        if len(words) > 1:
            entry = (words[0] & 0xFFFF, words[0] >> 16 & 0xF)
            if not seen or seen[-1][0] != entry:
                seen.append([entry, 0])
            seen[-1][1] += 1
    return [(number, band, count) for (number, band), count in seen]


def status_bands(outcome):
    return [(s["number"], s["band"]) for s in map(cases.status_fields, cases.status_packets(outcome))]


def whole(readouts):
    return [(number, band, ALL_CHAINS) for number, band in readouts]


# Every band value, on the shortest integrations, the band changing at every
# boundary. The numbers wrap through 0xFFFF, and the stop carries a band of its own.
def run_bandvalues():
    count = len(BAND_ORDER)
    first = 0xFFF8
    case = cases.Case("bandvalues", S(count + 3) + TAIL, 501)
    send_models(case)
    chains = crossed_chains()
    case.send_config(1, 2, first, chains, 100, band=BAND_ORDER[0])
    for index, band in enumerate(BAND_ORDER[1:], 1):
        case.send_config(1, 1, first + index, crossed_chains(index % 4 + 1), S(index + 1) + 2000, band=band)
    case.send_config(0, 1, first + count, chains, S(count + 1) + 2000, band=5)
    expected = [((first + index) & 0xFFFF, band) for index, band in enumerate(BAND_ORDER)]

    def check(outcome):
        cases.expect(started(outcome) == expected, f"integrations {started(outcome)}")
        cases.expect([i.length for i in cases.integrations(outcome)] == [2] + [1] * (count - 1), "lengths")
        cases.expect(chain_bands(outcome) == whole(expected), f"chain packets {chain_bands(outcome)}")
        cases.expect(status_bands(outcome) == expected, f"status packets {status_bands(outcome)}")
    return case, check


# While the readout of 60 runs, the current slot holds 61, the next slot takes
# 62 at phase 1,088 and 63 arrives in the pending slot. Every packet of 60
# keeps its band.
def run_bandcommit():
    case = cases.Case("bandcommit", S(7) + TAIL, 502)
    send_models(case, base=1100)
    rng = case.rng
    case.send_config(1, 2, 60, grouped_chains(rng, 1), 100, band=2)
    case.send_config(1, 1, 61, grouped_chains(rng, 2), S(2) + 2000, band=13)
    case.send_config(1, 1, 62, grouped_chains(rng, 3), S(3) + 2000, band=4)
    pending = case.send_config(1, 1, 63, grouped_chains(rng, 4), S(4) + 1200, band=11)
    case.send_config(0, 1, 64, grouped_chains(rng, 5), S(5) + 2000, band=7)
    expected = [(60, 2), (61, 13), (62, 4), (63, 11)]

    def check(outcome):
        cases.expect(outcome.accepted[case.beat_index(pending)] == S(4) + 1203, "63 taken during the readout of 60")
        cases.expect(started(outcome) == expected, f"integrations {started(outcome)}")
        cases.expect(chain_bands(outcome) == whole(expected), f"chain packets {chain_bands(outcome)}")
        cases.expect(status_bands(outcome) == expected, f"status packets {status_bands(outcome)}")
    return case, check


# The readout of 200 holds its first packet past its cut-off, 201 is dropped
# whole, and one status packet reports both with the number and band of 201.
# It is sent after the readout of 202 has started.
def run_bandfold():
    case = cases.Case("bandfold", S(8) + TAIL, 503)
    send_models(case, base=1300)
    rng = case.rng
    case.send_config(1, 2, 200, grouped_chains(rng, 1), 100, band=3)
    case.send_config(1, 1, 201, grouped_chains(rng, 2), S(2) + 2000, band=6)
    case.send_config(1, 1, 202, grouped_chains(rng, 3), S(3) + 2000, band=12)
    case.send_config(1, 2, 203, grouped_chains(rng, 4), S(4) + 2000, band=9)
    case.send_config(0, 1, 204, grouped_chains(rng, 5), S(6) + 2000, band=15)
    case.ready[S(4):S(6) + 300] = 0

    def check(outcome):
        statuses = [cases.status_fields(word) for word in cases.status_packets(outcome)]
        cases.expect(status_bands(outcome) == [(201, 6), (202, 12), (203, 9)], f"status packets {statuses}")
        cases.expect(statuses[0]["dropped"] == 2 * ALL_CHAINS - 1, f"dropped {statuses[0]['dropped']}")
        cases.expect(chain_bands(outcome) == [(200, 3, 1), (202, 12, ALL_CHAINS), (203, 9, ALL_CHAINS)],
                     f"chain packets {chain_bands(outcome)}")
    return case, check


# A reset cuts the readout of 2 after five beats, while 3 runs on with the band
# of 1. The first configuration after the reset starts 77 with a band of its
# own. Numbering starts at 1 before the reset and not after it, so that a next
# slot that keeps the current band for a start that does not follow on shows
# the band from before the reset.
def run_bandreset():
    reset_at = S(4) + 600
    restart = reset_at + 12
    first = restart + 128

    def T(frame):
        return first + frame * FRAME

    case = cases.Case("bandreset", T(4) + TAIL, 504)
    send_models(case, base=700)
    rng = case.rng
    case.send_config(1, 1, 1, grouped_chains(rng, 1), 100, band=6)

    case.ready[S(4):restart] = 0
    case.ready[S(4) + 500:S(4) + 505] = 1
    case.rst_n[reset_at:restart] = 0
    case.mark[S(4) + 1:] = 0
    case.mark[first::FRAME] = 1

    # presented from the first cycle after the reset, taken from R+4
    send_models(case, at=restart, base=1500)
    case.send_config(1, 2, 77, grouped_chains(rng, 2), restart, band=10)
    case.send_config(0, 1, 78, grouped_chains(rng, 3), T(2) + 2000, band=1)

    def check(outcome):
        cases.expect(len(outcome.epochs) == 2, "two epochs")
        after = sum(1 for earliest, _, _ in case.beats if earliest < restart)
        cases.expect(outcome.accepted[after] == restart + xm.READY_DELAY, "first beat after the reset taken at R+4")
        cases.expect(started(outcome) == [(1, 6), (2, 6), (3, 6), (77, 10)], f"integrations {started(outcome)}")
        cases.expect(chain_bands(outcome) == whole([(1, 6), (77, 10)]), f"chain packets {chain_bands(outcome)}")
        cases.expect(status_bands(outcome) == [(1, 6), (77, 10)], f"status packets {status_bands(outcome)}")
    return case, check


# A stop carries a band that no packet may show, and the start after it names
# a number that does not follow the stop.
def run_bandstop():
    case = cases.Case("bandstop", S(8) + TAIL, 505)
    send_models(case, base=1700)
    rng = case.rng
    case.send_config(1, 2, 400, grouped_chains(rng, 1), 100, band=12)
    case.send_config(0, 1, 401, grouped_chains(rng, 2), S(2) + 2000, band=3)
    case.send_config(1, 2, 405, grouped_chains(rng, 3), S(4) + 2000, band=1)
    case.send_config(0, 1, 406, grouped_chains(rng, 4), S(6) + 2000, band=15)

    def check(outcome):
        expected = [(400, 12), (405, 1)]
        found = [(i.number, i.start) for i in cases.integrations(outcome)]
        cases.expect(found == [(400, S(2)), (405, S(6))], f"integrations {found}")
        cases.expect(chain_bands(outcome) == whole(expected), f"chain packets {chain_bands(outcome)}")
        cases.expect(status_bands(outcome) == expected, f"status packets {status_bands(outcome)}")
    return case, check


# Configuration packets that must not set a band: one for 501 that a later one
# replaces, then a wrong length field, a cmd_tlast on the third beat and a late
# one, all after the good packet for 501 and before its read. Then a packet for
# 503 waits in the pending slot while 502 runs on with the band of 501.
def run_bandreject():
    case = cases.Case("bandreject", S(7) + TAIL, 506)
    send_models(case, base=2100)
    rng = case.rng
    chains = grouped_chains(rng, 1)
    case.send_config(1, 2, 500, chains, 100, band=5)
    case.send_config(1, 1, 501, grouped_chains(rng, 4), S(2) + 600, band=1)
    case.send_config(1, 1, 501, grouped_chains(rng, 2), S(2) + 1200, band=8)

    wrong = xm.config_packet(1, 1, 501, chains, band=14)
    wrong[0] = (wrong[0] & ~(0xF << 56)) | (5 << 56)
    case.send(wrong, S(2) + 1500)
    case.send(xm.config_packet(1, 1, 500, chains, band=9), S(2) + 1800)
    case.send(xm.config_packet(1, 1, 501, chains, band=13)[:3], S(2) + 2100)

    case.send_config(1, 1, 503, grouped_chains(rng, 3), S(3) + 2000, band=2)
    case.send_config(0, 1, 504, chains, S(5) + 2000, band=11)
    expected = [(500, 5), (501, 8), (502, 8), (503, 2)]

    def check(outcome):
        statuses = [cases.status_fields(word) for word in cases.status_packets(outcome)]
        cases.expect((statuses[0]["malformed"], statuses[0]["late"]) == (2, 1), f"first status {statuses[0]}")
        cases.expect(started(outcome) == expected, f"integrations {started(outcome)}")
        cases.expect(chain_bands(outcome) == whole(expected), f"chain packets {chain_bands(outcome)}")
        cases.expect(status_bands(outcome) == expected, f"status packets {status_bands(outcome)}")
    return case, check


# Integration 10 runs two frames with band 1 and the packet for 11 (band 2)
# is pending when the last beat of a packet for 12 (band 3) is accepted next
# to the read at phase 1,088 of the last frame of 10. At phase 1,087 it
# replaces the packet for 11 before the read, so 11 runs on with the length,
# chains and band of 10. At phase 1,088 it waits behind 11 for the next read.
def edge_case(name, phase):
    replaced = phase < xm.CONFIG_PHASE
    stop_frame = 5 if replaced else 4
    case = cases.Case(name, S(stop_frame + 2) + TAIL, 507)
    send_models(case, base=1200)
    chain_sets = [crossed_chains(step) for step in (1, 2, 3)]
    case.send_config(1, 2, 10, chain_sets[0], 100, band=1)
    case.send_config(1, 1, 11, chain_sets[1], S(2) + 2000, band=2)
    edge = case.send_ending(xm.config_packet(1, 1, 12, chain_sets[2], band=3), S(3) + phase)
    case.send_config(0, 1, 13, chain_sets[0], S(stop_frame) + 2000, band=5)
    if replaced:
        expected = [(10, 1, 2, 0), (11, 1, 2, 0), (12, 3, 1, 2)]
    else:
        expected = [(10, 1, 2, 0), (11, 2, 1, 1), (12, 3, 1, 2)]

    def check(outcome):
        cases.expect(outcome.accepted[case.beat_index(edge)] == S(3) + phase, f"12 taken at phase {phase}")
        found = [(i.number, i.band, i.length, chain_sets.index(i.chains)) for i in cases.integrations(outcome)]
        cases.expect(found == expected, f"integrations {found}")
        readouts = [(number, band) for number, band, _, _ in expected]
        cases.expect(chain_bands(outcome) == whole(readouts), f"chain packets {chain_bands(outcome)}")
        cases.expect(status_bands(outcome) == readouts, f"status packets {status_bands(outcome)}")
    return case, check


def run_edge1087():
    return edge_case("edge1087", xm.CONFIG_PHASE - 1)


def run_edge1088():
    return edge_case("edge1088", xm.CONFIG_PHASE)


RUNS = {
    "bandvalues": run_bandvalues,
    "bandcommit": run_bandcommit,
    "bandfold": run_bandfold,
    "bandreset": run_bandreset,
    "bandstop": run_bandstop,
    "bandreject": run_bandreject,
    "edge1087": run_edge1087,
    "edge1088": run_edge1088,
}


def main():
    parser = argparse.ArgumentParser(description="Write the band number cases with the patched reference model.")
    parser.add_argument("--out", type=Path, required=True, help="folder that receives one folder a case")
    parser.add_argument("runs", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    if not hasattr(xm, "decode_band"):
        print(f"the reference model in {xm.ROOT} has no band field; run this file from the patched copy")
        return 1

    failed = 0
    for name in args.runs or list(RUNS):
        if name not in RUNS:
            print(f"{name}: no such band case")
            failed += 1
            continue
        try:
            case, check = RUNS[name]()
            outcome = xm.simulate(case.stimulus())
            check(outcome)
        except CaseError as error:
            print(f"{name}: refused: {error}")
            failed += 1
            continue
        cases.write_case(case, outcome, args.out / name)
        print(f"{name}: {case.cycles} cycles, {len(case.beats)} command beats, {len(outcome.packets)} packets, "
              f"bands {sorted({band for _, band in started(outcome)})}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Directed core-level cases for the locked testbench, written with the reference model

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import gen_cases as cases  # noqa: E402
import xfmodel as xm  # noqa: E402
from xfmodel import FRAME, STATIONS, CHAINS, ALL_CHAINS, CaseError  # noqa: E402

# cycles after the last boundary, as in the locked runs
TAIL = 3064


def S(frame):
    return cases.FIRST_MARK + frame * FRAME


def crossed_chains():
    """Single chains, chain c of station s against station s + c."""
    return cases.single_chains([(index // CHAINS + index % CHAINS) % STATIONS for index in range(ALL_CHAINS)])


def still_models(rng, delays):
    return cases.model_states(rng, delays, rates=[0] * STATIONS, delay_rates=[0] * STATIONS)


def integration_list(outcome):
    return [(i.number, i.length, i.start) for i in cases.integrations(outcome)]


def statuses(outcome):
    return [cases.status_fields(word) for word in cases.status_packets(outcome)]


# length field 8,192, no readout within the run
def run_len8193():
    case = cases.Case("len8193", S(3) + TAIL, 401)
    delays = [1000 + 50 * s for s in range(STATIONS)]
    case.send_models(cases.model_states(case.rng, delays), 2, 40)
    start = case.send_config(1, 8193, 5, crossed_chains(), 100)

    def check(outcome):
        header = case.units[start][1][0]
        cases.expect(header >> 40 & 0x3FFF == 8192, "length field 8,192")
        started = [(i.number, i.length, i.start) for i in outcome.epochs[0].integrations]
        cases.expect(started == [(5, 8193, S(2))], f"integrations {started}")
        cases.expect(not outcome.packets, "no readout")
    return case, check


# late packet and three unread ones counted in one cycle
def run_latecoincide():
    cut = S(2) + 40

    def T(frame):
        return cut + (frame - 3) * FRAME

    case = cases.Case("latecoincide", T(6) + TAIL, 402)
    states = still_models(case.rng, [1000 + 300 * s for s in range(STATIONS)])

    # unread packets for frame 3, cut before the engine's read
    unread = [2, 5, 7]
    for station in unread:
        case.send(xm.model_packet(station, 3, *states[station]), S(1) + 500)
    case.mark[S(2) + 1:] = 0
    case.mark[cut::FRAME] = 1
    late = case.send_ending(xm.model_packet(0, 1, *states[0]), cut)

    # start on the new schedule
    moving = cases.model_states(case.rng, [1100 + 200 * s for s in range(STATIONS)])
    case.send_models(moving, 5, T(3) + 200)
    case.send_config(1, 1, 20, crossed_chains(), T(3) + 600)

    def check(outcome):
        cases.expect(outcome.accepted[case.beat_index(late)] == cut, "late packet completes with the mark")
        cases.expect(len(cases.logged(outcome, "late", cut)) == len(unread) + 1, "four late packets in one cycle")
        cases.expect(integration_list(outcome) == [(20, 1, T(5))], f"integrations {integration_list(outcome)}")
        late_counts = [s["late"] for s in statuses(outcome)]
        cases.expect(late_counts == [len(unread) + 1], f"late counts {late_counts}")
    return case, check


# reset with a status packet behind a stalled readout
def run_statreset():
    reset_at = S(4) + 300
    restart = reset_at + 12
    first = restart + 128

    def T(frame):
        return first + frame * FRAME

    case = cases.Case("statreset", T(3) + TAIL, 403)
    chains = crossed_chains()
    case.send_models(cases.model_states(case.rng, [900 + 100 * s for s in range(STATIONS)]), 2, 40)
    case.send_config(1, 1, 10, chains, 100)

    # readout of 10 stalled, cut off at S(4) - 128
    case.ready[S(3):restart] = 0
    case.rst_n[reset_at:restart] = 0

    # earliest restart
    case.mark[S(4) + 1:] = 0
    case.mark[first::FRAME] = 1
    case.send_models(cases.model_states(case.rng, [1500 + 100 * s for s in range(STATIONS)]), 2, restart + 4)
    case.send_config(1, 1, 500, chains, restart + 4)

    def check(outcome):
        cases.expect(len(outcome.epochs) == 2, "two epochs")
        cases.expect(integration_list(outcome) == [(10, 1, S(2)), (11, 1, S(3)), (500, 1, T(2))],
                     f"integrations {integration_list(outcome)}")
        numbers = [s["number"] for s in statuses(outcome)]
        cases.expect(numbers == [500], f"status packets {numbers}")
        cases.expect(len(outcome.packets) == ALL_CHAINS + 1, "one readout")
    return case, check


# mark in phase 3,968 of a stopped counter
def run_mark3968():
    cut = S(2) + xm.DECISION_PHASE

    def T(frame):
        return cut + (frame - 3) * FRAME

    case = cases.Case("mark3968", T(6) + TAIL, 404)
    case.mark[S(2) + 1:] = 0
    case.mark[cut::FRAME] = 1
    case.send_models(cases.model_states(case.rng, [1200 + 150 * s for s in range(STATIONS)]), 5, T(3) + 200)
    case.send_config(1, 1, 20, crossed_chains(), T(3) + 600)

    def check(outcome):
        realigned = cases.logged(outcome, "realign")
        cases.expect([entry[0] for entry in realigned] == [cut], f"realignments {realigned}")
        cases.expect(integration_list(outcome) == [(20, 1, T(5))], f"integrations {integration_list(outcome)}")
        marks = [s["mark"] for s in statuses(outcome)]
        cases.expect(marks == [1], f"mark counts {marks}")
    return case, check


# integer delay 319 used as 320
def run_clamp319():
    case = cases.Case("clamp319", S(3) + TAIL, 405)
    arrival = [int(v) for v in case.rng.integers(0, 40, STATIONS)]
    case.lanes = cases.station_lanes(case.rng, case.cycles, arrival, noise=0.8)
    delays = [xm.DELAY_MIN - 1] + [1200 + 41 * s for s in range(1, STATIONS)]
    states = cases.model_states(case.rng, delays, fractions=[0] * STATIONS, delay_rates=[0] * STATIONS)
    case.send_models(states, 2, 40)
    case.send_config(1, 1, 40, crossed_chains(), 100)

    def check(outcome):
        frame = outcome.epochs[0].frames[2]
        cases.expect(frame.states[0].raw_delay == 319 and frame.states[0].integer_delay == 320, "delay 319 clamped")
        cases.expect(integration_list(outcome) == [(40, 1, S(2))], f"integrations {integration_list(outcome)}")
        clamps = [s["clamp"] for s in statuses(outcome)]
        cases.expect(clamps == [2], f"clamp counts {clamps}")
    return case, check


# discard after a packet without cmd_tlast
def run_skiphead():
    case = cases.Case("skiphead", S(4) + TAIL, 406)
    chains = crossed_chains()
    case.send_models(cases.model_states(case.rng, [1300 + 70 * s for s in range(STATIONS)]), 2, 40)
    case.send(xm.model_packet(3, 9, 0, 0, 0, 0), 100, last=False)
    case.send([(1 << 63) | (7 << 60)], 120, last=False)
    case.send(xm.config_packet(1, 1, 5, chains), 140)

    # Sent after the phase 3,968 at which a parser that took the start above
    # would decide it, and before S(2), so the good start comes one frame later.
    case.send_config(1, 1, 30, chains, S(1) + 4000)

    def check(outcome):
        cases.expect(integration_list(outcome) == [(30, 1, S(3))], f"integrations {integration_list(outcome)}")
        malformed = [s["malformed"] for s in statuses(outcome)]
        cases.expect(malformed == [1], f"malformed counts {malformed}")
    return case, check


RUNS = {
    "len8193": run_len8193,
    "latecoincide": run_latecoincide,
    "statreset": run_statreset,
    "mark3968": run_mark3968,
    "clamp319": run_clamp319,
    "skiphead": run_skiphead,
}


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases with the reference model.")
    parser.add_argument("--out", type=Path, required=True, help="folder that receives one folder a case")
    parser.add_argument("runs", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    failed = 0
    for name in args.runs or list(RUNS):
        if name not in RUNS:
            print(f"{name}: no such directed case")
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
        print(f"{name}: {case.cycles} cycles, {len(case.beats)} command beats, {len(outcome.packets)} packets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

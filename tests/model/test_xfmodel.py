import numpy as np
import pytest

import gen_cases as gc
import xfmodel as xm
from xfmodel import FRAME, STATIONS, CHAINS, ALL_CHAINS, MASK32

START_MARK = 216


def frame_start(frame):
    return START_MARK + FRAME * frame


def basic_case(cycles=20000, seed=5, length=1, stop_number=3):
    """Models for frame 2 and a start at frame 2, stopped after stop_number - 1 integrations."""
    case = gc.Case("test", cycles, seed)
    rng = case.rng
    case.states = gc.model_states(rng, [700 + 300 * s for s in range(STATIONS)])
    case.send_models(case.states, 2, 40)
    case.groups = [[(1, s), (2, (s + 1) % 8), (2, (s + 3) % 8)] for s in range(STATIONS)]
    case.chains = gc.chains_from_groups(rng, case.groups)
    case.send_config(1, length, 1, case.chains, 100)
    case.send_config(0, length, stop_number, case.chains, frame_start(2) + 300)
    return case


def status_list(outcome):
    return [gc.status_fields(words[0]) for words in outcome.packets if len(words) == 1]


# tables and sample coding

def lagrange(fraction):
    t = 1 + fraction / 8
    weights = []
    for k in range(4):
        w = 1.0
        for m in range(4):
            if m != k:
                w *= (t - m) / (k - m)
        weights.append(w)
    return weights


@pytest.mark.parametrize("fraction", range(8))
def test_interpolator_is_scaled_lagrange(fraction):
    table = xm.INTERP[fraction]
    rounded = [round(32 * w) for w in lagrange(fraction)]
    assert table.sum() == 32
    if fraction in (3, 5):
        assert sum(abs(a - b) for a, b in zip(table, rounded)) == 1
    else:
        assert list(table) == rounded


def test_rotation_tables():
    assert xm.COS[0] == 7 and xm.SIN[0] == 0
    assert xm.COS[16] == 0 and xm.SIN[16] == 7
    assert xm.COS[32] == -7 and xm.SIN[48] == -7
    assert np.all(np.abs(xm.COS) <= 7) and np.all(np.abs(xm.SIN) <= 7)


def test_requantizer():
    v = np.array([-300, -256, -255, -1, 0, 0, 1, 255, 256, 840])
    main = np.array([1, 1, 1, 1, 3, -1, -3, -1, -1, -1])
    assert list(xm.requantize(v, main)) == [-3, -3, -1, -1, 1, -1, 1, 1, 3, 3]


def test_sample_codes():
    assert list(xm.CODE_VALUES) == [1, 3, -1, -3]
    for value in (1, 3, -1, -3):
        assert xm.CODE_VALUES[xm.encode_value(value)] == value


def test_package_is_parsed():
    package = xm.read_package()
    assert package["LAGS"] == xm.LAGS and 12 <= xm.LAGS <= 18
    assert (package["DELAY_MIN"], package["DELAY_MAX"]) == (320, 7935)


# packet formats

def test_config_packet_layout():
    chains = [(index % 2, index % 8) for index in range(ALL_CHAINS)]
    words = xm.config_packet(1, 300, 0x1234, chains, rng=np.random.default_rng(1))
    assert words[0] >> 63 == 1 and words[0] >> 60 & 7 == 2 and words[0] >> 56 & 0xF == 4
    assert words[0] >> 55 & 1 == 1 and (words[0] >> 40 & 0x3FFF) == 299 and words[0] & 0xFFFF == 0x1234
    assert all(w >> 63 == 0 for w in words[1:])
    assert xm.decode_chains(words) == chains
    # chain 15(b-1)+i in bits 4i+3:4i of beat b
    assert words[2] & 0xF == (1 << 3 | 7)


def test_model_packet_layout():
    words = xm.model_packet(5, 0x12345678, 0xAAAA5555, 0xFFFFFFFF, 3, 4, rng=np.random.default_rng(2))
    assert words[0] >> 60 & 7 == 1 and words[0] >> 56 & 0xF == 5 and words[0] >> 48 & 7 == 5
    assert words[0] & MASK32 == 0x12345678
    assert [w & MASK32 for w in words[1:]] == [0xAAAA5555, 0xFFFFFFFF, 3, 4]
    assert all(w >> 63 == 0 for w in words[1:])


def test_groups_ignore_fields():
    chains = [(1, 6), (0, 2), (1, 7), (1, 0), (0, 5)] + [(0, 0)] * 35
    assert xm.station_groups(chains, 0) == [(0, 1, 6), (1, 3, 2), (4, 1, 5)]


def test_chain_header_fields():
    word = xm.chain_header(7, 4, 3, 5, -40, 16384, 0xBEEF, lags=16)
    assert word >> 57 & 7 == 7 and word >> 54 & 7 == 4 and word >> 51 & 7 == 3 and word >> 48 & 7 == 5
    assert xm.signed(word >> 40, 8) == -40 and word >> 35 & 0x1F == 16
    assert word >> 21 & 0x3FFF == 16383 and word & 0xFFFF == 0xBEEF and word >> 16 & 0x1F == 0


# sample-level definitions, written out loop by loop

def naive_streams(case, first, last, states_by_frame):
    x = xm.CODE_VALUES[case.lanes]
    streams = {}
    for station in range(STATIONS):
        values = {}
        for n in range(first, last):
            frame = (n - START_MARK) // FRAME
            delay, _, phase, rate = states_by_frame[frame][station]
            integer = min(max(delay >> 19, 320), 7935)
            h = xm.INTERP[(delay >> 16) & 7]
            z = sum(int(h[t]) * int(x[station, n - integer - t]) for t in range(4))
            theta = (phase + (n - frame_start(frame)) * rate) % 2**32
            index = theta >> 26
            parts = []
            for v in (z * int(xm.COS[index]), -z * int(xm.SIN[index])):
                negative = v < 0 or (v == 0 and x[station, n - integer - 1] < 0)
                parts.append((3 if abs(v) >= 256 else 1) * (-1 if negative else 1))
            values[n] = complex(parts[0], parts[1])
        streams[station] = values
    return streams


def stepped(state):
    delay, delay_rate, phase, phase_rate = state
    return ((delay + delay_rate) & MASK32, delay_rate, (phase + 4096 * phase_rate) & MASK32, phase_rate)


@pytest.mark.parametrize("lags", [xm.LAGS, 12, 18])
def test_sums_match_loop_model(lags):
    case = basic_case(cycles=24000, length=2, stop_number=2)
    outcome = xm.simulate(case.stimulus(), lags=lags)
    defaults = [(320 << 19, 0, 0, 0)] * STATIONS
    states = {0: defaults, 1: defaults, 2: case.states, 3: [stepped(s) for s in case.states]}
    u0, u1 = frame_start(2), frame_start(4) - 1
    streams = naive_streams(case, u0 - 3 * lags, u1 + 1, states)

    chain_packets = [words for words in outcome.packets if len(words) > 1]
    assert len(chain_packets) == ALL_CHAINS
    checked = 0
    for station in (0, 5):
        for first_chain, size, source in xm.station_groups(case.chains, station):
            depth = size * lags // 2
            for k in range(size * lags):
                total = sum(streams[station][u - depth] * streams[source][u - k].conjugate()
                            for u in range(u0 + k, u1 + 1))
                chain = first_chain + k // lags
                words = chain_packets[station * CHAINS + chain]
                header = words[0]
                assert header >> 51 & 7 == source and header >> 48 & 7 == size
                assert xm.signed(header >> 40, 8) == (k // lags) * lags - depth
                assert header >> 35 & 0x1F == lags and header >> 21 & 0x3FFF == 1
                word = words[1 + k % lags]
                assert xm.signed(word, 32) == total.real and xm.signed(word >> 32, 32) == total.imag
                checked += 1
    assert checked == 2 * CHAINS * lags


def test_lag_convention():
    """A signal that reaches the source station l samples before the own station peaks at lag l."""
    case = gc.Case("lag", 20000, 9)
    lead = 5
    arrival = [lead if s == 0 else 0 for s in range(STATIONS)]
    case.lanes = gc.station_lanes(case.rng, case.cycles, arrival, noise=0.3)
    case.send_models([(gc.delay_word(1000), 0, 0, 0)] * STATIONS, 2, 40)
    chains = gc.single_chains([1 if index == 0 else 0 for index in range(ALL_CHAINS)])
    case.send_config(1, 1, 0, chains, 100)
    case.send_config(0, 1, 1, chains, frame_start(2) + 300)
    outcome = xm.simulate(case.stimulus())
    _, source, depth, values = outcome.integrations()[0].sums[(0, 0)]
    assert source == 1
    assert int(np.argmax(np.abs(values))) - depth == lead


def test_mask_ignores_old_source():
    """Sums of an integration do not depend on its source's corrected samples from before it."""
    first = basic_case(length=1)
    second = basic_case(length=1)
    start = frame_start(2)
    delay = 700 + 300 * 1
    # lane samples that only reach station 1's corrected stream before the start
    span = slice(start - delay - 600, start - delay - 4)
    second.lanes[1, span] = (second.lanes[1, span] + 1) % 4
    a = xm.simulate(first.stimulus())
    b = xm.simulate(second.stimulus())
    assert xm.station_groups(first.chains, 0)[1][2] == 1
    assert not np.array_equal(a.streams[1, start - 2000:start], b.streams[1, start - 2000:start])
    assert np.array_equal(a.streams[1, start:], b.streams[1, start:])
    _, _, _, va = a.integrations()[0].sums[(0, 1)]
    _, _, _, vb = b.integrations()[0].sums[(0, 1)]
    assert np.array_equal(va, vb)


# control behaviour

def test_start_waits_for_gap_after_reset():
    on_time = gc.Case("gap", 20000, 3, first_mark=gc.RELEASE + 128)
    late = gc.Case("gap", 20000, 3, first_mark=gc.RELEASE + 127)
    for case in (on_time, late):
        case.send_models(gc.model_states(case.rng, [500] * STATIONS), 1, 0)
        case.send_config(1, 1, 0, gc.single_chains([0] * ALL_CHAINS), 0)
        case.send_config(0, 1, 1, gc.single_chains([0] * ALL_CHAINS), case.S(3) + 300)
    assert xm.simulate(on_time.stimulus()).integrations()[0].start == gc.RELEASE + 8320
    assert xm.simulate(late.stimulus()).integrations()[0].start == late.S(3)


@pytest.mark.parametrize("offset, taken", [(-1, True), (0, False)])
def test_model_deadline(offset, taken):
    case = basic_case(length=2, stop_number=2)
    case.send_ending(xm.model_packet(2, 4, gc.delay_word(4444), 0, 0, 0), frame_start(3) + offset)
    outcome = xm.simulate(case.stimulus())
    frames = {f.number: f for f in outcome.epochs[0].frames}
    assert (frames[4].states[2].integer_delay == 4444) == taken
    assert status_list(outcome)[-1]["late"] == (0 if taken else 1)


@pytest.mark.parametrize("offset, taken", [(-1, True), (0, False)])
def test_config_deadline(offset, taken):
    case = gc.Case("deadline", 28000, 6)
    case.send_models(gc.model_states(case.rng, [900] * STATIONS), 2, 40)
    chains = gc.single_chains([1] * ALL_CHAINS)
    other = gc.single_chains([3] * ALL_CHAINS)
    case.send_config(1, 2, 1, chains, 100)
    case.send_ending(xm.config_packet(1, 2, 2, other), frame_start(3) + offset)
    case.send_config(0, 2, 3, chains, frame_start(4) + 2000)
    outcome = xm.simulate(case.stimulus())
    second = outcome.integrations()[1]
    assert (second.chains == other) == taken
    assert status_list(outcome)[0]["late"] == (0 if taken else 1)


def test_pending_model_replaced():
    case = basic_case(cycles=24000)
    case.send(xm.model_packet(6, 5, gc.delay_word(2000), 0, 0, 0), frame_start(2) + 500)
    case.send(xm.model_packet(6, 4, gc.delay_word(3000), 0, 0, 0), frame_start(2) + 900)
    outcome = xm.simulate(case.stimulus())
    frames = {f.number: f for f in outcome.epochs[0].frames}
    assert frames[4].states[6].integer_delay == 3000
    assert frames[5].states[6].integer_delay == 3000
    assert status_list(outcome)[0]["late"] == 0


def test_replacement_next_to_read_is_refused():
    case = basic_case()
    case.send(xm.model_packet(6, 4, gc.delay_word(2000), 0, 0, 0), frame_start(2) + 100)
    case.send(xm.model_packet(6, 5, gc.delay_word(3000), 0, 0, 0), frame_start(3) + 60)
    with pytest.raises(xm.CaseError):
        xm.simulate(case.stimulus())


@pytest.mark.parametrize("beats, counted", [
    ([(1 << 63) | (2 << 60) | (4 << 56), 0, 0], 1),
    ([(1 << 63) | (2 << 60) | (4 << 56), 0, 0, 0, 0], 1),
    ([(1 << 63) | (5 << 60) | (4 << 56), 0, 0, 0], 1),
    ([(1 << 63) | (2 << 60) | (3 << 56), 0, 0, 0], 1),
    ([(1 << 63) | (2 << 60) | (4 << 56), 0, 1 << 63, 0], 1),
    ([0, 0, 0], 0),
])
def test_malformed_packets(beats, counted):
    case = basic_case()
    case.send(beats, frame_start(2) + 1000)
    case.send(xm.model_packet(1, 9, 0, 0, 0, 0), frame_start(2) + 1100)
    outcome = xm.simulate(case.stimulus())
    first = status_list(outcome)[0]
    assert first["malformed"] == counted
    assert len(gc.logged(outcome, "taken")) == 11


def test_event_next_to_boundary_is_refused():
    case = basic_case()
    case.send([(1 << 63) | (6 << 60)], frame_start(3) - 10)
    with pytest.raises(xm.CaseError, match="within"):
        xm.simulate(case.stimulus())


def test_marks_counted_and_ignored_while_running():
    case = basic_case(length=2, stop_number=2)
    case.mark[frame_start(3)] = 0
    case.mark[frame_start(3) + 50] = 1
    outcome = xm.simulate(case.stimulus())
    assert status_list(outcome)[0]["mark"] == 2
    assert [f.start for f in outcome.epochs[0].frames][:5] == [frame_start(f) for f in range(5)]


def test_realignment_while_stopped():
    case = gc.Case("realign", 24000, 8)
    case.send_models(gc.model_states(case.rng, [900] * STATIONS, rates=[0] * 8, delay_rates=[0] * 8), 2, 40)
    case.send_config(1, 2, 1, gc.single_chains([1] * ALL_CHAINS), 100)
    case.send_config(0, 2, 2, gc.single_chains([1] * ALL_CHAINS), frame_start(2) + 300)
    cut = frame_start(4) + 2000
    case.mark[frame_start(4) + 1:] = 0
    case.mark[cut::FRAME] = 1
    outcome = xm.simulate(case.stimulus())
    frames = outcome.epochs[0].frames
    assert frames[5].start == cut and frames[5].number == 5
    assert not frames[5].stream_ok and frames[6].stream_ok
    assert status_list(outcome)[0]["mark"] == 0
    assert len(gc.logged(outcome, "realign")) == 1


def test_realignment_of_moving_model_is_refused():
    case = gc.Case("realign", 20000, 8)
    case.send_models(gc.model_states(case.rng, [900] * STATIONS), 2, 40)
    case.send_config(1, 2, 1, gc.single_chains([1] * ALL_CHAINS), 100)
    case.send_config(0, 2, 2, gc.single_chains([1] * ALL_CHAINS), frame_start(2) + 300)
    case.mark[frame_start(4) + 500] = 1
    with pytest.raises(xm.CaseError, match="moves"):
        xm.simulate(case.stimulus())


def test_clamp_counts_and_state():
    case = gc.Case("clamp", 20000, 4)
    states = gc.model_states(case.rng, [330] * STATIONS, delay_rates=[gc.delay_rate(-8)] * STATIONS)
    case.send_models(states, 2, 40)
    case.send_config(1, 1, 0, gc.single_chains([0] * ALL_CHAINS), 100)
    case.send_config(0, 1, 2, gc.single_chains([0] * ALL_CHAINS), frame_start(2) + 300)
    outcome = xm.simulate(case.stimulus())
    frames = {f.number: f for f in outcome.epochs[0].frames}
    assert frames[3].states[0].integer_delay == 322
    assert frames[4].states[0].integer_delay == 320 and frames[4].states[0].raw_delay == 314
    assert [s["clamp"] for s in status_list(outcome)] == [0, STATIONS]


def test_overrun_drops_and_merges():
    case = basic_case(cycles=26000, stop_number=4)
    release = frame_start(5) + 300
    case.ready[frame_start(3):release] = 0
    outcome = xm.simulate(case.stimulus())
    statuses = status_list(outcome)
    assert [s["number"] for s in statuses] == [2, 3]
    assert statuses[0]["dropped"] == 2 * ALL_CHAINS - 1 and statuses[1]["dropped"] == 0
    assert len(outcome.packets) == 1 + 1 + ALL_CHAINS + 1
    assert len(outcome.packets[0]) == 1 + xm.LAGS and outcome.packets[0][0] >> 54 & 0x3F == 0


def test_readout_that_may_be_cut_is_refused():
    case = basic_case()
    case.ready[frame_start(3):frame_start(3) + 2000] = 0
    with pytest.raises(xm.CaseError, match="cut-off"):
        xm.simulate(case.stimulus())


def test_reset_discards_partial_packet():
    case = basic_case(cycles=20000, stop_number=9)
    reset_at = frame_start(4) + 700
    case.ready[frame_start(4):reset_at + 10] = 0
    case.ready[frame_start(4) + 500:frame_start(4) + 503] = 1
    case.rst_n[reset_at:reset_at + 10] = 0
    outcome = xm.simulate(case.stimulus())
    assert len(outcome.epochs) == 2
    assert len(outcome.packets) == ALL_CHAINS + 1


def test_command_ready_after_release():
    rst_n = np.ones(40, dtype=np.uint8)
    rst_n[:10] = 0
    rst_n[20:25] = 0
    times = xm.accept_times([(0, False, 1), (0, True, 2), (17, False, 3), (21, True, 4)], rst_n)
    assert times == [14, 15, 17, 29]


def test_cases_follow_lags():
    for lags in (12, 18):
        case = basic_case()
        outcome = xm.simulate(case.stimulus(), lags=lags)
        chain_packets = [words for words in outcome.packets if len(words) > 1]
        assert all(len(words) == 1 + lags for words in chain_packets)
        assert all(words[0] >> 35 & 0x1F == lags for words in chain_packets)


def test_generator_refuses_broken_case(monkeypatch):
    def broken():
        case = basic_case()
        case.send([(1 << 63) | (6 << 60)], frame_start(4) - 5)
        return case, lambda outcome: None
    monkeypatch.setitem(gc.RUNS, "broken", broken)
    with pytest.raises(xm.CaseError):
        gc.build("broken")


def test_all_runs_build(tmp_path):
    total = 0
    for name in gc.RUNS:
        case, outcome = gc.build(name)
        assert case.rst_n[:8].sum() == 0
        total += case.cycles
    assert len(gc.RUNS) <= 12 and total <= 400000


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == gc.HEADER.strip()
    assert all(len(line) == digits for line in lines[1:])
    return [int(line, 16) for line in lines[1:]]


def test_written_files(tmp_path):
    case, outcome = gc.build("overrun")
    gc.write_case(case, outcome, tmp_path)
    info = read_hex(tmp_path / "info.hex", 8)
    stim = read_hex(tmp_path / "stim.hex", 5)
    commands = read_hex(tmp_path / "cmd.hex", 25)
    results = read_hex(tmp_path / "expect.hex", 17)
    assert info == [case.cycles, len(commands), len(results), 0]
    assert len(stim) == case.cycles and all(word >> 19 == 0 for word in stim)
    assert [word >> 18 & 1 for word in stim] == list(case.rst_n)
    assert [word >> 16 & 1 for word in stim] == list(case.ready)
    assert [word >> 2 & 3 for word in stim] == list(case.lanes[1])
    for word, (earliest, last, data) in zip(commands, case.beats):
        assert (word >> 68, word >> 64 & 0xF, word & (2**64 - 1)) == (earliest, int(last), data)

    # whole packets: a header first, tlast on the last beat only
    packets, current = [], []
    for word in results:
        current.append(word & (2**64 - 1))
        if word >> 64:
            packets.append(current)
            current = []
    assert not current and packets == outcome.packets
    assert all(p[0] >> 63 == 1 and len(p) in (1, 1 + xm.LAGS) for p in packets)

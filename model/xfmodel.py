# Reference model of the Wodonga-XF core at port-cycle level

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def read_package(path=ROOT / "rtl" / "xf_pkg.sv"):
    text = Path(path).read_text()
    found = re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)
    return {name: int(value) for name, value in found}


PKG = read_package()
LAGS = PKG["LAGS"]
STATIONS = PKG["STATIONS"]
CHAINS = PKG["CHAINS"]
FRAME = PKG["FRAME_CYCLES"]
DELAY_MIN = PKG["DELAY_MIN"]
DELAY_MAX = PKG["DELAY_MAX"]
ALL_CHAINS = STATIONS * CHAINS

# frame schedule
ENGINE_PHASE = 64
ENGINE_LAST = 1087
CONFIG_PHASE = 1088
CONFIG_LAST = 1151
DECISION_PHASE = 3968
CUTOFF = 128
READY_DELAY = 4
START_GAP = 8320

# guarantees the cases may rely on
FIRST_HEADER = 400
READOUT_CYCLES = 3000
READOUT_MARGIN = 1.5
EVENT_GUARD = 16
RACE_GUARD = 16

MODEL_TYPE = 1
CONFIG_TYPE = 2
PACKET_BEATS = {MODEL_TYPE: 5, CONFIG_TYPE: 4}
CHAIN_TYPE = 1
STATUS_TYPE = 2

DEFAULT_DELAY = DELAY_MIN << 19

# sample code {sign, mag} to value
CODE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)

INTERP = np.array([
    [0, 32, 0, 0],
    [-1, 30, 4, -1],
    [-2, 26, 9, -1],
    [-2, 22, 14, -2],
    [-2, 18, 18, -2],
    [-2, 14, 22, -2],
    [-1, 9, 26, -2],
    [-1, 4, 30, -1],
], dtype=np.int64)

COS = np.array([round(7 * math.cos(2 * math.pi * i / 64)) for i in range(64)], dtype=np.int64)
SIN = np.array([round(7 * math.sin(2 * math.pi * i / 64)) for i in range(64)], dtype=np.int64)


class CaseError(Exception):
    """The stimulus leaves an outcome that the specification does not fix."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_value(value):
    sign = 1 if value < 0 else 0
    mag = 1 if abs(value) == 3 else 0
    return (sign << 1) | mag


def requantize(v, main_tap):
    """Two-bit code value of v; zero takes the sign of the main tap."""
    negative = (v < 0) | ((v == 0) & (main_tap < 0))
    large = np.abs(v) >= 256
    return np.where(large, 3, 1) * np.where(negative, -1, 1)


# packets

def reserved_bits(rng, mask):
    return int(rng.integers(0, 1 << 63)) & mask if rng is not None else 0


def model_packet(station, frame, delay, delay_rate, phase, phase_rate, rng=None):
    """Model packet; with rng, the reserved bits are filled at random."""
    header = (1 << 63) | (MODEL_TYPE << 60) | (5 << 56) | (station << 48) | (frame & MASK32)
    words = [header | reserved_bits(rng, 0x00F8FFFF00000000)]
    for value in (delay, delay_rate, phase, phase_rate):
        words.append(value & MASK32 | reserved_bits(rng, 0x7FFFFFFF00000000))
    return words


def config_packet(run, length, number, chains, rng=None):
    """Configuration packet; with rng, the reserved bits are filled at random."""
    header = (1 << 63) | (CONFIG_TYPE << 60) | (4 << 56) | (int(run) << 55)
    header |= ((length - 1) & 0x3FFF) << 40 | (number & MASK16)
    words = [header | reserved_bits(rng, 0x004000FFFFFF0000),
             reserved_bits(rng, 0x7000000000000000),
             reserved_bits(rng, 0x7000000000000000),
             reserved_bits(rng, 0x7FFFFF0000000000)]
    for index, (concat, source) in enumerate(chains):
        beat, slot = divmod(index, 15)
        words[1 + beat] |= ((concat & 1) << 3 | (source & 7)) << (4 * slot)
    return words


def decode_chains(words):
    chains = []
    for index in range(ALL_CHAINS):
        beat, slot = divmod(index, 15)
        nibble = (words[1 + beat] >> (4 * slot)) & 0xF
        chains.append((nibble >> 3, nibble & 7))
    return chains


def station_groups(chains, station):
    """(first chain, chain count, source) of each group of one station."""
    groups = []
    for chain in range(CHAINS):
        concat, source = chains[station * CHAINS + chain]
        if chain == 0 or not concat:
            groups.append([chain, 1, source])
        else:
            groups[-1][1] += 1
    return [tuple(group) for group in groups]


def chain_header(station, chain, source, size, first_lag, length, number, lags=LAGS):
    word = (1 << 63) | (CHAIN_TYPE << 60) | (station << 57) | (chain << 54)
    word |= (source << 51) | (size << 48) | ((first_lag & 0xFF) << 40)
    word |= (lags << 35) | (((length - 1) & 0x3FFF) << 21) | (number & MASK16)
    return word


def status_word(counts, number):
    word = (1 << 63) | (STATUS_TYPE << 60)
    word |= min(counts.get("clamp", 0), 255) << 48
    word |= min(counts.get("dropped", 0), 255) << 40
    word |= min(counts.get("malformed", 0), 255) << 32
    word |= min(counts.get("late", 0), 255) << 24
    word |= min(counts.get("mark", 0), 255) << 16
    return word | (number & MASK16)


def sum_word(value):
    re_part = int(round(value.real))
    im_part = int(round(value.imag))
    return ((im_part & MASK32) << 32) | (re_part & MASK32)


# model state of one station for one frame

@dataclass(frozen=True)
class ModelState:
    delay: int = DEFAULT_DELAY
    delay_rate: int = 0
    phase: int = 0
    phase_rate: int = 0

    def step(self):
        return ModelState((self.delay + self.delay_rate) & MASK32, self.delay_rate,
                          (self.phase + FRAME * self.phase_rate) & MASK32, self.phase_rate)

    @property
    def raw_delay(self):
        return self.delay >> 19

    @property
    def integer_delay(self):
        return min(max(self.raw_delay, DELAY_MIN), DELAY_MAX)

    @property
    def fraction(self):
        return (self.delay >> 16) & 7

    @property
    def clamped(self):
        return not DELAY_MIN <= self.raw_delay <= DELAY_MAX


@dataclass
class Stimulus:
    rst_n: np.ndarray
    mark: np.ndarray
    ready: np.ndarray
    lanes: np.ndarray
    beats: list = field(default_factory=list)

    @property
    def cycles(self):
        return len(self.rst_n)

    def samples(self):
        return CODE_VALUES[self.lanes]


@dataclass
class Event:
    kind: str
    first: int
    last: int
    note: str = ""


@dataclass
class Frame:
    number: int
    start: int
    states: list
    stream_ok: bool
    end: int = None


@dataclass
class Config:
    run: bool
    length: int
    number: int
    chains: list
    accepted: int = None


@dataclass
class Integration:
    number: int
    length: int
    chains: list
    start: int
    start_frame: int
    end_frame: int
    end: int = None
    sums: dict = None

    def groups(self, station):
        return station_groups(self.chains, station)


@dataclass
class Readout:
    integration: Integration
    boundary: int
    cutoff: float = math.inf
    counts: dict = None
    dropped: int = 0


@dataclass
class Epoch:
    release: int
    end: int = None
    by_reset: bool = False
    frames: list = field(default_factory=list)
    integrations: list = field(default_factory=list)
    readouts: list = field(default_factory=list)
    swaps: list = field(default_factory=list)
    events: list = field(default_factory=list)


@dataclass
class Outcome:
    packets: list
    epochs: list
    accepted: list
    log: list
    streams: np.ndarray
    stream_ok: np.ndarray

    @property
    def beats(self):
        return [(index == len(words) - 1, word) for words in self.packets
                for index, word in enumerate(words)]

    def integrations(self):
        return [i for epoch in self.epochs for i in epoch.integrations if i.end is not None]

    def readouts(self):
        return [r for epoch in self.epochs for r in epoch.readouts]


def accept_times(beats, rst_n):
    """Cycle in which the bench's command beats are accepted (-1 if never)."""
    cycles = len(rst_n)
    ready = rst_n.astype(bool).copy()
    for back in range(1, READY_DELAY + 1):
        ready[back:] &= rst_n[:-back].astype(bool)
        ready[:back] = False
    next_ready = np.full(cycles + 1, cycles, dtype=np.int64)
    for cycle in range(cycles - 1, -1, -1):
        next_ready[cycle] = cycle if ready[cycle] else next_ready[cycle + 1]
    times = []
    free = 0
    for earliest, _, _ in beats:
        start = max(earliest, free)
        cycle = next_ready[start] if start < cycles else cycles
        if cycle >= cycles:
            times.append(-1)
            free = cycles
        else:
            times.append(int(cycle))
            free = int(cycle) + 1
    return times


class Parser:
    """Command parser: turns accepted beats into packets and malformed events."""

    def __init__(self, core):
        self.core = core
        self.state = "hunt"
        self.words = []
        self.first = None
        self.bad = False

    def beat(self, cycle, last, data):
        header = data >> 63 & 1
        if self.state == "hunt":
            if not header:
                self.core.note(cycle, "discard", "beat without header")
                return
            self.words = [data]
            self.first = cycle
            self.bad = False
            self.state = "body"
        elif self.state == "body":
            if header:
                self.bad = True
                self.state = "skip"
            else:
                self.words.append(data)
        if last:
            self.finish(cycle)
            return
        if self.state == "body":
            kind = self.words[0] >> 60 & 7
            length = self.words[0] >> 56 & 0xF
            expected = PACKET_BEATS.get(kind)
            if expected == length and len(self.words) == expected:
                self.bad = True
                self.state = "skip"

    def finish(self, cycle):
        kind = self.words[0] >> 60 & 7
        length = self.words[0] >> 56 & 0xF
        expected = PACKET_BEATS.get(kind)
        good = not self.bad and expected == length and len(self.words) == expected
        self.state = "hunt"
        if not good:
            self.core.event("malformed", self.first, cycle)
            self.core.note(cycle, "malformed", f"type {kind} length {length} beats {len(self.words)}")
        elif kind == MODEL_TYPE:
            self.core.model_packet(cycle, self.words)
        else:
            self.core.config_packet(cycle, self.words)


class CoreModel:
    def __init__(self, stimulus, lags=LAGS, requantizer=requantize):
        if lags % 2:
            raise ValueError("LAGS must be even")
        self.stim = stimulus
        self.lags = lags
        self.requantizer = requantizer
        self.log = []
        self.epochs = []
        self.taken = []
        self.reads = []

    # bookkeeping

    def note(self, cycle, what, detail=""):
        self.log.append((cycle, what, detail))

    def event(self, kind, first, last=None, note=""):
        self.epoch.events.append(Event(kind, first, first if last is None else last, note))

    # cycle loop

    def run(self):
        stim = self.stim
        if stim.rst_n[:8].any():
            raise CaseError("a run must begin with rst_n low for 8 cycles")
        self.accepted = accept_times(stim.beats, stim.rst_n)
        if -1 in self.accepted:
            raise CaseError(f"command beat {self.accepted.index(-1)} is never accepted")
        beat_at = {cycle: index for index, cycle in enumerate(self.accepted)}
        self.check_reset_edges()

        self.epoch = None
        for cycle in range(stim.cycles):
            if not stim.rst_n[cycle]:
                if self.epoch is not None:
                    self.close_epoch(cycle, by_reset=True)
                continue
            if self.epoch is None:
                self.open_epoch(cycle)
            self.cycle(cycle, bool(stim.mark[cycle]), beat_at.get(cycle))
        if self.epoch is not None:
            self.close_epoch(stim.cycles, by_reset=False)

        self.check_races()
        streams, stream_ok = self.corrected_streams()
        packets = []
        for epoch in self.epochs:
            self.settle(epoch)
            for readout in epoch.readouts:
                readout.integration.sums = self.correlate(readout.integration, streams, stream_ok)
            packets += self.plan_readouts(epoch)
        return Outcome(packets, self.epochs, self.accepted, self.log, streams, stream_ok)

    def check_reset_edges(self):
        # The first cycle of a reset is left out of every case: a beat or a result
        # transfer in that cycle depends on how the port registers sample rst_n.
        stim = self.stim
        starts = np.flatnonzero((stim.rst_n[1:] == 0) & (stim.rst_n[:-1] == 1)) + 1
        for start in starts:
            if stim.ready[start]:
                raise CaseError(f"res_tready high in the first reset cycle {start}")
            for index, cycle in enumerate(self.accepted):
                earliest = stim.beats[index][0]
                presented = max(earliest, self.accepted[index - 1] + 1 if index else 0)
                if presented <= start < cycle:
                    raise CaseError(f"command beat {index} is presented when reset starts at {start}")

    def open_epoch(self, cycle):
        self.epoch = Epoch(release=cycle)
        self.epochs.append(self.epoch)
        self.note(cycle, "release")
        self.parser = Parser(self)
        self.frame = None
        self.next_states = None
        self.pending = [None] * STATIONS
        self.loaded = [False] * STATIONS
        self.pending_config = None
        self.running = None
        self.next_config = None
        self.decided = None

    def close_epoch(self, cycle, by_reset):
        epoch = self.epoch
        epoch.end = cycle
        epoch.by_reset = by_reset
        if self.frame is not None:
            self.frame.end = cycle
        if by_reset:
            self.note(cycle, "reset")
        self.epoch = None

    def cycle(self, cycle, mark, beat):
        seen = mark and cycle >= self.epoch.release + READY_DELAY
        frame = self.frame

        # frame counter and marks
        if frame is not None and cycle - frame.start == FRAME:
            if not seen:
                self.event("mark", cycle, note="missing")
            self.new_frame(cycle, "roll")
        elif seen and frame is None:
            self.new_frame(cycle, "align")
        elif seen:
            self.event("mark", cycle, note="off schedule")
            if self.running is None and self.decided is None:
                self.new_frame(cycle, "cut")

        # scheduled work
        if self.frame is not None:
            phase = cycle - self.frame.start
            if phase == ENGINE_PHASE:
                self.engine_step(cycle)
            elif phase == CONFIG_PHASE:
                self.config_read(cycle)
            elif phase == DECISION_PHASE:
                self.start_decision(cycle)

        if beat is not None:
            _, last, data = self.stim.beats[beat]
            self.parser.beat(cycle, last, data)

    def new_frame(self, cycle, kind):
        previous = self.frame
        if kind == "align":
            number = 0
            states = [ModelState()] * STATIONS
            stream_ok = True
        else:
            previous.end = cycle
            number = (previous.number + 1) & MASK32
            phase = cycle - previous.start
            states = self.next_states if phase > ENGINE_PHASE else previous.states
            stream_ok = kind == "roll"
        if kind == "cut":
            self.realign(cycle, previous, phase)
        self.frame = Frame(number, cycle, states, stream_ok)
        self.epoch.frames.append(self.frame)
        self.next_states = None

        # model packets whose frame came without a read
        for station, packet in enumerate(self.pending):
            if packet is not None and signed(packet["target"] - number, 32) <= 0:
                self.pending[station] = None
                self.event("late", cycle, cycle + ENGINE_PHASE, "unread model packet")
                self.note(cycle, "late", f"model packet for station {station} never read")

        if self.running is not None and number == self.running.end_frame:
            self.boundary(cycle)
        if self.decided is not None and number == self.decided[0]:
            self.begin_integration(cycle, self.decided[1])
            self.decided = None

    def realign(self, cycle, previous, phase):
        self.note(cycle, "realign", f"frame {previous.number} cut at phase {phase}")
        # The engine's writes after the cut and the delay-line prefetch for the
        # next frame are lost, so a realignment is only followed where it leaves
        # every station's model as it was.
        stepped = self.next_states if phase > ENGINE_PHASE else [s.step() for s in previous.states]
        if phase <= CONFIG_LAST and stepped != previous.states:
            raise CaseError(f"realignment at {cycle} cuts a frame whose model moves")
        if phase <= ENGINE_LAST and any(e.kind == "clamp" and e.first >= previous.start
                                        for e in self.epoch.events):
            raise CaseError(f"realignment at {cycle} cuts the engine's clamp count")
        self.loaded = [False] * STATIONS

    # model engine

    def engine_step(self, cycle):
        frame = self.frame
        target = (frame.number + 1) & MASK32
        states = []
        for station in range(STATIONS):
            packet = self.pending[station]
            if packet is not None and packet["target"] == target:
                state = packet["state"]
                self.pending[station] = None
                self.loaded[station] = True
                self.reads.append((f"model {station}", cycle))
                self.note(cycle, "load", f"station {station} frame {target}")
            else:
                state = frame.states[station].step()
            if state.clamped:
                self.event("clamp", cycle, frame.start + ENGINE_LAST, f"station {station}")
            states.append(state)
        self.next_states = states

    def model_packet(self, cycle, words):
        station = words[0] >> 48 & 7
        target = words[0] & MASK32
        state = ModelState(words[1] & MASK32, words[2] & MASK32, words[3] & MASK32, words[4] & MASK32)
        current = self.frame.number if self.frame is not None else MASK32
        if signed(target - current, 32) <= 1:
            self.event("late", cycle)
            self.note(cycle, "late", f"model packet station {station} frame {target}")
            return
        self.taken.append((f"model {station}", cycle))
        if self.pending[station] is not None:
            self.note(cycle, "replace", f"model packet station {station}")
        self.pending[station] = {"target": target, "state": state, "accepted": cycle}
        self.note(cycle, "taken", f"model packet station {station} frame {target}")

    # configuration and integrations

    def config_packet(self, cycle, words):
        header = words[0]
        config = Config(bool(header >> 55 & 1), (header >> 40 & 0x3FFF) + 1, header & MASK16,
                        decode_chains(words), cycle)
        running = self.running
        if self.decided is not None:
            raise CaseError(f"configuration packet at {cycle} falls between a start decision and its start")
        if running is not None:
            ahead = signed(config.number - running.number, 16)
            deadline = running.start + (running.end_frame - 1 - running.start_frame) * FRAME
            if ahead <= 0 or (ahead == 1 and cycle >= deadline):
                self.event("late", cycle)
                self.note(cycle, "late", f"configuration for integration {config.number}")
                return
        self.taken.append(("config", cycle))
        if self.pending_config is not None:
            self.note(cycle, "replace", "configuration")
        self.pending_config = config
        self.note(cycle, "taken", f"configuration for integration {config.number} run {int(config.run)}")

    def config_read(self, cycle):
        running = self.running
        if running is None or self.frame.number + 1 != running.end_frame:
            return
        pending = self.pending_config
        if pending is not None and pending.number == (running.number + 1) & MASK16:
            self.next_config = pending
            self.pending_config = None
            self.reads.append(("config", cycle))
        else:
            self.next_config = Config(True, running.length, (running.number + 1) & MASK16, running.chains)

    def start_decision(self, cycle):
        if self.running is not None or self.decided is not None:
            return
        pending = self.pending_config
        if pending is None or not pending.run:
            return
        start = self.frame.start + FRAME
        if pending.accepted >= self.frame.start:
            return
        if start - self.epoch.release < START_GAP:
            return
        if not all(self.loaded):
            return
        self.decided = ((self.frame.number + 1) & MASK32, pending)
        self.pending_config = None
        self.reads.append(("config", cycle))
        self.note(cycle, "decide", f"start integration {pending.number} at {start}")

    def begin_integration(self, cycle, config):
        number = self.frame.number
        self.running = Integration(config.number, config.length, config.chains, cycle, number,
                                   (number + config.length) & MASK32)
        self.epoch.integrations.append(self.running)
        self.epoch.swaps.append(cycle)
        self.note(cycle, "start", f"integration {config.number} length {config.length}")

    def boundary(self, cycle):
        ending = self.running
        ending.end = cycle
        self.epoch.readouts.append(Readout(ending, cycle))
        self.note(cycle, "end", f"integration {ending.number}")
        self.running = None
        config = self.next_config
        self.next_config = None
        if config.run:
            self.begin_integration(cycle, config)
        else:
            self.epoch.swaps.append(cycle)
            self.note(cycle, "stop")

    # checks on the finished control trace

    def check_races(self):
        # A packet taken next to the read of its slot may land before or after it.
        for kind, cycle in self.taken:
            for read_kind, read in self.reads:
                if read_kind == kind and abs(read - cycle) <= RACE_GUARD:
                    raise CaseError(f"{kind} packet at {cycle} is taken next to the read of its slot at {read}")

    def settle(self, epoch):
        swaps = sorted(epoch.swaps)
        for readout in epoch.readouts:
            later = [swap for swap in swaps if swap > readout.boundary]
            readout.cutoff = later[0] - CUTOFF if later else math.inf
        for event in epoch.events:
            for swap in swaps:
                if not (event.last < swap - EVENT_GUARD or event.first > swap):
                    raise CaseError(f"{event.kind} event at {event.first}..{event.last} "
                                    f"is within {EVENT_GUARD} cycles of the swap at {swap}")
        previous = epoch.release
        for readout in epoch.readouts:
            counts = {}
            for event in epoch.events:
                if previous <= event.first < readout.boundary:
                    counts[event.kind] = counts.get(event.kind, 0) + 1
            readout.counts = counts
            previous = readout.boundary

    # corrected streams

    def corrected_streams(self):
        x = self.stim.samples()
        cycles = self.stim.cycles
        streams = np.zeros((STATIONS, cycles), dtype=np.complex128)
        valid = np.zeros((STATIONS, cycles), dtype=bool)
        for epoch in self.epochs:
            first_sample = epoch.release + READY_DELAY
            for frame in epoch.frames:
                if not frame.stream_ok:
                    continue
                n = np.arange(frame.start, frame.end, dtype=np.int64)
                for station, state in enumerate(frame.states):
                    delay = state.integer_delay
                    oldest = n - delay - 3
                    usable = oldest >= first_sample
                    taps = [x[station, np.maximum(n - delay - t, 0)] for t in range(4)]
                    weights = INTERP[state.fraction]
                    z = sum(weights[t] * taps[t] for t in range(4))
                    theta = (state.phase + (n - frame.start) * state.phase_rate) & MASK32
                    index = theta >> 26
                    real = self.requantizer(z * COS[index], taps[1])
                    imag = self.requantizer(-z * SIN[index], taps[1])
                    streams[station, n] = real + 1j * imag
                    valid[station, n] = usable
        return streams, valid

    def correlate(self, integration, streams, valid):
        lags = self.lags
        first, last = integration.start, integration.end - 1
        count = last - first + 1
        sums = {}
        for station in range(STATIONS):
            for chain, size, source in integration.groups(station):
                depth = size * lags // 2
                own = slice(first - depth, last - depth + 1)
                other = slice(first, last + 1)
                if not (valid[station, own].all() and valid[source, other].all()):
                    raise CaseError(f"integration {integration.number} at {first} uses samples "
                                    f"that the specification leaves open (station {station}, source {source})")
                a = streams[station, own]
                b = streams[source, other]
                values = np.array([np.vdot(b[:count - k], a[k:]) for k in range(size * lags)])
                sums[(station, chain)] = (size, source, depth, values)
        return sums

    def chain_packets(self, integration):
        lags = self.lags
        packets = []
        for station in range(STATIONS):
            for chain, size, source in integration.groups(station):
                _, _, depth, values = integration.sums[(station, chain)]
                for part in range(size):
                    first_lag = part * lags - depth
                    words = [chain_header(station, chain + part, source, size, first_lag,
                                          integration.length, integration.number, lags)]
                    words += [sum_word(v) for v in values[part * lags:(part + 1) * lags]]
                    packets.append(words)
        return packets

    # packetizer

    def readout_bound(self, start, strict):
        ready = self.stim.ready
        if strict and ready[start:start + READOUT_CYCLES].all() and start + READOUT_CYCLES <= len(ready):
            return start + READOUT_CYCLES
        need = int(READOUT_CYCLES * READOUT_MARGIN)
        high = np.cumsum(ready[start:])
        reached = np.flatnonzero(high >= need)
        return start + int(reached[0]) + 1 if len(reached) else math.inf

    def plan_readouts(self, epoch):
        ready = self.stim.ready
        end = epoch.end
        lags = self.lags
        packets = []
        merged = {}
        merged_number = None
        free = epoch.release
        stall = None

        def merge(readout):
            nonlocal merged_number
            for kind, value in readout.counts.items():
                merged[kind] = merged.get(kind, 0) + value
            merged["dropped"] = merged.get("dropped", 0) + readout.dropped
            merged_number = readout.integration.number

        def flush():
            nonlocal merged
            packets.append([status_word(merged, merged_number)])
            merged = {}

        for readout in epoch.readouts:
            boundary, cutoff = readout.boundary, readout.cutoff
            chain_words = self.chain_packets(readout.integration)

            # held packet of a stalled readout still blocks every fetch
            if stall is not None and stall >= cutoff:
                readout.dropped = ALL_CHAINS
                merge(readout)
                self.note(boundary, "dropped", f"integration {readout.integration.number} whole")
                continue
            if stall is not None:
                start, strict = max(boundary, stall), False
                flush()
                stall = None
            else:
                start = max(boundary, free)
                strict = start == boundary

            high = np.flatnonzero(ready[boundary:end])
            first_high = boundary + int(high[0]) if len(high) else math.inf

            # stalled from its boundary past the cut-off: one packet held, the rest dropped
            if start == boundary and first_high >= cutoff and boundary + FIRST_HEADER < cutoff:
                if first_high >= end:
                    if epoch.by_reset:
                        return packets
                    raise CaseError(f"res_tready never rises after the readout at {boundary}")
                packets.append(chain_words[0])
                readout.dropped = ALL_CHAINS - 1
                merge(readout)
                stall = first_high
                self.note(boundary, "stalled", f"integration {readout.integration.number}")
                continue

            # reset before any packet of this readout can be complete
            if epoch.by_reset and start == boundary and end < cutoff \
                    and int(ready[boundary:end].sum()) < lags + 1:
                self.note(boundary, "lost", f"integration {readout.integration.number} at reset")
                return packets

            done = self.readout_bound(start, strict)
            if done > cutoff:
                raise CaseError(f"readout at {boundary} may still be running at its cut-off {cutoff}")
            if done > end:
                raise CaseError(f"readout at {boundary} may still be running at {end}")
            packets += chain_words
            merge(readout)
            flush()
            free = done

        if stall is not None:
            if stall >= end:
                if epoch.by_reset:
                    return packets[:-1]
                raise CaseError("res_tready never rises after a stalled readout")
            if self.readout_bound(stall, False) > end:
                raise CaseError(f"status after the stall released at {stall} may be late")
            flush()
        return packets


def simulate(stimulus, lags=LAGS, requantizer=requantize):
    return CoreModel(stimulus, lags, requantizer).run()

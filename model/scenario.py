#!/usr/bin/env python3
"""Burst scenarios and expected results for the muskie_sync testbench."""

import argparse
import pathlib
import sys

import numpy as np

from receiver import CP, N, SLOT_COUNTS, STREAMS, USED, FixedPointReceiver, Receiver, SlotMap, Thresholds

SYMBOL = N + CP
QPSK_LEVEL = 724                    # 1/sqrt(2) at 1.0 = 1024
TOLERANCE = 300                     # bench tolerance on each of I and Q
MODEL_MARGIN = 150                  # the ideal receiver must stay inside this
FRACTION_TOLERANCE = 40             # fractional step, units of 2^-10 subcarrier
SAMPLE_LIMIT = 2047

# Thresholds shared by every case
THR_COARSE = 192                    # 0.75
THR_TIMING = 20                     # 1.25
THR_FREQ = 20                       # 1.25
# R sums (I*I + Q*Q) / 256 over 32 samples: noise gives about 6 and the weakest
# burst about 7,800. The floor asks for about six of the weakest burst's samples
# and the plateau for eight windows in a row, which kept a burst's trailing edge
# quiet while R alone was the divisor.
PLATEAU_MIN = 8
ENERGY_FLOOR = 90


def wrap_offset(offset):
    """Split a carrier offset into the Schmidl-Cox fraction and the even integer."""
    integer = 2 * int(np.round(offset / 2))
    return offset - integer, integer


# Tables


def pilot_map_a():
    return {k: 0 for k in range(-25, 26, 2)}


def pilot_map_b():
    return {k: 0 for k in [-25, -21, -17, -13, -9, -5, -1, 3, 7, 11, 15, 19, 23, 25]}


def pilot_map_late():
    """Ten pilots ahead of the first data subcarrier (k = -15), then gaps of 8, 16 and 16."""
    return {k: 0 for k in list(range(-25, -15)) + [-8, 8, 24]}


def pilot_map_ok(pilots):
    positions = sorted(k + 32 for k in pilots)
    if len(positions) < 2 or any(k not in USED for k in pilots):
        return False
    return all(b - a in (1, 2, 4, 8, 16) for a, b in zip(positions, positions[1:]))


class Tables:
    def __init__(self, rng):
        self.sync1 = np.zeros(N, complex)
        for k in range(-24, 25, 2):
            if k:
                self.sync1[k + 32] = np.sqrt(2) * qpsk(rng)
        self.sync2 = np.zeros(N, complex)
        for k in USED:
            self.sync2[k + 32] = qpsk(rng)
        self.ref1 = quantize_taps(time_domain(self.sync1, 0.0)[CP:])
        self.ref2 = quantize_taps(self.sync2)
        self.pilots = {"A": with_signs(pilot_map_a(), rng), "B": with_signs(pilot_map_b(), rng)}
        # second set, used only as packets that must be rejected
        other1 = np.zeros(N, complex)
        for k in range(-24, 25, 2):
            if k:
                other1[k + 32] = np.sqrt(2) * qpsk(rng)
        other2 = np.zeros(N, complex)
        for k in USED:
            other2[k + 32] = qpsk(rng)
        self.ref1_other = quantize_taps(time_domain(other1, 0.0)[CP:])
        self.ref2_other = quantize_taps(other2)

    def words(self):
        out = [tap_word(t) for t in self.ref1]
        out += [tap_word(t) for t in self.ref2]
        out += pilot_words(self.pilots["A"])
        out += pilot_words(self.pilots["B"])
        out += [tap_word(t) for t in self.ref1_other]
        out += [tap_word(t) for t in self.ref2_other]
        return out


def qpsk(rng):
    return ((1 - 2 * rng.integers(2)) + 1j * (1 - 2 * rng.integers(2))) / np.sqrt(2)


def with_signs(pilots, rng):
    return {k: int(rng.integers(2)) for k in pilots}


def quantize_taps(values):
    scale = 15.0 / np.max(np.abs(np.concatenate([values.real, values.imag])))
    taps = np.round(values * scale)
    return np.clip(taps.real, -15, 15) + 1j * np.clip(taps.imag, -15, 15)


def tap_word(tap):
    return ((int(tap.real) & 31) << 5) | (int(tap.imag) & 31)


def pilot_words(pilots):
    mask = sum(1 << (k + 32) for k in pilots)
    sign = sum(1 << (k + 32) for k, s in pilots.items() if s)
    return [mask & 0xFFFFFFFF, mask >> 32, sign & 0xFFFFFFFF, sign >> 32]


def time_domain(spectrum, delay):
    """75 samples (prefix included) of one symbol, unit average power, delayed by delay samples."""
    k = np.arange(N) - 32
    n = np.arange(SYMBOL) - CP - delay
    return np.exp(2j * np.pi * np.outer(n, k) / N) @ spectrum / np.sqrt(len(USED))


# Scenario


class Burst:
    def __init__(self, stream, start, delay, offset, amplitude, symbols, flags, pilots, backoff, echo):
        self.stream = stream
        self.start = start                  # file position of T (integer part)
        self.delay = delay
        self.offset = offset
        self.amplitude = amplitude
        self.symbols = symbols
        self.flags = flags
        self.pilots = pilots
        self.backoff = backoff
        self.echo = echo
        self.data = []                      # per symbol: {k: complex point}
        self.exact = None                   # fixed-point search result
        self.words = []                     # fixed-point dm words, per symbol

    @property
    def fraction_integer(self):
        return wrap_offset(self.offset)

    @property
    def last_position(self):
        return self.start + 213 + 75 * (self.symbols - 1)


EXPECT = 1          # acquisition and data expected
STRONG = 2          # strong burst, cut by a reset
LONE = 4            # lone burst, gives search_cycles
SLOT16 = 8          # member of the 16-burst slot
HOSTCUT = 16        # acquired while the host link is in reset
FRAMING = 32        # values not checked: no back-off, so a late window reaches past the symbol
COLLIDED = 64       # values not checked: a later burst on the stream overlaps the data symbols
EXACT = 128         # report fields and dm words predicted bit for bit

# Detections must not depend on when within this many samples after its last
# data job the stream is released, because the job may wait for the engine.
RELEASE_SLACK = 24


class Case:
    def __init__(self, name, seed, samples, symbols, slot_shift=8, max_age=255, backoff=2, slots=16):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.tables = Tables(np.random.default_rng(7))
        self.samples = samples
        self.symbols = symbols
        self.slot_shift = slot_shift
        self.max_age = max_age
        self.backoff = backoff
        self.noise = 5.0
        self.bursts = []
        self.events = []
        self.seeds = []
        self.notes = []
        self.resets = []
        self.slot_map = SlotMap(slots)

    def burst(self, stream, start, delay=None, offset=None, amplitude=None, flags=EXPECT,
              pilots="A", backoff=None, echo=0.0, symbols=None):
        rng = self.rng
        if delay is None:
            delay = round(float(rng.uniform(0, 0.9)), 2)
        if offset is None:
            offset = 2 * int(rng.integers(-1, 2)) + round(float(rng.uniform(-0.8, 0.8)), 3)
        if amplitude is None:
            amplitude = float(rng.uniform(250, 420))
        burst = Burst(stream, start, delay, offset, amplitude, symbols or self.symbols, flags, pilots,
                      self.backoff if backoff is None else backoff, echo)
        if burst.last_position + 30 > self.samples:
            raise SystemExit(f"{self.name}: burst at {start} runs past the end")
        self.bursts.append(burst)
        return burst

    def thresholds(self, backoff=None, symbols=None):
        backoff = self.backoff if backoff is None else backoff
        symbols = self.symbols if symbols is None else symbols
        word1 = (THR_COARSE << 24) | (THR_TIMING << 16) | (THR_FREQ << 8) | (backoff << 4) | PLATEAU_MIN
        word2 = (ENERGY_FLOOR << 16) | (self.max_age << 8) | (self.slot_shift << 4) | (symbols & 15)
        return word1, word2

    def render(self):
        rng = self.rng
        shape = (STREAMS, self.samples)
        x = rng.normal(0, self.noise, shape) + 1j * rng.normal(0, self.noise, shape)
        for burst in sorted(self.bursts, key=lambda b: b.start):
            x[burst.stream] += self.waveform(burst)
        quantized = np.clip(np.round(x.real), -2048, SAMPLE_LIMIT) + 1j * np.clip(np.round(x.imag), -2048, SAMPLE_LIMIT)
        self.x = quantized

    def waveform(self, burst):
        rng = self.rng
        pilots = self.tables.pilots[burst.pilots]
        parts = [time_domain(self.tables.sync1, burst.delay), time_domain(self.tables.sync2, burst.delay)]
        for _ in range(burst.symbols):
            spectrum = np.zeros(N, complex)
            points = {}
            for k in USED:
                if k in pilots:
                    spectrum[k + 32] = -1.0 if pilots[k] else 1.0
                else:
                    points[k] = qpsk(rng)
                    spectrum[k + 32] = points[k]
            burst.data.append(points)
            parts.append(time_domain(spectrum, burst.delay))
        signal = np.concatenate(parts)
        if burst.echo:
            signal = signal + burst.echo * np.concatenate([[0], signal[:-1]])
        first = burst.start - CP
        position = np.arange(first, first + len(signal))
        gain = burst.amplitude * np.exp(2j * np.pi * rng.uniform())
        rotation = np.exp(2j * np.pi * burst.offset * position / N)
        out = np.zeros(self.samples, complex)
        out[first:first + len(signal)] = gain * signal * rotation
        return out

    # Expected results, checked with the reference receiver

    def check(self):
        receiver = Receiver(Thresholds(*self.thresholds()), self.tables.ref1, self.tables.ref2)
        fires = {}
        edges = [0] + self.resets + [self.samples]
        for s, (begin, end) in ((s, e) for s in range(STREAMS) for e in zip(edges, edges[1:])):
            bursts = sorted((b for b in self.bursts if b.stream == s), key=lambda b: b.start)
            for peak, p_value, quiet in receiver.detections(self.x[s][:end], begin):
                match = [b for b in bursts if -2 <= b.start - (peak - 63) <= 12]
                if not match or not match[0].flags & EXPECT:
                    # A burst cut by a reset is excused only when the reset comes before its
                    # search could finish. A detection in a later epoch still ends in a report.
                    cut = [b for b in bursts if not b.flags & EXPECT and b.start - CP <= peak <= b.last_position + 64
                           and end <= b.start + 138 - b.backoff]
                    if cut:
                        quiet(cut[0].last_position)
                        continue
                    raise SystemExit(f"{self.name}: stream {s} fires at {peak} with no burst")
                fires[id(match[0])] = (peak, p_value)
                quiet(match[0].last_position)
        for number, burst in enumerate(self.bursts):
            if not burst.flags & EXPECT:
                continue
            where = f"{self.name} burst {number} (stream {burst.stream}, T {burst.start})"
            stream = self.x[burst.stream]
            if id(burst) not in fires:
                raise SystemExit(f"{where}: coarse detector does not fire")
            peak, p_value = fires[id(burst)]
            c = peak - 63
            eps = np.angle(p_value) / np.pi
            fraction, integer = burst.fraction_integer
            step = -1024 * eps
            if abs(step - (-1024 * fraction)) > FRACTION_TOLERANCE / 2:
                raise SystemExit(f"{where}: fractional estimate {eps:.3f} against {fraction:.3f}")
            t_found, ratio = receiver.timing(stream, c)
            allowed = [burst.start] if burst.delay == 0 else [burst.start, burst.start + 1]
            RATIOS.append(ratio)
            if t_found not in allowed or ratio < 1.1 * THR_TIMING / 16:
                raise SystemExit(f"{where}: timing {t_found} ratio {ratio:.2f}, c {c}")
            pilots = self.tables.pilots[burst.pilots]
            for t in allowed:
                d, fratio = receiver.frequency(stream, t, burst.backoff, eps)
                FREQUENCY_RATIOS.append(fratio)
                if d != integer or fratio < 1.1 * THR_FREQ / 16:
                    raise SystemExit(f"{where}: offset {d} ratio {fratio:.2f} at T {t}")
                error = receiver.equalize(stream, t, eps + integer, burst.backoff, pilots, burst.data)
                if error > MODEL_MARGIN and not burst.flags & (FRAMING | COLLIDED):
                    raise SystemExit(f"{where}: equalizer error {error:.0f} at T {t}")
            self.notes.append(f"burst {number}: c {c}, timing ratio {ratio:.2f}, frequency ratio {fratio:.2f}, "
                              f"equalizer error {error:.0f}")

    # Bit-exact results from the fixed-point receiver

    def sample_words(self):
        return [[((int(v.real) & 0xFFF) << 12) | (int(v.imag) & 0xFFF) for v in self.x[s]] for s in range(STREAMS)]

    def fixed_point(self, slack):
        """Detections and searches of the fixed-point receiver, with each stream released slack
        samples after the last data job of its burst could first have been issued."""
        receiver = FixedPointReceiver(Thresholds(*self.thresholds()), self.tables.words())
        words = self.sample_words()
        edges = [0] + self.resets + [self.samples]
        found = []
        for s, (begin, end) in ((s, e) for s in range(STREAMS) for e in zip(edges, edges[1:])):
            bursts = sorted((b for b in self.bursts if b.stream == s), key=lambda b: b.start)
            for c, p_value, quiet in receiver.detections(words[s], begin, end):
                match = [b for b in bursts if -2 <= b.start - c <= 12]
                if not match or not match[0].flags & EXPECT:
                    cut = [b for b in bursts if not b.flags & EXPECT and b.start - CP <= c + 63 <= b.last_position + 64
                           and end <= b.start + 138 - b.backoff]
                    if cut:
                        quiet(cut[0].last_position)
                        continue
                    raise SystemExit(f"{self.name}: fixed-point detector fires on stream {s} at c {c} with no burst")
                burst = match[0]
                result = receiver.search(words[s], c, p_value, burst.backoff)
                found.append((burst, result))
                if "rejected" in result:
                    raise SystemExit(f"{self.name}: fixed-point search rejects stream {s} c {c} "
                                     f"at the {result['rejected']} stage")
                last_job = result["t"] + 213 + 75 * (self.symbols - 1) - burst.backoff
                quiet(last_job + slack)
        return receiver, words, found

    def predict(self):
        receiver, words, found = self.fixed_point(0)
        _, _, later = self.fixed_point(RELEASE_SLACK)
        if [(b.start, r["c"]) for b, r in found] != [(b.start, r["c"]) for b, r in later]:
            raise SystemExit(f"{self.name}: detections depend on the moment of release")
        for burst, result in found:
            where = f"{self.name} burst {self.bursts.index(burst)} (stream {burst.stream}, T {burst.start})"
            fraction, integer = burst.fraction_integer
            allowed = [burst.start] if burst.delay == 0 else [burst.start, burst.start + 1]
            if result["t"] not in allowed or result["d"] != integer:
                raise SystemExit(f"{where}: fixed-point T {result['t']} d {result['d']}")
            burst.exact = result
            burst.words = receiver.symbols(words[burst.stream], burst.stream, result["t"], result["frac"],
                                           result["d"], burst.backoff, burst.symbols, burst.pilots)
            burst.flags |= EXACT
        missing = [b for b in self.bursts if b.flags & EXPECT and not b.flags & EXACT]
        if missing:
            raise SystemExit(f"{self.name}: fixed-point receiver misses the burst at {missing[0].start}")

    # Files

    def write(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stamp = f"// generated by model/scenario.py from seed {self.seed}"
        samples = []
        for s in range(STREAMS):
            for v in self.x[s]:
                samples.append(((int(v.real) & 0xFFF) << 12) | (int(v.imag) & 0xFFF))
        write_hex(folder / "samples.hex", stamp, samples, 6)

        records = []
        symbols = []
        expected = []
        for burst in self.bursts:
            fraction, integer = burst.fraction_integer
            high = burst.start if burst.delay == 0 else burst.start + 1
            exact = burst.exact or {"t": 0, "frac": 0, "score": 0}
            record = [burst.stream, burst.start, high, integer & 0xFFFFFFFF,
                      int(round(-1024 * fraction)) & 0xFFFFFFFF, burst.symbols, len(symbols),
                      burst.flags, int(round(burst.delay * 1000)), 0 if burst.pilots == "A" else 1,
                      burst.backoff, exact["t"], exact["frac"], exact["score"], 0, 0]
            records += record
            for j in range(burst.symbols):
                line = [0] * N
                for word in (burst.words[j] if burst.words else []):
                    line[((word >> 6) + 32) & 63] = word
                expected += line
            for points in burst.data:
                word = 0
                for k, point in points.items():
                    i = k + 32
                    word |= (int(point.real < 0) << (2 * i)) | (int(point.imag < 0) << (2 * i + 1))
                symbols.append(word)
        write_hex(folder / "bursts.hex", stamp, records, 8)
        write_hex(folder / "symbols.hex", stamp, symbols or [0], 32)
        write_hex(folder / "words.hex", stamp, expected or [0], 12)
        write_hex(folder / "tables.hex", stamp, self.tables.words(), 8)
        word1, word2 = self.thresholds()
        params = [word1, word2, self.samples, len(self.bursts), self.seed, len(symbols)]
        params += self.events + [0] * (10 - len(self.events))
        write_hex(folder / "params.hex", stamp, params, 8)
        if self.seeds:
            words = []
            for index, entry in self.seeds:
                words += [index, entry >> 32, entry & 0xFFFFFFFF]
            write_hex(folder / "seeds.hex", stamp, words, 8)
        header = [f"Case {self.name}, generated by model/scenario.py from seed {self.seed}.",
                  f"{self.samples} samples per stream, {len(self.bursts)} bursts, {len(symbols)} data symbols.",
                  f"Thresholds {word1:08x} {word2:08x}.",
                  f"Events (params.hex words 6 on): {' '.join(str(e) for e in self.events) or 'none'}."]
        if self.slot_map.slots != 16:
            header.append(f"{self.slot_map.slots} slots a frame, slot map of {self.slot_map.entries} entries.")
        for number, burst in enumerate(self.bursts):
            fraction, integer = burst.fraction_integer
            header.append(f"burst {number}: stream {burst.stream} T {burst.start} delay {burst.delay} "
                          f"offset {burst.offset:+.3f} (d {integer:+d}) symbols {burst.symbols} "
                          f"pilots {burst.pilots} backoff {burst.backoff} flags {burst.flags}")
        header += self.notes
        (folder / "header.txt").write_text("\n".join(header) + "\n")


def write_hex(path, stamp, values, digits):
    lines = [stamp] + [f"{v:0{digits}x}" for v in values]
    path.write_text("\n".join(lines) + "\n")


# The runs


def workload(slots=16):
    case = Case("workload", 101, 1000, 3, slots=slots)
    # lone bursts and the pair whose symbols end 92 cycles apart
    case.burst(0, 120, echo=0.15)
    case.burst(8, 120)
    case.burst(3, 150, flags=EXPECT | LONE)
    case.burst(12, 210, echo=0.1)
    # sixteen bursts in slot 2 (positions 512 to 767 at slot_shift 8)
    for s in range(STREAMS):
        case.burst(s, 600 + int(case.rng.integers(0, 3)), flags=EXPECT | SLOT16)
    return case


def core_reset(slots=16):
    case = Case("core_reset", 202, 1220, 1, slots=slots)
    case.burst(2, 90)
    case.burst(3, 250, flags=0)                         # cut by the first reset
    case.burst(5, 352, amplitude=1400, flags=STRONG)    # cut at stream 5 position 384 (T+32)
    # DR-1: clean burst after the reset. The strong burst goes on in the air until 565, so the
    # clean one's prefix starts on the strong one's trailing edge.
    case.burst(5, 584)
    case.burst(11, 600)
    case.burst(9, 960)                                  # after the cut packet and the cut report
    case.burst(5, 975)
    # first reset at stream 5 position, report cut near, packet cut near (stream 0 positions)
    case.events = [5, 384, 830, 860]
    case.resets = [384, 832, 862]
    return case


def host_reset(slots=16):
    case = Case("host_reset", 303, 930, 2, slots=slots)
    for s in range(6):
        case.burst(s, 100 + 10 * s)
    case.burst(6, 260, flags=EXPECT | HOSTCUT)
    case.burst(9, 610)
    # A stronger burst on stream 7 starts in the first one's data symbols. Its sync
    # symbol must find the stream still fired, and the first burst double-fires on its
    # own sync symbol if it is released early.
    case.burst(7, 90, amplitude=250, flags=EXPECT | COLLIDED)
    case.burst(7, 240, amplitude=700, flags=0, symbols=1)
    # long host reset from, to (stream 0 positions); table packet cut after; status
    # while stream 9's search waits for its second sync symbol, from, to (stream 9 positions)
    case.events = [390, 480, 560, 680, 740]
    return case


def reset_race(slots=16):
    case = Case("reset_race", 404, 240, 1, slots=slots)
    case.events = [12]
    return case


def stall(slots=16):
    case = Case("stall", 505, 780, 4, slots=slots)
    for s in range(12):
        case.burst(s, 100 + 2 * s)
    for i in range(4):
        case.burst(12 + i, 300 + 2 * i)
    # dm_ready low from stream 0 position, for cycles; long enough that one stall
    # loses symbol 1 on some streams and symbol 2 on others
    case.events = [375, 30000]
    return case


def queue_full(slots=16):
    case = Case("queue_full", 1010, 900, 4, slots=slots)
    # Seven symbols of streams 8 and 9 leave 4 of the output queue's 256 words free (map B,
    # 36 words a symbol) while dm_ready is low. The error words of the next four drops, the
    # last symbol of stream 8 or 9 and symbol 0 of streams 1 to 3, fill it.
    # Short start delays keep map B's interpolation inside the equalizer margin.
    for s in (8, 9):
        case.burst(s, 100, delay=round(0.1 * (s - 8), 1), pilots="B")
    for s in (1, 2, 3):
        case.burst(s, 340, delay=round(0.1 * s, 1), pilots="B")
    # Streams 4 and 11 then lose every symbol with the queue full, and their drop records
    # must keep symbol 0 while streams 1 to 3 open new ones at symbol 1.
    for s in (4, 11):
        case.burst(s, 360, delay=0.2, pilots="B")
    # dm_ready rises at stream 0 position; streams lost whole (mask)
    case.events = [870, (1 << 1) | (1 << 2) | (1 << 3) | (1 << 4) | (1 << 11)]
    return case


def backpressure(slots=16):
    case = Case("backpressure", 606, 650, 4, slots=slots)
    for s in range(STREAMS):
        case.burst(s, 100 + 5 * s)
    return case


def tables(slots=16):
    # Map B of this case has its first data subcarrier late and gaps of 16. Burst 1 takes it on a
    # flat channel at back-off 2, where the decisions must all be right, and burst 2 at back-off
    # 0, where the first word must still come within 330 cycles of the symbol's last sample.
    case = Case("tables", 707, 960, 2, slots=slots)
    case.tables.pilots["B"] = with_signs(pilot_map_late(), np.random.default_rng(case.seed))
    case.burst(3, 100)
    case.burst(7, 460, delay=0.0, pilots="B")
    case.burst(12, 640, delay=0.0, pilots="B", backoff=0)
    # search-time reference at stream 3 position, disable at, seed entry index for burst 2,
    # burst 2's back-off sent at stream 0 position
    case.events = [160, 280, 0, 620]
    return case


def fractional(slots=16):
    case = Case("fractional", 808, 850, 1, slots=slots)
    delays = [round(0.06 * m, 2) for m in range(16)]
    for phase in range(4):
        first = 100 + 160 * phase
        for i in range(8):
            stream = 8 * (phase % 2) + i
            delay = delays[(2 * i + phase) % 16]
            offset = [-2, 0, 2][(i + phase) % 3] + round(float(case.rng.uniform(-0.8, 0.8)), 3)
            flags = EXPECT | (FRAMING if phase == 0 and delay else 0)
            case.burst(stream, first + (i % 4), delay=delay, offset=offset, backoff=phase, flags=flags)
    case.backoff = 0
    case.events = [100 + 160 * p + 58 for p in range(1, 4)]
    return case


def slotmap(slots=16):
    # Three frame ends at stream 0's samples 255, 511 and 767: slot_shift 4 with 16 slots, 3 with 32
    slot_map = SlotMap(slots)
    shift = 8 - slot_map.slot_bits
    case = Case("slotmap", 909, 800, 1, slot_shift=shift, max_age=1, slots=slots)
    frame = slot_map.frame(shift)
    refreshed = {}
    for stream, start, drift in [(2, 300, 3), (6, 316, -5), (10, 332, 0), (13, 290, None), (4, 306, 7)]:
        case.burst(stream, start, offset=0.3 * (stream % 3 - 1))
        refreshed[slot_map.index(stream, slot_map.slot(start, shift))] = drift
    rng = case.rng
    for index in range(slot_map.entries):
        stream, slot = index >> slot_map.slot_bits, index & (slots - 1)
        age = int(rng.choice([0, 1, 200]))
        count = int(rng.integers(0, 16))
        t = (int(rng.integers(0, 1 << 16)) << 8) | (slot << shift) | int(rng.integers(0, 1 << shift))
        valid = int(rng.random() > 0.06)
        if index in (3, 7, 11):
            # saturated ages, which must stay at 255 and still be evicted
            age, valid = 255, 1
        if index in refreshed:
            drift = refreshed[index]
            valid = int(drift is not None)
            start = next(b.start for b in case.bursts
                         if slot_map.index(b.stream, slot_map.slot(b.start, shift)) == index)
            t = start - frame - (drift or 0)
            age = 0
            count = 15 if stream == 4 else count
        frac = int(rng.integers(0, 1 << 16))
        integer = int(rng.integers(0, 8))
        entry = slot_map.entry(valid, stream, slot, t, frac, integer, age, count)
        case.seeds.append((index if slots == 16 else ignored_bits(index), entry))
    return case


def ignored_bits(index):
    """Index word of a seed with bits 31 to 9 set from the index, which the block ignores."""
    return ((index * 0x9E3779) & 0x7FFFFF) << 9 | index


def ageing_pass(slots=16):
    # Two groups of sixteen bursts in one slot, 256 samples apart, each with a frame end (stream
    # 0's samples 511 and 767) among its acquisitions, so that some of them reach the tracker
    # during the ageing pass. The first pass ages the seeded entries at max_age 4, the second
    # evicts every valid entry at max_age 0 (sent at the first event). With 32 slots the frame
    # is 128 samples and the slot 22, so the fifth slot bit is set in every report.
    slot_map = SlotMap(slots)
    if slots == 16:
        shift, first, age, evict_from = 4, 346, 1, 580
    else:
        shift, first, age, evict_from = 2, 344, 0, 660
    case = Case("ageing_pass", 1212, 860, 1, slot_shift=shift, max_age=4, slots=slots)
    frame = slot_map.frame(shift)
    for group in range(2):
        for s in range(STREAMS):
            case.burst(s, first + group * 256 + int(case.rng.integers(0, 3)))
    # The seeds' ages at the first pass (2 with 16 slots, 3 with 32) give different acquired
    # reports before and after it. Their T lies a frame before the burst, so no drift wraps.
    rng = case.rng
    for s in range(STREAMS):
        start = case.bursts[s].start
        slot = slot_map.slot(start, shift)
        t = start - frame - int(rng.integers(-6, 7))
        entry = slot_map.entry(1, s, slot, t, int(rng.integers(0, 1 << 16)), int(rng.integers(0, 8)), age,
                               int(rng.integers(0, 14)))
        case.seeds.append((ignored_bits(slot_map.index(s, slot)), entry))
    # Two entries near the map's end are evicted at the end of the second pass, so that their
    # reports still fill the tx FIFO when an acquisition queued behind the pass is decided.
    for slot in (slots - 5, slots - 1):
        index = slot_map.index(STREAMS - 1, slot)
        entry = slot_map.entry(1, STREAMS - 1, slot, 5000 + index, int(rng.integers(0, 1 << 16)), 0, age, 3)
        case.seeds.append((ignored_bits(index), entry))
    # max_age 0 sent at stream 0 position; seed entries; the two frame ends (stream 0 positions)
    case.events = [evict_from, len(case.seeds), 512, 768]
    return case


RATIOS = []
FREQUENCY_RATIOS = []
RUNS = [workload, core_reset, host_reset, reset_race, stall, backpressure, tables, fractional, slotmap,
        queue_full, ageing_pass]


def generate(makes, root, slots, stamp=None):
    """Cases of makes for the given slot count, written to root, with their generator named
    in every file when stamp gives it."""
    for make in makes:
        case = make(slots=slots)
        case.render()
        case.check()
        case.predict()
        case.write(root)
        if stamp:
            for path in sorted((root / case.name).iterdir()):
                text = path.read_text()
                path.write_text(text.replace("model/scenario.py", stamp, 1))
        print(f"{case.name}: {len(case.bursts)} bursts checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slots", type=int, choices=SLOT_COUNTS, default=16,
                        help="slots a frame: 16 for muskie_sync, 32 for muskie_sync_512")
    parser.add_argument("--out", help="default tests/cases, or tests/cases/slots32 with 32 slots")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    root = pathlib.Path(args.out or ("tests/cases" if args.slots == 16 else "tests/cases/slots32"))
    generate([make for make in RUNS if not args.runs or make.__name__ in args.runs], root, args.slots)
    print(f"lowest ratios: timing {min(RATIOS):.2f}, frequency {min(FREQUENCY_RATIOS):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

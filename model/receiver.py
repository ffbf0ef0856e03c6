#!/usr/bin/env python3
"""Reference receivers of MUSKIE-SYNC: an ideal one in floating point and one in the design's own number formats."""

import argparse
import pathlib
import sys

import numpy as np

import control
import datapath
import front
import search

N = 64
CP = 11
STREAMS = 16
USED = [k for k in range(-25, 26) if k != 0]
ENERGY_UNIT = 256                   # R counts (I*I + Q*Q) / 256, the detector's unit
RUN_LIMIT = 16
HYPOTHESES = 32
OFFSETS = range(-2, 3)
SLOT_COUNTS = (16, 32)              # muskie_sync and muskie_sync_512


class SlotMap:
    """Slot-map layout of a product with 16 or 32 slots a frame.

    With 32 slots the entry leaves the stream out, since the index holds it, and the slot
    takes five bits.
    """

    def __init__(self, slots=16):
        if slots not in SLOT_COUNTS:
            raise ValueError(f"no product has {slots} slots a frame")
        self.slots = slots
        self.slot_bits = slots.bit_length() - 1
        self.entries = STREAMS * slots

    def frame(self, slot_shift):
        return self.slots << slot_shift

    def slot(self, t, slot_shift):
        return (t >> slot_shift) & (self.slots - 1)

    def index(self, stream, slot):
        return stream << self.slot_bits | slot

    def entry(self, valid, stream, slot, t, frac, integer, age, count):
        if self.slots == 16:
            head = valid << 63 | stream << 59 | slot << 55
        else:
            head = valid << 63 | slot << 55
        return (head | (t & 0xFFFFFF) << 31 | (frac & 0xFFFF) << 15 | (integer & 7) << 12 | (age & 0xFF) << 4
                | count & 15)


class Thresholds:
    """The two words of a thresholds packet."""

    def __init__(self, word1, word2):
        self.thr_coarse = (word1 >> 24) & 255
        self.thr_timing = (word1 >> 16) & 255
        self.thr_freq = (word1 >> 8) & 255
        self.backoff = (word1 >> 4) & 3
        self.plateau_min = word1 & 15
        self.energy_floor = (word2 >> 16) & 0xFFFF
        self.max_age = (word2 >> 8) & 255
        self.slot_shift = (word2 >> 4) & 15
        self.data_symbols = word2 & 15


def mag(z):
    a = np.abs(np.real(z))
    b = np.abs(np.imag(z))
    return np.maximum(a, b) + 0.375 * np.minimum(a, b)


def ratio_test(scores):
    peak = int(np.argmax(scores))
    others = [s for i, s in enumerate(scores) if abs(i - peak) > 1]
    return peak, scores[peak] / max(max(others), 1e-9)


def segment_score(products):
    return sum(mag(products[8 * g:8 * g + 8].sum()) for g in range(8))


def interpolate(estimate, positions, i):
    if i <= positions[0]:
        return estimate[positions[0]]
    if i >= positions[-1]:
        return estimate[positions[-1]]
    for a, b in zip(positions, positions[1:]):
        if a <= i <= b:
            return estimate[a] + (estimate[b] - estimate[a]) * (i - a) / (b - a)
    raise ValueError(i)


class Receiver:
    """Coarse detection, timing and frequency search and an ideal equalizer."""

    def __init__(self, thresholds, ref1, ref2):
        self.thresholds = thresholds
        self.ref1 = ref1
        self.ref2 = ref2

    def detections(self, stream, begin):
        """Schmidl-Cox detector running from a core reset at begin; yields (peak, P, quiet).

        R is the energy of the newer half of the window and Q that of the
        older half. The caller silences the stream up to a position with
        quiet(), as a release would.
        """
        th = self.thresholds
        floor = 16 * th.energy_floor * ENERGY_UNIT
        x = stream[begin:]
        p = 0j
        r = 0.0
        q = 0.0
        run = 0
        best = (0.0, 0, 0j)
        a = np.zeros(len(x), complex)
        e = np.abs(x) ** 2
        hold = [-1]

        def quiet(last):
            hold[0] = last - begin

        for n in range(len(x)):
            a[n] = x[n] * np.conj(x[n - 32]) if n >= 32 else 0
            p += a[n] - (a[n - 32] if n >= 64 else 0)
            r += e[n] - (e[n - 32] if n >= 32 else 0)
            q += (e[n - 32] if n >= 32 else 0) - (e[n - 64] if n >= 64 else 0)
            if n <= hold[0]:
                run = 0
                continue
            passed = 256 * mag(p) > th.thr_coarse * max(r, q) and r >= floor
            if passed:
                run += 1
                if run == 1 or mag(p) > best[0]:
                    best = (mag(p), n, p)
            if (passed and run == RUN_LIMIT) or (not passed and run >= th.plateau_min):
                run = 0
                yield begin + best[1], best[2], quiet
            elif not passed:
                run = 0

    def timing(self, stream, c):
        """Timing search over T = c-16 to c+15; returns (T, peak-to-others ratio)."""
        scores = []
        for h in range(HYPOTHESES):
            t = c - 16 + h
            scores.append(segment_score(stream[t:t + N] * np.conj(self.ref1)))
        peak, ratio = ratio_test(scores)
        return c - 16 + peak, ratio

    def frequency(self, stream, t, backoff, eps):
        """Integer offset of the second sync symbol; returns (d, peak-to-others ratio)."""
        first = t + 75 - backoff
        n = np.arange(N)
        y = stream[first:first + N] * np.exp(-2j * np.pi * eps * n / N)
        spectrum = np.fft.fft(y)
        natural = np.array([spectrum[(i - 32) % N] for i in range(N)])
        extended = np.concatenate([np.zeros(2), natural, np.zeros(2)])
        scores = []
        for d in OFFSETS:
            scores.append(segment_score(extended[2 + d:2 + d + N] * np.conj(self.ref2)))
        peak, ratio = ratio_test(scores)
        return peak - 2, ratio

    def equalize(self, stream, t, offset, backoff, pilots, data):
        """Worst distance of an equalized point from the transmitted one, at 1.0 = 1024.

        The window starts backoff samples early and is turned cyclically back to the
        symbol's on-time start, so that the back-off leaves no phase ramp across the
        subcarriers. LS at the pilots, linear interpolation between them and the nearest
        pilot held outside, one tap per subcarrier.
        """
        worst = 0.0
        positions = sorted(k + 32 for k in pilots)
        for j, points in enumerate(data):
            first = t + 150 + 75 * j - backoff
            n = np.arange(N)
            y = stream[first:first + N] * np.exp(-2j * np.pi * offset * n / N)
            spectrum = np.fft.fft(np.roll(y, -backoff))
            bins = {k: spectrum[k % N] for k in USED}
            estimate = {k + 32: bins[k] * (-1.0 if s else 1.0) for k, s in pilots.items()}
            for k, point in points.items():
                h = interpolate(estimate, positions, k + 32)
                value = bins[k] * np.conj(h) / abs(h) ** 2 * 1024
                expected = point * 1024
                worst = max(worst, abs(value.real - expected.real), abs(value.imag - expected.imag))
        return worst

    def acquisitions(self, x, resets=()):
        """Every burst the specified receiver acquires or rejects, stream by stream.

        A stream is quiet after a detection until the search has rejected it
        or, for an acquired burst, until the last sample of its last data
        symbol.
        """
        th = self.thresholds
        length = x.shape[1]
        edges = [0] + sorted(resets) + [length]
        found = []
        for s in range(STREAMS):
            for begin, end in zip(edges, edges[1:]):
                for peak, p_value, quiet in self.detections(x[s][:end], begin):
                    c = peak - 63
                    eps = np.angle(p_value) / np.pi
                    result = {"stream": s, "begin": begin, "c": c, "step": int(round(-1024 * eps))}
                    if c - 16 < begin or c + 15 + N > end:
                        quiet(peak + 16)
                        continue
                    t, ratio = self.timing(x[s], c)
                    result.update(t=t, timing_ratio=ratio)
                    if ratio <= th.thr_timing / 16:
                        result["rejected"] = "timing"
                        found.append(result)
                        quiet(c + 15 + N - 1)
                        continue
                    if t + 75 - th.backoff + N > end:
                        quiet(end)
                        continue
                    d, fratio = self.frequency(x[s], t, th.backoff, eps)
                    result.update(d=d, frequency_ratio=fratio)
                    if fratio <= th.thr_freq / 16:
                        result["rejected"] = "frequency"
                        quiet(t + 138 - th.backoff)
                    else:
                        quiet(t + 213 + 75 * (th.data_symbols - 1))
                    found.append(result)
        return sorted(found, key=lambda r: (r.get("t", r["c"]), r["stream"]))


class FixedPointReceiver:
    """The receiver in the design's own number formats, unit model by unit model.

    The front model gives the detection and P, the search model T, the timing
    score and d, the datapath model the bins and every dm word. The control
    rules give the phase step of the data jobs and their windows.
    """

    def __init__(self, thresholds, table_words):
        self.thresholds = thresholds
        self.ref1 = table_words[0:64]
        self.ref2 = table_words[64:128]
        self.maps = {}
        for name, first in (("A", 128), ("B", 132)):
            words = table_words[first:first + 4]
            self.maps[name] = (words[1] << 32 | words[0], words[3] << 32 | words[2])

    def detections(self, words, begin, end):
        """Coarse detector on one stream from a core reset at begin; yields (c, P, quiet).

        c is a position in words. The stream stays fired after a detection
        up to the position that the caller gives quiet(), else it is
        released at the next sample.
        """
        th = self.thresholds
        unit = front.Front()
        unit.configure(th.thr_coarse, th.energy_floor, th.plateau_min, 1)
        hold = [begin - 1]

        def quiet(last):
            hold[0] = last

        for position in range(begin, end):
            if unit.streams[0].fired and position > hold[0]:
                unit.release(0)
            _, found = unit.sample(0, *front.split_sample(words[position]))
            if found:
                hold[0] = position
                yield begin + signed(found[1], 24), found[2:], quiet

    def bins(self, words, first, step, backoff=0):
        window = [front.split_sample(words[first + n]) for n in range(N)]
        return datapath.natural_bins(datapath.fft(window, step, backoff)[-1])

    def search(self, words, c, p, backoff):
        """Timing and frequency search of one detection; T is a position in words."""
        th = self.thresholds
        angle = front.cordic_angle(p[0], p[1])
        frac = search.frac_step(angle)
        timing = search.timing_search(lambda n: words[n], c, self.ref1, th.thr_timing, lanes=4)
        result = {"c": c, "frac": frac, "score": timing["peak"], "timing_scores": timing["scores"]}
        if not timing["passed"]:
            result["rejected"] = "timing"
            return result
        t = c - 16 + timing["index"]
        bins = [datapath.pack(v) for v in self.bins(words, t + 75 - backoff, frac)]
        frequency = search.frequency_search(bins, self.ref2, th.thr_freq, lanes=4)
        result.update(t=t, d=frequency["offset"], frequency_scores=frequency["scores"])
        if not frequency["passed"]:
            result["rejected"] = "frequency"
        return result

    def acquisitions(self, words, resets=()):
        """Every search on every stream, each stream quiet until its last data job is due."""
        th = self.thresholds
        edges = [0] + sorted(resets) + [len(words[0])]
        found = []
        for s in range(STREAMS):
            for begin, end in zip(edges, edges[1:]):
                for c, p_value, quiet in self.detections(words[s], begin, end):
                    if c - 16 < begin or c + 15 + N > end:
                        continue
                    result = self.search(words[s], c, p_value, th.backoff)
                    result.update(stream=s, begin=begin)
                    found.append(result)
                    if "rejected" not in result:
                        quiet(result["t"] + 213 + 75 * (th.data_symbols - 1) - th.backoff)
        return sorted(found, key=lambda r: (r.get("t", r["c"]), r["stream"]))

    def symbols(self, words, stream, t, frac, d, backoff, count, pilots):
        """dm words of the data symbols, one list per symbol."""
        mask, sign = self.maps[pilots]
        step = control.phase_step(frac, d)
        out = []
        for j in range(count):
            first = control.data_window(t, j, backoff)
            out.append(datapath.equalize(self.bins(words, first, step, backoff), mask, sign, stream, j))
        return out


# Case files


def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap(word):
    return signed(word >> 5, 5) + 1j * signed(word, 5)


def load_case(folder):
    params = read_hex(folder / "params.hex")
    length = params[2]
    words = read_hex(folder / "samples.hex")
    x = np.array([signed(w >> 12, 12) + 1j * signed(w, 12) for w in words], complex)
    tables = read_hex(folder / "tables.hex")
    ref1 = np.array([tap(w) for w in tables[0:64]])
    ref2 = np.array([tap(w) for w in tables[64:128]])
    streams = [words[s * length:(s + 1) * length] for s in range(STREAMS)]
    return Thresholds(params[0], params[1]), x.reshape(STREAMS, length), ref1, ref2, streams, tables


def main():
    parser = argparse.ArgumentParser(description="Acquisitions the specified receiver makes on a case.")
    parser.add_argument("case", help="case folder, such as tests/cases/workload")
    parser.add_argument("--resets", default="",
                        help="sample positions of core resets, comma separated (core_reset: 384,832,862)")
    parser.add_argument("--slots", type=int, choices=SLOT_COUNTS, default=16,
                        help="slots a frame: 16 for muskie_sync, 32 for muskie_sync_512")
    args = parser.parse_args()
    slot_map = SlotMap(args.slots)
    folder = pathlib.Path(args.case)
    thresholds, x, ref1, ref2, words, tables = load_case(folder)
    resets = [int(v) for v in args.resets.split(",") if v]
    receiver = Receiver(thresholds, ref1, ref2)
    print("ideal receiver")
    for r in receiver.acquisitions(x, resets):
        where = f"stream {r['stream']:2d} c {r['c'] - r['begin']:5d}"
        if "rejected" in r:
            print(f"{where} rejected at {r['rejected']}, timing ratio {r['timing_ratio']:.2f}")
            continue
        t = r["t"] - r["begin"]
        slot = slot_map.slot(t, thresholds.slot_shift)
        print(f"{where} acquired T {t:5d} (position {r['t']}) slot {slot:2d} d {r['d']:+d} "
              f"step {r['step']:+5d} ratios {r['timing_ratio']:.2f} {r['frequency_ratio']:.2f}")
    print("fixed-point receiver")
    for r in FixedPointReceiver(thresholds, tables).acquisitions(words, resets):
        where = f"stream {r['stream']:2d} c {r['c'] - r['begin']:5d}"
        if "rejected" in r:
            print(f"{where} rejected at {r['rejected']}")
            continue
        print(f"{where} acquired T {r['t'] - r['begin']:5d} (position {r['t']}) d {r['d']:+d} "
              f"step {signed(r['frac'], 16):+5d} score {r['score']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the control unit test cases and their expected results from model/control.py
into tests/cases/control/."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import control as model  # noqa: E402

CASES = ROOT / "tests" / "cases" / "control"


def header(kind, length, zero=0):
    return kind << 24 | zero << 16 | length


def tap(i, q):
    return (i & 0x1F) << 5 | (q & 0x1F)


def random_reference(rng):
    return [tap(rng.randint(-15, 15), rng.randint(-15, 15)) for _ in range(64)]


def pilot_packet(positions, signs=0):
    mask = sum(1 << p for p in positions)
    return [header(model.TYPE_PILOT, 4), mask & 0xFFFFFFFF, mask >> 32,
            signs & 0xFFFFFFFF, signs >> 32 & 0xFFFFFFFF]


class DecoderCase:
    """Input lines: pulses drained last word; a checkpoint follows every packet end."""

    def __init__(self, revision):
        self.model = model.Decoder(revision=revision)
        self.lines = []
        self.checks = []

    def packet(self, words, drained=1, last_at=None):
        last_at = len(words) - 1 if last_at is None else last_at
        for position, word in enumerate(words[:last_at + 1]):
            last = int(position == last_at)
            self.lines.append((0, drained, 1, last, word))
            self.model.word(word, last, drained)
        self.checkpoint()

    def pulses(self, mask, repeat=1):
        for _ in range(repeat):
            self.lines.append((mask, 0, 0, 0, 0))
            m = self.model
            m.dropped_reports = model.saturate(m.dropped_reports + (mask & 1), 0xFFFF)
            m.dropped_symbols = model.saturate(m.dropped_symbols + (mask >> 1 & 1), 0xFFFF)
            m.rejected_searches = model.saturate(m.rejected_searches + (mask >> 2 & 1), 0xFFFF)
            m.evictions = model.saturate(m.evictions + (mask >> 3 & 1), 0xFFFF)

    def checkpoint(self):
        m = self.model
        t = m.thresholds
        valid_bits = m.search_enable << 3 | m.reference1_valid << 2 | m.reference2_valid << 1 | m.pilot_valid
        pilots = (m.pilot_mask, m.pilot_sign) if m.pilot_valid else (0, 0)
        self.checks.append((len(self.lines), valid_bits, t["thr_coarse"], t["thr_timing"], t["thr_freq"],
                            t["backoff"], t["plateau_min"], t["energy_floor"], t["max_age"],
                            t["slot_shift"], t["data_symbols"], m.rejected_packets,
                            pilots[0], pilots[1], len(m.seeds), len(m.status_reports)))

    def write(self, name):
        with open(CASES / f"{name}_words.txt", "w") as out:
            for pulses, drained, present, last, word in self.lines:
                out.write(f"{pulses:x} {drained:x} {present:x} {last:x} {word:08x}\n")
        with open(CASES / f"{name}_checks.txt", "w") as out:
            for check in self.checks:
                out.write(" ".join(f"{value:x}" for value in check) + "\n")
        with open(CASES / f"{name}_seeds.txt", "w") as out:
            for index, entry in self.model.seeds:
                out.write(f"{index:02x} {entry:016x}\n")
        with open(CASES / f"{name}_status.txt", "w") as out:
            for words in self.model.status_reports:
                out.write(" ".join(f"{w:08x}" for w in words) + "\n")
        with open(CASES / f"{name}_tables.txt", "w") as out:
            for a, b in zip(self.model.reference1, self.model.reference2):
                out.write(f"{a:03x} {b:03x}\n")
        print(f"{name}: {len(self.lines)} lines, {len(self.checks)} checkpoints, "
              f"{len(self.model.seeds)} seeds, {len(self.model.status_reports)} status reports")


def decoder_case(seed, revision):
    rng = random.Random(seed)
    case = DecoderCase(revision)
    thresholds = lambda w1, w2: [header(model.TYPE_THRESHOLDS, 2), w1, w2]
    control = lambda value: [header(model.TYPE_CONTROL, 1), value]
    pilots = list(range(7, 32, 4)) + [32 + 1] + list(range(37, 58, 4))

    # searching refused while tables are invalid, status shows it
    case.packet(control(0b11))
    case.packet(control(0b10))
    # thresholds and their errors
    case.packet(thresholds(0x9030_2025, 0x0040_0854))
    case.packet(thresholds(0x1111_1111, 0x2222_2200))
    case.packet(thresholds(0x1111_1111, 0x2222_2209))
    case.packet(thresholds(0x1111_1111, 0x2222_2203)[:2] + [0], last_at=1)
    case.packet([header(model.TYPE_THRESHOLDS, 3), 1, 2, 3])
    case.packet([header(model.TYPE_THRESHOLDS, 2, zero=1), 1, 2])
    case.packet([header(0x07, 1), 5])
    case.packet([header(0x00, 0)])
    case.packet([header(model.TYPE_THRESHOLDS, 2)])
    case.packet(thresholds(0x4020_1036, 0x0100_0a43) + [7, 8])
    # tables
    case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng))
    bad = random_reference(rng)
    bad[17] = tap(-16, 3)
    case.packet([header(model.TYPE_REFERENCE2, 64)] + bad)
    case.packet([header(model.TYPE_REFERENCE2, 64)] + random_reference(rng))
    case.packet(pilot_packet([7, 10, 11]))
    case.packet(pilot_packet([9]))
    case.packet(pilot_packet([6, 7]))
    case.packet(pilot_packet(pilots, rng.getrandbits(64)))
    # table packets refused while not drained
    case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng), drained=0)
    case.packet(control(0b11))
    # refused while searching
    case.packet([header(model.TYPE_PILOT, 4), 1, 2, 3, 4])
    case.packet([header(model.TYPE_SEED, 3), 5, 6, 7])
    case.packet(control(0b10))
    case.packet(control(0b00))
    # seeds
    seeds = [rng.getrandbits(32) for _ in range(9)]
    case.packet([header(model.TYPE_SEED, 9)] + seeds)
    case.packet([header(model.TYPE_SEED, 4), 1, 2, 3, 4])
    case.packet([header(model.TYPE_SEED, 6), 1, 2, 3, 4], last_at=4)
    # a reference packet cut after word 20 leaves its table invalid
    case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng), last_at=21)
    case.packet(control(0b01))
    case.packet([0x00000000])
    case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng))
    case.packet(control(0b01))
    # counters and a status report
    case.pulses(0b0001, 3)
    case.pulses(0b0010, 2)
    case.pulses(0b0100, 5)
    case.pulses(0b1000, 1)
    case.pulses(0b1111, 2)
    case.packet(control(0b11))
    case.packet(control(0b10))
    # random traffic
    for _ in range(120):
        kind = rng.choice([1, 1, 2, 2, 3, 4, 5, 6, 7])
        drained = rng.choice([1, 1, 1, 0])
        if kind == 1:
            words = thresholds(rng.getrandbits(32), rng.getrandbits(28) << 4 | rng.randint(0, 9))
        elif kind == 2:
            words = control(rng.choice([0, 1, 2, 3]))
        elif kind in (3, 4):
            words = [header(kind, 64)] + random_reference(rng)
            if rng.random() < 0.2:
                words[rng.randint(1, 64)] = tap(-16, 0)
        elif kind == 5:
            count = rng.randint(2, 6)
            start = rng.choice([7, 8, 9, 15])
            gap = rng.choice([1, 2, 3, 4, 8])
            words = pilot_packet([start + gap * i for i in range(count)], rng.getrandbits(64))
        elif kind == 6:
            entries = rng.randint(1, 3)
            words = [header(6, 3 * entries)] + [rng.getrandbits(32) for _ in range(3 * entries)]
        else:
            words = [rng.getrandbits(32) for _ in range(rng.randint(1, 5))]
        last_at = None
        if rng.random() < 0.15:
            last_at = rng.randint(0, len(words) - 1)
        if rng.random() < 0.1:
            words = words + [rng.getrandbits(32)]
        case.packet(words, drained=drained, last_at=last_at)
    case.packet(control(0b10))
    return case


class TrackerCase:
    def __init__(self, slot_shift, max_age):
        self.model = model.Tracker()
        self.lines = []
        self.slot_shift = slot_shift
        self.max_age = max_age
        self.lines.append(("P", slot_shift, max_age))

    def acquire(self, stream, timing, frac, integer, score):
        self.lines.append(("A", stream, timing, frac, integer, score))
        self.model.acquire(stream, timing, frac, integer, score, self.slot_shift)

    def age(self):
        self.lines.append(("G",))
        self.model.age(self.max_age)

    def seed(self, index, entry):
        self.lines.append(("S", index, entry))
        self.model.seed(index, entry)

    def reject(self, stream, stage, start):
        self.lines.append(("R", stream, stage, start))
        self.model.reports.append(model.rejected_report(stream, stage, start))

    def write(self, name):
        codes = {"P": 0, "A": 1, "G": 2, "S": 3, "R": 4}
        with open(CASES / f"{name}_events.txt", "w") as out:
            for line in self.lines:
                fields = list(line[1:]) + [0] * (5 - len(line[1:]))
                out.write(f"{codes[line[0]]:x} " + " ".join(f"{v:x}" for v in fields) + "\n")
        with open(CASES / f"{name}_reports.txt", "w") as out:
            for words in self.model.reports:
                padded = words + [0] * (4 - len(words))
                out.write(f"{len(words):x} " + " ".join(f"{w:08x}" for w in padded) + "\n")
        with open(CASES / f"{name}_map.txt", "w") as out:
            for entry in self.model.slot_map:
                out.write(f"{entry:016x}\n")
        print(f"{name}: {len(self.lines)} events, {len(self.model.reports)} reports, "
              f"{sum(1 for e in self.model.slot_map if e >> 63)} valid entries")


def tracker_case(seed):
    rng = random.Random(seed)
    shift = 6
    case = TrackerCase(slot_shift=shift, max_age=3)
    frame = 16 << shift
    base = {s: rng.randint(0, 1 << 20) for s in range(16)}
    for round_number in range(6):
        for _ in range(rng.randint(6, 14)):
            stream = rng.randint(0, 15)
            slot = rng.randint(0, 15)
            drift = rng.choice([0, 0, 1, -1, 5, -300, 40000, -40000])
            timing = (base[stream] + round_number * frame + (slot << shift) + drift) & model.MASK24
            case.acquire(stream, timing, rng.getrandbits(16), rng.randint(0, 7), rng.getrandbits(16))
            if rng.random() < 0.2:
                case.reject(rng.randint(0, 15), rng.randint(0, 1), rng.getrandbits(24))
        if round_number == 2:
            case.seed(0x35, model.make_entry(1, 3, 5, 0x123456, 0x1111, 2, 1, 7))
            case.seed(0xF0, model.make_entry(1, 15, 0, 0xABCDEF, 0x2222, 5, 3, 15))
            case.seed(0x01, 0)
        case.age()
    case.age()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", type=lambda text: int(text, 16), default=model.REVISION,
                        help="revision in the status reports, hex (the model's release value by default)")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    decoder_case(1, args.revision).write("decoder")
    tracker_case(2).write("tracker")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the control unit test cases and their expected results from model/control.py
into tests/cases/control/, or tests/cases/control_512/ for the 32-slot derivative."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import control as model  # noqa: E402

CASES = ROOT / "tests" / "cases" / "control"
FOLDERS = {16: "control", 32: "control_512"}

# Thresholds after a core reset, and the floor of the timing and frequency ratios (a thresholds
# packet with either ratio at or under it is rejected), from the interface specification
RESET_THRESHOLDS = dict(thr_coarse=192, thr_timing=20, thr_freq=20, backoff=2, plateau_min=8,
                        energy_floor=90, max_age=4, slot_shift=10, data_symbols=4)
RATIO_FLOOR = 16


def header(kind, length, zero=0):
    return kind << 24 | zero << 16 | length


def tap(i, q):
    return (i & 0x1F) << 5 | (q & 0x1F)


def random_reference(rng):
    return [tap(rng.randint(-15, 15), rng.randint(-15, 15)) for _ in range(64)]


def thresholds_packet(word1, word2):
    return [header(model.TYPE_THRESHOLDS, 2), word1, word2]


def pilot_packet(positions, signs=0):
    mask = sum(1 << p for p in positions)
    return [header(model.TYPE_PILOT, 4), mask & 0xFFFFFFFF, mask >> 32,
            signs & 0xFFFFFFFF, signs >> 32 & 0xFFFFFFFF]


class DecoderCase:
    """Input lines: pulses drained present last word; present is 1 for an rx word and 2 for the
    link's flagged marker. A checkpoint follows every packet end."""

    def __init__(self, revision, slots):
        self.model = model.Decoder(revision=revision, slots=slots)
        self.lines = []
        self.checks = []

    def packet(self, words, drained=1, last_at=None):
        last_at = len(words) - 1 if last_at is None else last_at
        for position, word in enumerate(words[:last_at + 1]):
            last = int(position == last_at)
            self.lines.append((0, drained, 1, last, word))
            self.model.word(word, last, drained)
        self.checkpoint()

    def cut(self, words, before, drained=1):
        """The words ahead of words[before], then the link's marker in its place. The packet
        must be rejected once and change nothing but the valid bit of a table it clears."""
        m = self.model
        rejected = m.rejected_packets
        kept = (m.search_enable, dict(m.thresholds), len(m.seeds))
        for word in words[:before]:
            self.lines.append((0, drained, 1, 0, word))
            m.word(word, 0, drained)
        self.lines.append((0, drained, 2, 1, 0))
        m.word(0, 1, drained, marker=1)
        self.checkpoint()
        whole_entries = (before - 1) // 3 if words[0] >> 24 == model.TYPE_SEED else 0
        if (m.rejected_packets != rejected + 1 or (m.search_enable, m.thresholds) != kept[:2]
                or len(m.seeds) != kept[2] + whole_entries):
            raise SystemExit(f"decoder case: packet {words[0]:08x} cut before word {before}: the model counts "
                             f"{m.rejected_packets - rejected} rejected, searching {m.search_enable}, "
                             f"{len(m.seeds) - kept[2]} entries written")

    def pulses(self, mask, repeat=1):
        for _ in range(repeat):
            self.lines.append((mask, 0, 0, 0, 0))
            m = self.model
            m.dropped_reports = model.saturate(m.dropped_reports + (mask & 1), 0xFFFF)
            m.dropped_symbols = model.saturate(m.dropped_symbols + (mask >> 1 & 1), 0xFFFF)
            m.rejected_searches = model.saturate(m.rejected_searches + (mask >> 2 & 1), 0xFFFF)
            m.evictions = model.saturate(m.evictions + (mask >> 3 & 1), 0xFFFF)

    def state(self, m):
        t = m.thresholds
        valid_bits = m.search_enable << 3 | m.reference1_valid << 2 | m.reference2_valid << 1 | m.pilot_valid
        pilots = (m.pilot_mask, m.pilot_sign) if m.pilot_valid else (0, 0)
        return (len(self.lines), valid_bits, t["thr_coarse"], t["thr_timing"], t["thr_freq"],
                t["backoff"], t["plateau_min"], t["energy_floor"], t["max_age"],
                t["slot_shift"], t["data_symbols"], m.rejected_packets,
                pilots[0], pilots[1], len(m.seeds), len(m.status_reports))

    def checkpoint(self):
        self.checks.append(self.state(self.model))

    def reset_state(self):
        """State after a core reset at the end of the words: a new decoder's, with the seeds
        and status reports that the bench has counted"""
        fresh = model.Decoder(revision=self.model.revision, slots=self.model.slots, seeds=self.model.seeds,
                              status_reports=self.model.status_reports)
        if fresh.thresholds != RESET_THRESHOLDS:
            raise SystemExit(f"decoder case: the model's thresholds after a core reset are {fresh.thresholds}")
        return self.state(fresh)

    def floor_packet(self, word1, word2, follow):
        """A thresholds packet, then a good one. The first must be rejected, once and with the
        thresholds kept, exactly when a ratio is at or under the floor or data_symbols is bad."""
        m = self.model
        rejected = m.rejected_packets
        kept = dict(m.thresholds)
        self.packet(thresholds_packet(word1, word2))
        bad = min(word1 >> 16 & 0xFF, word1 >> 8 & 0xFF) <= RATIO_FLOOR or not 1 <= (word2 & 0xF) <= 8
        where = f"decoder case: thresholds packet {word1:08x} {word2:08x}"
        if m.rejected_packets != rejected + bad or (m.thresholds == kept) != bad:
            raise SystemExit(f"{where}: the model counts {m.rejected_packets - rejected} rejected, "
                             f"thresholds {'kept' if m.thresholds == kept else 'taken'}")
        self.packet(thresholds_packet(*follow))
        if m.rejected_packets != rejected + bad or m.thresholds["energy_floor"] != follow[1] >> 16:
            raise SystemExit(f"{where}: the good packet after it was not taken")

    def seed_packet(self, entries, written):
        """A seed packet of (index word, entry) pairs, of which the first `written` must reach the
        tracker and the packet be rejected once if any is left over."""
        m = self.model
        seeds = len(m.seeds)
        rejected = m.rejected_packets
        words = [header(model.TYPE_SEED, 3 * len(entries))]
        for index, entry in entries:
            words += [index, entry >> 32, entry & 0xFFFFFFFF]
        self.packet(words)
        if len(m.seeds) - seeds != written or m.rejected_packets - rejected != int(written < len(entries)):
            raise SystemExit(f"decoder case: seed packet {words}: the model wrote {len(m.seeds) - seeds} "
                             f"entries and rejected {m.rejected_packets - rejected}")

    def write(self, name):
        with open(CASES / f"{name}_words.txt", "w") as out:
            for pulses, drained, present, last, word in self.lines:
                out.write(f"{pulses:x} {drained:x} {present:x} {last:x} {word:08x}\n")
        with open(CASES / f"{name}_checks.txt", "w") as out:
            for check in self.checks:
                out.write(" ".join(f"{value:x}" for value in check) + "\n")
        with open(CASES / f"{name}_seeds.txt", "w") as out:
            for index, entry in self.model.seeds:
                out.write(f"{index:03x} {entry:016x}\n")
        with open(CASES / f"{name}_status.txt", "w") as out:
            for words in self.model.status_reports:
                out.write(" ".join(f"{w:08x}" for w in words) + "\n")
        with open(CASES / f"{name}_reset.txt", "w") as out:
            out.write(" ".join(f"{value:x}" for value in self.reset_state()) + "\n")
        with open(CASES / f"{name}_tables.txt", "w") as out:
            for a, b in zip(self.model.reference1, self.model.reference2):
                out.write(f"{a:03x} {b:03x}\n")
        print(f"{name}: {len(self.lines)} lines, {len(self.checks)} checkpoints, "
              f"{len(self.model.seeds)} seeds, {len(self.model.status_reports)} status reports")


def decoder_case(seed, revision, slots):
    rng = random.Random(seed)
    case = DecoderCase(revision, slots)
    thresholds = lambda w1, w2: [header(model.TYPE_THRESHOLDS, 2), w1, w2]
    control = lambda value: [header(model.TYPE_CONTROL, 1), value]
    pilots = list(range(7, 32, 4)) + [32 + 1] + list(range(37, 58, 4))

    # outputs after the first core reset
    case.checkpoint()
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
    # ratio floor: 15, 16 and 17 in each ratio, both at 17, and a ratio of 16 with a bad data_symbols
    floor_words = [0xC014_1428 & ~(0xFF << shift) | ratio << shift for shift in (16, 8) for ratio in (15, 16, 17)]
    floor_words.append(0xC011_1128)
    for number, word1 in enumerate(floor_words):
        follow = (0x8030_2820 | number, (0x0060 + number) << 16 | 0x0836)
        case.floor_packet(word1, (0x0050 + number) << 16 | 0x00A3, follow)
    case.floor_packet(0xC010_1428, 0x0070_04A9, (0x9030_2025, 0x0040_0854))
    # three words with good fields, rejected for the length alone
    case.packet([header(model.TYPE_THRESHOLDS, 3), 0xC014_1428, 0x0050_00A3, 0x0060_0836])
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
    # Index bit 8: a bad field on the main product, which writes the entries before it and skips
    # the rest; an index of the derivative's upper half there. Bits 31:9 are ignored on both.
    wide = slots == 32
    case.seed_packet([(0x0000_0012, 0x8123_4567_89ab_cdef), (0x0000_0134, 0x8000_0000_0000_0011),
                      (0x0000_0056, 0x8000_0000_0000_0022)], 3 if wide else 1)
    case.seed_packet([(0xFFFF_FE77, 0x8000_0000_0000_0033), (0x0000_01FF, 0x8000_0000_0000_0044)],
                     2 if wide else 1)
    case.seed_packet([(0x0000_0100, 0x8000_0000_0000_0055)], 1 if wide else 0)
    # a reference packet cut after word 20 leaves its table invalid
    case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng), last_at=21)
    case.packet(control(0b01))
    case.packet([0x00000000])
    case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng))
    case.packet(control(0b01))
    # The link's marker in a cut packet's last place, and where a header is due. These draw
    # from their own generator, so the random traffic below stays as it was.
    marker_rng = random.Random(seed + 100)
    case.cut(control(0b00), 1)
    case.cut(thresholds(0x3040_2815, 0x0070_0a36), 2)
    case.cut([0], 0)
    case.packet(control(0b00))
    reference = [header(model.TYPE_REFERENCE2, 64)] + random_reference(marker_rng)
    case.cut(reference, 64)
    case.packet(control(0b01))
    case.cut(pilot_packet(pilots), 4)
    case.packet(pilot_packet(pilots, marker_rng.getrandbits(64)))
    entries = [header(model.TYPE_SEED, 6), 0x21, marker_rng.getrandbits(32), marker_rng.getrandbits(32),
               0x47, marker_rng.getrandbits(32), marker_rng.getrandbits(32)]
    case.cut(entries, 6)
    case.cut(entries, 3)
    case.cut(entries, 4)
    case.packet(reference)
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
    # thresholds away from every reset value, ahead of the core reset at the end
    case.packet(thresholds(0x3355_6617, 0x1234_0956))
    case.packet(control(0b10))
    return case


class TrackerCase:
    def __init__(self, slot_shift, max_age, slots):
        self.model = model.Tracker(slots=slots)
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
        with open(CASES / f"{name}_counts.txt", "w") as out:
            out.write(f"{len(self.model.reports):x} {self.model.evictions:x} {self.model.dropped:x}\n")
        with open(CASES / f"{name}_events.txt", "w") as out:
            for line in self.lines:
                fields = list(line[1:]) + [0] * (5 - len(line[1:]))
                out.write(f"{codes[line[0]]:x} " + " ".join(f"{v:x}" for v in fields) + "\n")
        with open(CASES / f"{name}_reports.txt", "w") as out:
            for words in self.model.reports:
                padded = words + [0] * (5 - len(words))
                out.write(f"{len(words):x} " + " ".join(f"{w:08x}" for w in padded) + "\n")
        with open(CASES / f"{name}_map.txt", "w") as out:
            for entry in self.model.slot_map:
                out.write(f"{entry:016x}\n")
        print(f"{name}: {len(self.lines)} events, {len(self.model.reports)} reports, "
              f"{self.model.evictions} evictions, {self.model.dropped} evicted reports dropped, "
              f"{sum(1 for e in self.model.slot_map if e >> 63)} valid entries")


def tracker_case(seed, slots):
    rng = random.Random(seed)
    shift = 6
    bits = model.slot_bits(slots)
    entries = model.map_entries(slots)
    case = TrackerCase(slot_shift=shift, max_age=3, slots=slots)
    frame = slots << shift
    base = {s: rng.randint(0, 1 << 20) for s in range(16)}
    acquired = []
    for round_number in range(6):
        # new bursts, and a frame later some of the last round's again, which refreshes their entries
        pairs = [(rng.randint(0, 15), rng.randint(0, slots - 1)) for _ in range(rng.randint(6, 14))]
        pairs += rng.sample(acquired, min(4, len(acquired)))
        acquired = pairs
        for stream, slot in pairs:
            drift = rng.choice([0, 0, 1, -1, 5, -300, 40000, -40000])
            timing = (base[stream] + round_number * frame + (slot << shift) + drift) & model.MASK24
            case.acquire(stream, timing, rng.getrandbits(16), rng.randint(0, 7), rng.getrandbits(16))
            if rng.random() < 0.2:
                case.reject(rng.randint(0, 15), rng.randint(0, 1), rng.getrandbits(24))
        if round_number == 2:
            case.seed(3 << bits | 5, model.make_entry(1, 3, 5, 0x123456, 0x1111, 2, 1, 7, slots))
            case.seed(15 << bits, model.make_entry(1, 15, 0, 0xABCDEF, 0x2222, 5, 3, 15, slots))
            case.seed(0x01, 0)
            if slots == 32:
                case.seed(9 << bits | 31, model.make_entry(1, 9, 31, 0x0F0F0F, 0x3333, 6, 2, 4, slots))
        case.age()
    case.age()

    # Evictions in a row and at every spacing: seeded entries at the age limit, so that the next
    # pass evicts them, with the report register still full for some of them.
    start = entries // 2
    ages = [3] * 24 + [rng.choice([3, 3, 0]) for _ in range(40)] + [3, 0, 0, 3, 0, 0, 0, 3, 0, 0, 0, 0, 3]
    for offset, age in enumerate(ages):
        index = start + offset
        stream, slot = index >> bits, index & (slots - 1)
        case.seed(index, model.make_entry(1, stream, slot, rng.getrandbits(24), rng.getrandbits(16),
                                          rng.randint(0, 7), age, rng.randint(0, 15), slots))
    case.age()
    case.age()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", type=lambda text: int(text, 16), default=model.REVISION,
                        help="revision in the status reports, hex (the model's release value by default)")
    parser.add_argument("--slots", type=int, choices=sorted(FOLDERS), default=model.SLOTS,
                        help="slots a frame: 16 for muskie_sync, 32 for muskie_sync_512")
    args = parser.parse_args()
    global CASES
    CASES = ROOT / "tests" / "cases" / FOLDERS[args.slots]
    CASES.mkdir(parents=True, exist_ok=True)
    decoder_case(1, args.revision, args.slots).write("decoder")
    tracker_case(2, args.slots).write("tracker")


if __name__ == "__main__":
    main()

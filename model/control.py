"""Bit-accurate model of the control units: configuration decoder, slot tracker and the
job scheduler's arithmetic and order. Pure Python 3.11, no dependencies."""

from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
USED_POSITIONS = [p for p in range(64) if 7 <= p <= 31 or 33 <= p <= 57]
GOOD_GAPS = (1, 2, 4, 8, 16)

TYPE_THRESHOLDS = 0x01
TYPE_CONTROL = 0x02
TYPE_REFERENCE1 = 0x03
TYPE_REFERENCE2 = 0x04
TYPE_PILOT = 0x05
TYPE_SEED = 0x06
TABLE_TYPES = (TYPE_REFERENCE1, TYPE_REFERENCE2, TYPE_PILOT, TYPE_SEED)
LENGTHS = {TYPE_THRESHOLDS: 2, TYPE_CONTROL: 1, TYPE_REFERENCE1: 64, TYPE_REFERENCE2: 64, TYPE_PILOT: 4}

DEFAULTS = dict(thr_coarse=192, thr_timing=20, thr_freq=20, backoff=2, plateau_min=8,
                energy_floor=90, max_age=4, slot_shift=10, data_symbols=4)

# A thresholds packet whose thr_timing or thr_freq is at or under this, in sixteenths, has a
# bad field.
RATIO_FLOOR = 16

# Revision in bits [23:16] of status word 1, release 4.1. A decoder made with another
# revision stands for a run of the RTL at that value.
REVISION = 0x60

# Slots a frame: 16 on muskie_sync, 32 on muskie_sync_512 (MUSKIE_SLOTS_32). The slot-map
# index is {stream, slot}.
SLOTS = 16
STREAMS = 16


def slot_bits(slots):
    return slots.bit_length() - 1


def map_entries(slots):
    return STREAMS * slots


def saturate(value, limit):
    return min(value, limit)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pilot_map_correct(mask):
    """Pilots only on used subcarriers, at least two, gaps of 1, 2, 4, 8 or 16 positions."""
    positions = [p for p in range(64) if mask >> p & 1]
    if any(p not in USED_POSITIONS for p in positions):
        return False
    if len(positions) < 2:
        return False
    return all(b - a in GOOD_GAPS for a, b in zip(positions, positions[1:]))


def symbol_words(mask):
    return 50 - sum(1 for p in USED_POSITIONS if mask >> p & 1)


# configuration decoder

@dataclass
class Decoder:
    revision: int = REVISION
    slots: int = SLOTS
    search_enable: int = 0
    thresholds: dict = field(default_factory=lambda: dict(DEFAULTS))
    reference1: list = field(default_factory=lambda: [0] * 64)
    reference2: list = field(default_factory=lambda: [0] * 64)
    pilot_mask: int = 0
    pilot_sign: int = 0
    reference1_valid: int = 0
    reference2_valid: int = 0
    pilot_valid: int = 0
    rejected_packets: int = 0
    dropped_reports: int = 0
    dropped_symbols: int = 0
    rejected_searches: int = 0
    evictions: int = 0
    seeds: list = field(default_factory=list)
    status_reports: list = field(default_factory=list)
    # parser
    state: str = "header"
    packet_type: int = 0
    length: int = 0
    index: int = 0
    staged: list = field(default_factory=list)

    def tables_valid(self):
        return self.reference1_valid and self.reference2_valid and self.pilot_valid

    def reject(self):
        self.rejected_packets = saturate(self.rejected_packets + 1, 0xFFFF)

    def status_words(self, drained):
        capability = int(self.slots == 32)
        w1 = (self.search_enable << 31 | drained << 30 | self.reference1_valid << 29
              | self.reference2_valid << 28 | self.pilot_valid << 27 | capability << 24
              | self.revision << 16 | self.rejected_packets)
        w2 = self.dropped_reports << 16 | self.dropped_symbols
        w3 = self.rejected_searches << 16 | self.evictions
        return [0x84000003, w1, w2, w3]

    def word(self, data, last, drained, marker=0):
        """One rx word. drained is the scheduler's flag in that cycle, and marker flags the
        link's marker word, which ends an open packet early wherever it falls."""
        if self.state == "skip":
            if last:
                self.state = "header"
            return
        if self.state == "header":
            self.header(data, last, drained)
            return
        self.body(data, last, drained, marker)

    def header(self, data, last, drained):
        kind = data >> 24
        length = data & 0xFFFF
        known = TYPE_THRESHOLDS <= kind <= TYPE_SEED
        if kind == TYPE_SEED:
            length_ok = length != 0 and length % 3 == 0
        else:
            length_ok = LENGTHS.get(kind) == length
        table_ok = kind not in TABLE_TYPES or (not self.search_enable and drained)
        good = (data >> 16 & 0xFF) == 0 and known and length_ok and table_ok and not last
        if not good:
            self.reject()
            self.state = "header" if last else "skip"
            return
        self.packet_type = kind
        self.length = length
        self.index = 0
        self.staged = []
        if kind == TYPE_REFERENCE1:
            self.reference1_valid = 0
        elif kind == TYPE_REFERENCE2:
            self.reference2_valid = 0
        elif kind == TYPE_PILOT:
            self.pilot_valid = 0
        self.state = "body"

    def field_bad(self, data):
        kind = self.packet_type
        if kind in (TYPE_REFERENCE1, TYPE_REFERENCE2):
            return (data >> 5 & 0x1F) == 0x10 or (data & 0x1F) == 0x10
        if kind == TYPE_THRESHOLDS and self.index == 1:
            first = self.staged[0]
            ratios = (first >> 16 & 0xFF, first >> 8 & 0xFF)
            return not 1 <= (data & 0xF) <= 8 or min(ratios) <= RATIO_FLOOR
        if kind == TYPE_SEED and self.index % 3 == 0:
            # an index past the map: bit 8 on the main product, none on the derivative
            return self.slots == 16 and bool(data >> 8 & 1)
        if kind == TYPE_CONTROL:
            return bool(data & 1) and not self.tables_valid()
        return False

    def body(self, data, last, drained, marker=0):
        kind = self.packet_type
        expected_last = self.index == self.length - 1
        bad = self.field_bad(data)
        if (last and (marker or not expected_last)) or (not last and expected_last) or bad:
            self.reject()
            self.state = "header" if last else "skip"
            return
        complete = last
        if kind in (TYPE_REFERENCE1, TYPE_REFERENCE2):
            table = self.reference1 if kind == TYPE_REFERENCE1 else self.reference2
            table[self.index] = data & 0x3FF
            if complete:
                if kind == TYPE_REFERENCE1:
                    self.reference1_valid = 1
                else:
                    self.reference2_valid = 1
        elif kind == TYPE_PILOT:
            part = self.index
            if part == 0:
                self.pilot_mask = (self.pilot_mask & ~0xFFFFFFFF) | data
            elif part == 1:
                self.pilot_mask = (self.pilot_mask & 0xFFFFFFFF) | data << 32
            elif part == 2:
                self.pilot_sign = (self.pilot_sign & ~0xFFFFFFFF) | data
            else:
                self.pilot_sign = (self.pilot_sign & 0xFFFFFFFF) | data << 32
            if complete:
                if pilot_map_correct(self.pilot_mask):
                    self.pilot_valid = 1
                else:
                    self.reject()
        elif kind == TYPE_SEED:
            self.staged.append(data)
            if len(self.staged) == 3:
                index, high, low = self.staged
                self.seeds.append((index & (map_entries(self.slots) - 1), high << 32 | low))
                self.staged = []
        elif kind == TYPE_THRESHOLDS:
            self.staged.append(data)
            if complete:
                w1, w2 = self.staged
                self.thresholds = dict(
                    thr_coarse=w1 >> 24 & 0xFF, thr_timing=w1 >> 16 & 0xFF, thr_freq=w1 >> 8 & 0xFF,
                    backoff=w1 >> 4 & 3, plateau_min=w1 & 0xF, energy_floor=w2 >> 16,
                    max_age=w2 >> 8 & 0xFF, slot_shift=w2 >> 4 & 0xF, data_symbols=w2 & 0xF)
        elif kind == TYPE_CONTROL and complete:
            self.search_enable = data & 1
            if data & 2:
                self.status_reports.append(self.status_words(drained))
        self.index += 1
        if complete:
            self.state = "header"


# slot tracker

def entry_fields(entry, slots=SLOTS):
    """Fields of a slot-map entry. The derivative keeps no stream: bits 62:60 are zero and the
    slot takes bits 59:55."""
    fields = dict(valid=entry >> 63 & 1, timing=entry >> 31 & MASK24, frac=entry >> 15 & 0xFFFF,
                  int=entry >> 12 & 7, age=entry >> 4 & 0xFF, count=entry & 0xF)
    if slots == 32:
        fields.update(stream=None, slot=entry >> 55 & 0x1F)
    else:
        fields.update(stream=entry >> 59 & 0xF, slot=entry >> 55 & 0xF)
    return fields


def make_entry(valid, stream, slot, timing, frac, integer, age, count, slots=SLOTS):
    tag = slot if slots == 32 else stream << 4 | slot
    return (valid << 63 | tag << 55 | (timing & MASK24) << 31
            | (frac & 0xFFFF) << 15 | (integer & 7) << 12 | age << 4 | count)


def drift16(timing, old_timing, slot_shift, slots=SLOTS):
    frame = slots << slot_shift
    value = signed((timing - (old_timing + frame)) & MASK24, 24)
    return max(-32768, min(32767, value)) & 0xFFFF


# Ageing pass: entry i is written back 2i cycles after entry 0, and an evicted report leaves the
# tracker's report register when the arbiter decides it, in the cycle after it was loaded or as
# soon as the report before it has been written (its words, then one decision cycle).
AGE_STEP = 2


@dataclass
class Tracker:
    slots: int = SLOTS
    slot_map: list = None
    reports: list = field(default_factory=list)
    evictions: int = 0
    dropped: int = 0

    def __post_init__(self):
        if self.slot_map is None:
            self.slot_map = [0] * map_entries(self.slots)

    def acquire(self, stream, timing, frac, integer, score, slot_shift):
        bits = slot_bits(self.slots)
        slot = timing >> slot_shift & (self.slots - 1)
        index = stream << bits | slot
        old = entry_fields(self.slot_map[index], self.slots)
        if old["valid"]:
            count = saturate(old["count"] + 1, 15)
            new, drift, age = 0, drift16(timing, old["timing"], slot_shift, self.slots), old["age"]
        else:
            count, new, drift, age = 0, 1, 0, 0
        self.slot_map[index] = make_entry(1, stream, slot, timing, frac, integer, 0, count, self.slots)
        words = [stream << 28 | (slot & 0xF) << 24 | timing,
                 frac << 16 | integer << 13 | new << 12 | count << 8 | age,
                 drift << 16 | score]
        if self.slots == 32:
            words.append(slot)
        self.reports.append([0x81000000 | len(words)] + words)

    def evicted_report(self, index, fields, aged):
        bits = slot_bits(self.slots)
        if self.slots == 32:
            stream = index >> bits
            return [0x83000002, stream << 28 | (fields["slot"] & 0xF) << 24 | fields["timing"],
                    fields["slot"] << 12 | fields["count"] << 8 | aged]
        return [0x83000002, fields["stream"] << 28 | fields["slot"] << 24 | fields["timing"],
                fields["count"] << 8 | aged]

    def age(self, max_age):
        """One ageing pass with an empty report register and an idle arbiter at its start, and
        room in the tx FIFO for every report. An eviction that finds the register still full is
        dropped."""
        register_free = 0
        arbiter_free = 0
        for index in range(map_entries(self.slots)):
            cycle = AGE_STEP * index
            entry = self.slot_map[index]
            fields = entry_fields(entry, self.slots)
            if not fields["valid"]:
                continue
            aged = saturate(fields["age"] + 1, 255)
            evict = aged > max_age
            entry = (entry & ~(0xFF << 4)) | aged << 4
            if evict:
                entry &= ~(1 << 63)
                self.evictions += 1
                if cycle < register_free:
                    self.dropped += 1
                else:
                    report = self.evicted_report(index, fields, aged)
                    decided = max(cycle + 1, arbiter_free)
                    register_free = decided + 1
                    arbiter_free = decided + len(report) + 1
                    self.reports.append(report)
            self.slot_map[index] = entry

    def seed(self, index, entry):
        self.slot_map[index] = entry


def rejected_report(stream, stage, start):
    return [0x82000001, stream << 28 | stage << 27 | (start & MASK24)]


ABORT_WORD = 0x8F000000


# job scheduler arithmetic and order

def phase_step(frac, integer):
    return (frac - signed(integer, 3) * 1024) & 0xFFFF


def data_window(timing, symbol, backoff):
    """First sample of data symbol j's FFT window."""
    return (timing + 150 + 75 * symbol - backoff) & MASK24


def data_due(timing, symbol, backoff):
    """Stream count at which data symbol j's job is queued (the last sample of its window written)."""
    return (timing + 214 + 75 * symbol - backoff) & MASK24


def data_limit(timing, symbol, backoff):
    """Stream count at which a queued data job is dropped."""
    return (data_window(timing, symbol, backoff) + 127) & MASK24


def acquisition_limit(start):
    return (start + 127) & MASK24


def error_word(stream, first, count):
    return saturate(count, 2047) << 36 | stream << 12 | first << 3 | 0b111


@dataclass
class Job:
    stream: int
    data: int
    symbol: int
    start: int
    inc: int


ACQUISITION_RESERVE = 16


def schedule(candidates):
    """Choice among waiting jobs when the engine is free: candidates are (slack, kind,
    order, job) with kind 0 for acquisition and 1 for data. An acquisition goes first
    while the first data job has more than ACQUISITION_RESERVE writes of slack;
    otherwise the smallest slack wins, an acquisition wins a tie, and data jobs keep
    their queue order."""
    data = [c for c in candidates if c[1] == 1]
    acquisitions = [c for c in candidates if c[1] == 0]
    if acquisitions and data:
        head = min(data, key=lambda c: c[2])
        if head[0] > ACQUISITION_RESERVE:
            return min(acquisitions, key=lambda c: (c[0], c[2]))[3]
    return min(candidates, key=lambda c: (c[0], c[1], c[2]))[3]

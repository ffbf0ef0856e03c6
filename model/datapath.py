"""Bit-accurate model of the FFT datapath: rotator, FFT, channel estimate, equalizer."""

import math

# CORDIC micro-rotations, 2^16 per turn
CORDIC_STEPS = 12
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]

# Twiddles exp(-j 2 pi e / 64) with 1.0 = 16384
TWIDDLES = [(round(16384 * math.cos(2 * math.pi * e / 64)),
             round(-16384 * math.sin(2 * math.pi * e / 64))) for e in range(32)]

# 2^15 / m at the middle of each of 64 mantissa intervals of [1, 2)
RECIPROCALS = [round(2 ** 22 / (129 + 2 * t)) for t in range(64)]

FIRST_USED = 7
LAST_USED = 57
CENTRE = 32

# Schedule in cycles after the job handshake (cycle 0), with every history
# read granted at once and the output queue empty.
LOAD_DONE = 79
STAGE_PERIOD = 39
WALK_START = LOAD_DONE + 5 * STAGE_PERIOD + 2
STEP_CYCLES = 3
FILL_STEPS = 3
WALK_END = 61
WORD_AFTER_UPDATE = 13
DONE_AFTER_UPDATE = 2


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def rotate(sample, phase):
    """Rotate a 12-bit sample (I, Q) by +phase. Returns 16-bit (I, Q), gain 4 K."""
    x = sample[0] * 4
    y = sample[1] * 4
    shifted = (phase + 0x2000) & 0xFFFF
    quadrant = shifted >> 14
    z = (shifted & 0x3FFF) - 0x2000
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    for i in range(CORDIC_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
    assert -32768 <= x < 32768 and -32768 <= y < 32768
    return (x, y)


def butterfly(low, high, exponent):
    """One radix-2 DIF butterfly with the 1/2 scaling. Returns (sum, product)."""
    total = [(low[k] + high[k] + 1) >> 1 for k in range(2)]
    diff_re = low[0] - high[0]
    diff_im = low[1] - high[1]
    w_re, w_im = TWIDDLES[exponent]
    # The multiplier takes the difference as re, re + im and im - re in 17 bits.
    assert -65536 <= diff_re + diff_im < 65536 and -65536 <= diff_im - diff_re < 65536
    prod_re = (diff_re * w_re - diff_im * w_im + (1 << 14)) >> 15
    prod_im = (diff_re * w_im + diff_im * w_re + (1 << 14)) >> 15
    out = (tuple(total), (prod_re, prod_im))
    for point in out:
        for part in point:
            assert -32768 <= part < 32768, "FFT overflow"
    return out


def words_from_points(points):
    """RAM image: word w holds position w in bits 31:0 and w + 32 in bits 63:32."""
    return [pack(points[w + 32]) << 32 | pack(points[w]) for w in range(32)]


def pack(point):
    return (point[0] & 0xFFFF) << 16 | (point[1] & 0xFFFF)


def unpack(value):
    return (wrap(value >> 16, 16), wrap(value, 16))


def fft(window, step, backoff=0):
    """window: 64 samples (I, Q) of 12 bits from the first window sample on, which lies
    backoff samples ahead of the symbol's on-time start. The transform takes the on-time
    window, sample n from window[n + backoff], and the samples past the window's end from
    its start, which is the cyclic prefix, each rotated by the phase of its own time.
    Returns the point arrays after every stage (stage 0 is the load)."""
    stages = []
    points = [None] * 64
    for n in range(32):
        low = rotate(window[n + backoff], (n * step) & 0xFFFF)
        if n + 32 + backoff < 64:
            high = rotate(window[n + 32 + backoff], ((n + 32) * step) & 0xFFFF)
        else:
            high = rotate(window[n + backoff - 32], ((n - 32) * step) & 0xFFFF)
        points[2 * n], points[2 * n + 1] = butterfly(low, high, n)
    stages.append(points)
    for stage in range(1, 6):
        previous = points
        points = [None] * 64
        for j in range(32):
            exponent = (j >> stage) << stage
            points[2 * j], points[2 * j + 1] = butterfly(previous[j], previous[j + 32], exponent)
        stages.append(points)
    return stages


def natural_bins(points):
    """Bins by natural position i = k + 32 from the last stage's positions."""
    return [points[bit_reverse(i ^ 32, 6)] for i in range(64)]


def bin_word_address(position):
    return bit_reverse((position ^ 32) >> 1, 5)


def pilots_of(mask):
    return [i for i in range(64) if mask >> i & 1]


def data_positions(mask):
    return [i for i in range(FIRST_USED, LAST_USED + 1) if i != CENTRE and not mask >> i & 1]


def channel(bins, mask, sign):
    """Channel estimate at every used position: LS at the pilots, linear between them."""
    pilots = pilots_of(mask)
    estimate = {}
    for p in pilots:
        value = bins[p]
        if sign >> p & 1:
            value = (wrap(-value[0], 16), wrap(-value[1], 16))
        estimate[p] = value
    result = {}
    for i in range(FIRST_USED, LAST_USED + 1):
        left = [p for p in pilots if p <= i]
        right = [p for p in pilots if p > i]
        if not left:
            result[i] = estimate[pilots[0]]
            continue
        a = left[-1]
        if not right:
            result[i] = estimate[a]
            continue
        b = right[0]
        gap = b - a
        shift = gap.bit_length() - 1
        assert gap == 1 << shift, "pilot gap must be a power of two"
        rounding = (1 << (shift - 1)) if shift else 0
        m = i - a
        result[i] = tuple(wrap(estimate[a][k] + ((m * (estimate[b][k] - estimate[a][k]) + rounding) >> shift), 16)
                          for k in range(2))
    return result


def equalize_one(y, h):
    """Returns (I, Q, reliability) for one bin y with channel h."""
    power = h[0] * h[0] + h[1] * h[1]
    if power == 0:
        exponent = 0
        index = 0
    else:
        exponent = power.bit_length() - 1
        index = ((power << (31 - exponent)) >> 25) & 63
    # The multiplier takes conj(H) as Hr, Hr - Hi and Hi in 16 bits.
    assert -32768 <= h[0] - h[1] < 32768
    product_re = y[0] * h[0] + y[1] * h[1]
    product_im = y[1] * h[0] - y[0] * h[1]
    scaled_re = clamp((product_re << 13) >> exponent, -32768, 32767)
    scaled_im = clamp((product_im << 13) >> exponent, -32768, 32767)
    recip = RECIPROCALS[index]
    x_re = clamp((scaled_re * recip + (1 << 17)) >> 18, -2048, 2047)
    x_im = clamp((scaled_im * recip + (1 << 17)) >> 18, -2048, 2047)
    reliability = 8 * exponent + (index >> 3)
    return (x_re, x_im, reliability)


def dm_word(x_re, x_im, reliability, stream, subcarrier, symbol, first, last, error=0):
    return ((x_re & 0xFFF) << 36 | (x_im & 0xFFF) << 24 | (reliability & 0xFF) << 16
            | (stream & 0xF) << 12 | (subcarrier & 0x3F) << 6 | (symbol & 7) << 3
            | first << 2 | last << 1 | error)


def equalize(bins, mask, sign, stream, symbol):
    h = channel(bins, mask, sign)
    positions = data_positions(mask)
    words = []
    for n, i in enumerate(positions):
        x_re, x_im, reliability = equalize_one(bins[i], h[i])
        words.append(dm_word(x_re, x_im, reliability, stream, i - 32, symbol,
                             int(n == 0), int(n == len(positions) - 1)))
    return words


def error_word(lost, stream, symbol):
    return dm_word(min(lost, 2047), 0, 0, stream, 0, symbol, 1, 1, 1)


def run_job(window, step, mask, sign, stream, symbol, backoff=0):
    """One data job: returns (natural bins, dm words)."""
    stages = fft(window, step, backoff)
    bins = natural_bins(stages[-1])
    return bins, equalize(bins, mask, sign, stream, symbol)


def walk_first(mask):
    """First walk position: three fill steps ahead of the first data position, the last of
    them on the pilot below it (31 for position 33). A map without data walks from 54."""
    positions = data_positions(mask)
    first = positions[0] if positions else LAST_USED
    return first - FILL_STEPS - (1 if first == CENTRE + 1 else 0)


def first_word_cycle(mask):
    """Cycle of dm_valid for the first word, counted from the job handshake."""
    first = data_positions(mask)[0]
    return WALK_START + STEP_CYCLES * (first - walk_first(mask)) + WORD_AFTER_UPDATE


def done_cycle(mask):
    """Cycle of fft_done of a data job, counted from the job handshake."""
    return WALK_START + STEP_CYCLES * (WALK_END - walk_first(mask)) + DONE_AFTER_UPDATE

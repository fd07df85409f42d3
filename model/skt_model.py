# ----------------------------------------------------------------------------
# skt_model.py : bit-exact reference model of the engine
# ----------------------------------------------------------------------------
import math
from typing import NamedTuple

# Sizes
LANES               = 8
BINS                = 256
HALF                = BINS // 2
STAGES              = 8
SAMPLES_PER_WORD    = 4
TWIDDLE_FRAC        = 14
FFT_OUT_W           = 25
POWER_FULL_W        = 48
POWER_W             = 24
POWER_MAX           = (1 << POWER_W) - 1
PEAK_DROP           = 6
S1_W                = 35
S2_W                = 59
COUNT_W             = 11
PEAK_W              = 18
FLOOR_W             = 26
FLOOR_MAX           = (1 << FLOOR_W) - 1
DUTY_W              = 12
DUTY_MAX            = (1 << DUTY_W) - 1
LIMIT_W             = 16
NO_LIMIT            = (1 << LIMIT_W) - 1
RECIPROCAL_W        = 18
RECIPROCAL_INDEX_W  = 7
SWEEP_NUMBER_W      = 16
DROPPED_MAX         = 65535
RECORD_BIN          = 1
RECORD_SWEEP        = 2

GAP                 = None


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------
def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def field(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value


def bitrev(index, width=STAGES):
    result = 0
    for _ in range(width):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------
def unpack_word(word):
    samples = []
    for j in range(SAMPLES_PER_WORD):
        chunk = (word >> (32 * j)) & 0xFFFFFFFF
        samples.append((to_signed(chunk, 16), to_signed(chunk >> 16, 16)))
    return samples


def pack_word(samples):
    word = 0
    for j, (i, q) in enumerate(samples):
        word |= (to_unsigned(q, 16) << 16 | to_unsigned(i, 16)) << (32 * j)
    return word


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
RECTANGULAR = [65535] * BINS


def window_component(x, coefficient):
    return (x * coefficient + 32768) >> 16


def apply_window(samples, coefficients=RECTANGULAR):
    return [(window_component(i, w), window_component(q, w))
            for (i, q), w in zip(samples, coefficients)]


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------
def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


def make_twiddles():
    scale = 1 << TWIDDLE_FRAC
    table = []
    for m in range(HALF):
        angle = 2 * math.pi * m / BINS
        table.append((round_half_away(scale * math.cos(angle)),
                      round_half_away(-scale * math.sin(angle))))
    return table


TWIDDLES = make_twiddles()


def twiddle(dr, di, m):
    wr, wi = TWIDDLES[m]
    half = 1 << (TWIDDLE_FRAC - 1)
    return ((dr * wr - di * wi + half) >> TWIDDLE_FRAC,
            (dr * wi + di * wr + half) >> TWIDDLE_FRAC)


def fft_stages(samples):
    z = list(samples)
    for s in range(1, STAGES + 1):
        length = BINS >> (s - 1)
        half = length // 2
        step = 1 << (s - 1)
        for base in range(0, BINS, length):
            for k in range(half):
                ur, ui = z[base + k]
                vr, vi = z[base + k + half]
                z[base + k] = (ur + vr, ui + vi)
                z[base + k + half] = twiddle(ur - vr, ui - vi, k * step)
        yield list(z)


def fft(samples):
    for z in fft_stages(samples):
        pass
    return [z[bitrev(b)] for b in range(BINS)]


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def power_full(re, im):
    return re * re + im * im


def power(re, im, power_shift):
    return min(power_full(re, im) >> power_shift, POWER_MAX)


def frame_powers(samples, coefficients=RECTANGULAR, power_shift=16):
    return [power(re, im, power_shift)
            for re, im in fft(apply_window(samples, coefficients))]


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------
class Totals(NamedTuple):
    s1: int = 0
    s2: int = 0
    m: int = 0
    peak: int = 0


EMPTY = Totals()


def first_frame(p):
    return Totals(p, p * p, 1, p >> PEAK_DROP)


def add_frame(totals, p):
    return Totals(totals.s1 + p, totals.s2 + p * p, totals.m + 1,
                  max(totals.peak, p >> PEAK_DROP))


def totals_of(powers):
    totals = EMPTY
    for p in powers:
        totals = add_frame(totals, p)
    return totals


def accumulate_frame(bank, powers, read_bins=()):
    bank = list(bank)
    readouts = []
    for b in sorted(read_bins):
        readouts.append((b, bank[b]))
        bank[b] = first_frame(powers[b])
    for b in set(range(BINS)) - set(read_bins):
        bank[b] = add_frame(bank[b], powers[b])
    return bank, readouts


def flush_pass(bank, read_bins=None):
    bank = list(bank)
    if read_bins is None:
        read_bins = range(BINS)
    readouts = []
    for b in sorted(read_bins):
        if bank[b].m > 0:
            readouts.append((b, bank[b]))
            bank[b] = EMPTY
    return bank, readouts


def accumulator_words(totals):
    s1 = field(totals.s1, S1_W)
    m = field(totals.m, COUNT_W)
    peak = field(totals.peak, PEAK_W)
    return s1 << (COUNT_W + PEAK_W) | m << PEAK_W | peak, field(totals.s2, S2_W)


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
class Sweep(NamedTuple):
    start: int
    end: int
    flush: bool


def sweep_schedule(events, int_len, take=None):
    """Bins read in each event of a lane's list of "frame" and "flush" events.

    take(event_index, unread) picks the bins read in a frame (all by default),
    standing in for the readout queue's room during the pass. A "flush" event
    stands for the whole series of flush passes after a disable.
    """
    if take is None:
        take = lambda index, unread: unread
    unread = []
    count = 0
    sweep_start = None
    reads = []
    sweeps = []
    for index, event in enumerate(events):
        # A flush ends the sweep and clears the count, so the lane restarts
        # as after initialization.
        if event == "flush":
            reads.append(list(range(BINS)))
            sweeps.append(Sweep(sweep_start if sweep_start is not None else index, index, True))
            unread = []
            count = 0
            sweep_start = None
            continue

        if sweep_start is None and count >= int_len:
            unread = list(range(BINS))
            count = 0
            sweep_start = index
        count += 1

        chosen = list(take(index, list(unread))) if sweep_start is not None else []
        unread = [b for b in unread if b not in chosen]
        reads.append(chosen)
        if sweep_start is not None and not unread:
            sweeps.append(Sweep(sweep_start, index, False))
            sweep_start = None
    return reads, sweeps


def run_accumulation(events, frame_power_list, reads):
    bank = [EMPTY] * BINS
    readouts = []
    frames = iter(frame_power_list)
    for index, event in enumerate(events):
        if event == "flush":
            bank, items = flush_pass(bank, reads[index])
            readouts.extend((index, b, totals, True) for b, totals in items)
        else:
            bank, items = accumulate_frame(bank, next(frames), reads[index])
            readouts.extend((index, b, totals, False) for b, totals in items)
    return bank, readouts


# ----------------------------------------------------------------------------
# Readout link
# ----------------------------------------------------------------------------
def readout_item(bin_number, totals, flush=False):
    return (int(flush) << 131
            | field(bin_number, 8) << 123
            | field(totals.m, COUNT_W) << 112
            | field(totals.s1, S1_W) << 77
            | field(totals.s2, S2_W) << 18
            | field(totals.peak, PEAK_W))


def parse_readout_item(item):
    totals = Totals(s1=(item >> 77) & ((1 << S1_W) - 1),
                    s2=(item >> 18) & ((1 << S2_W) - 1),
                    m=(item >> 112) & ((1 << COUNT_W) - 1),
                    peak=item & ((1 << PEAK_W) - 1))
    return (item >> 123) & 0xFF, totals, bool(item >> 131 & 1)


def sweep_item(frames, flush=False):
    return int(flush) << 131 | to_unsigned(frames, 32)


# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------
class Config(NamedTuple):
    kurt_lo: int = 0x170A
    kurt_hi: int = 0xB000
    power_thr: int = 0x2000
    limit_shift: int = 8
    floor_step: int = 6
    int_len: int = 64


class FloorEntry(NamedTuple):
    seeded: bool = False
    floor: int = 0
    duty: int = 0


class Decision(NamedTuple):
    partial: bool
    kurtosis_ok: bool
    over_floor: bool
    over_limit: bool
    occupied: bool
    noise: bool
    queued: bool
    entry: FloorEntry


def make_reciprocals():
    table = []
    for i in range(1 << RECIPROCAL_INDEX_W):
        table.append(round_half_away((1 << 17) * 128 / (128 + i + 0.5)))
    return table


RECIPROCALS = make_reciprocals()


def mean_power(s1, m):
    e = m.bit_length() - 1
    n = m << (10 - e)
    i = (n >> 3) & 0x7F
    return min((s1 * RECIPROCALS[i]) >> (15 + e), FLOOR_MAX)


def kurtosis_terms(totals):
    s1, s2, m = totals.s1, totals.s2, totals.m
    k = max(0, s1.bit_length() - 24)
    s1n = s1 >> k
    s2n = s2 >> (2 * k)
    a = s1n * s1n
    d = max(m * s2n - a, 0)
    j = max(0, a.bit_length() - 30)
    an = a >> j
    dn = min(d >> j, (1 << 32) - 1)
    return (m + 1) * dn * 16384, (m - 1) * an


def kurtosis_ok(totals, config):
    left, right = kurtosis_terms(totals)
    return config.kurt_lo * right <= left <= config.kurt_hi * right


def spectral_kurtosis(totals):
    s1, s2, m = totals.s1, totals.s2, totals.m
    return (m + 1) / (m - 1) * (m * s2 / (s1 * s1) - 1)


def update_floor(entry, mean, step):
    difference = mean - entry.floor
    return entry.floor + (difference >> step)


def decide(totals, flush, entry, limit, config=Config()):
    s1, m = totals.s1, totals.m
    partial = bool(flush) or m < 2 or 2 * m < config.int_len
    kurtosis = kurtosis_ok(totals, config)
    over_floor = entry.seeded and s1 * 16384 > m * entry.floor * config.power_thr
    over_limit = limit != NO_LIMIT and s1 > m * (limit << config.limit_shift)
    occupied = not partial and (not kurtosis or over_floor)
    noise = not partial and kurtosis and not over_floor and totals.s1 > 0

    new_entry = entry
    if noise and not entry.seeded:
        new_entry = entry._replace(seeded=True, floor=mean_power(s1, m))
    elif noise:
        new_entry = entry._replace(
            floor=update_floor(entry, mean_power(s1, m), config.floor_step))
    elif occupied:
        new_entry = entry._replace(duty=min(entry.duty + 1, DUTY_MAX))

    return Decision(partial, kurtosis, over_floor, over_limit, occupied, noise,
                    occupied or over_limit, new_entry)


def floor_word(entry):
    return (int(entry.seeded) << (FLOOR_W + DUTY_W)
            | field(entry.floor, FLOOR_W) << DUTY_W
            | field(entry.duty, DUTY_W))


def parse_floor_word(word):
    return FloorEntry(bool(word >> (FLOOR_W + DUTY_W) & 1),
                      (word >> DUTY_W) & FLOOR_MAX,
                      word & DUTY_MAX)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def bin_record(lane, bin_number, totals, decision):
    entry = decision.entry
    beat0 = (RECORD_BIN << 60
             | field(lane, 3) << 57
             | field(bin_number, 8) << 49
             | int(decision.occupied) << 48
             | int(decision.over_limit) << 47
             | int(decision.partial) << 46
             | int(decision.kurtosis_ok) << 45
             | int(decision.over_floor) << 44
             | field(totals.m, COUNT_W) << 33
             | field(entry.duty, DUTY_W) << 21
             | field(totals.peak, PEAK_W) << 3)
    beat1 = (field(totals.s1, S1_W) << 29
             | field(entry.floor, FLOOR_W) << 3
             | int(entry.seeded) << 2)
    return beat0, beat1


def sweep_record(lane, flush, sweep_number, dropped, frames):
    beat0 = (RECORD_SWEEP << 60
             | field(lane, 3) << 57
             | int(flush) << 56
             | to_unsigned(sweep_number, SWEEP_NUMBER_W) << 40
             | min(dropped, DROPPED_MAX) << 24)
    beat1 = to_unsigned(frames, 32) << 32
    return beat0, beat1


# ----------------------------------------------------------------------------
# Lane passes
# ----------------------------------------------------------------------------
class Pass(NamedTuple):
    kind: str
    position: int
    samples: list


def is_enabled(position, enable_periods):
    if enable_periods is None:
        return True
    return any(start <= position < stop for start, stop in enable_periods)


def lane_passes(stream, enable_periods=None):
    """Passes built from a lane's stream of words and GAP markers.

    A pass may start only at a word whose stream position lies in an enable
    period, and a started pass runs to its 32nd word even past a disable.
    A lane reset or a word lost to a full FIFO is entered as a GAP. A pass
    that meets a GAP is abandoned and still takes, and discards, the words up
    to its 32nd; the stream is taken to arrive at full rate.
    """
    passes = []
    primed = False
    overlap = []
    kind = None
    start = 0
    taken = []
    discard = 0
    for position, word in enumerate(stream):
        if word is GAP:
            if kind is not None:
                passes.append(Pass("abandoned", start, taken))
                discard = HALF // SAMPLES_PER_WORD - len(taken) // SAMPLES_PER_WORD
            kind = None
            primed = False
            continue

        if discard > 0:
            discard -= 1
            continue

        if kind is None:
            if not is_enabled(position, enable_periods):
                primed = False
                continue
            kind = "frame" if primed else "prime"
            start = position
            taken = []

        taken = taken + unpack_word(word)
        if len(taken) < HALF:
            continue

        if kind == "prime":
            passes.append(Pass("prime", start, taken))
            primed = True
        else:
            passes.append(Pass("frame", start, overlap + taken))
        overlap = taken
        kind = None
    return passes


def lane_frames(stream, enable_periods=None):
    return [p for p in lane_passes(stream, enable_periods) if p.kind == "frame"]

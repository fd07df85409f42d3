# ----------------------------------------------------------------------------
# test_skt_model.py : checks of the reference model
# ----------------------------------------------------------------------------
import cmath
import math
import random
import subprocess
import sys
from pathlib import Path

import numpy
import pytest
from mpmath import mp, mpf

import skt_model as skt


def tone(bin_number, amplitude=32767, phase=0.0):
    samples = []
    for n in range(skt.BINS):
        value = amplitude * cmath.exp(1j * (2 * math.pi * bin_number * n / skt.BINS + phase))
        samples.append((round(value.real), round(value.imag)))
    return samples


def gaussian(generator, sigma, count=skt.BINS):
    return [(round(generator.gauss(0, sigma)), round(generator.gauss(0, sigma)))
            for _ in range(count)]


def magnitude(value):
    return math.hypot(*value)


# Rounding error bound of one output. Each stage adds at most half an LSB per
# component, and an output collects 2^(8-s) values of stage s.
ROUNDING_BOUND = sum(math.sqrt(2) / 2 * 2 ** (skt.STAGES - s) for s in range(1, skt.STAGES + 1))


# ----------------------------------------------------------------------------
# Samples and window
# ----------------------------------------------------------------------------
def test_word_layout():
    word = 0
    expected = [(-1, 2), (32767, -32768), (-300, 7), (0, -1)]
    for j, (i, q) in enumerate(expected):
        word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * j)
    assert skt.unpack_word(word) == expected
    assert skt.pack_word(expected) == word


def test_window_fits_16_bits():
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    for x in extremes:
        for w in (0, 1, 32768, 65534, 65535):
            assert skt.fits_signed(skt.window_component(x, w), 16)
    assert skt.window_component(-32768, 65535) == -32767
    assert skt.window_component(32767, 65535) == 32767


def test_rectangular_window_passes_samples():
    for x in range(-32767, 32768, 97):
        assert skt.window_component(x, 65535) == x


def test_window_rounds_half_up():
    assert skt.window_component(1, 32768) == 1
    assert skt.window_component(-1, 32768) == 0
    assert skt.window_component(3, 32768) == 2


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------
def test_twiddles_against_high_precision():
    mp.dps = 40
    for m, (wr, wi) in enumerate(skt.TWIDDLES):
        for exact, value in ((16384 * mp.cos(2 * mp.pi * m / 256), wr),
                             (-16384 * mp.sin(2 * mp.pi * m / 256), wi)):
            fraction = abs(exact) - mp.floor(abs(exact))
            assert abs(fraction - mpf("0.5")) > mpf("1e-6")
            rounded = int(mp.floor(abs(exact) + mpf("0.5")))
            assert value == (rounded if exact >= 0 else -rounded)
            assert skt.fits_signed(value, 16)


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("bin_number", [0, 1, 37, 127, 128, 200, 255])
def test_tone_lands_in_its_bin(bin_number):
    spectrum = skt.fft(skt.apply_window(tone(bin_number)))
    peak = max(range(skt.BINS), key=lambda b: magnitude(spectrum[b]))
    assert peak == bin_number
    assert magnitude(spectrum[bin_number]) == pytest.approx(256 * 32767, rel=1e-3)
    leakage = max(magnitude(spectrum[b]) for b in range(skt.BINS) if b != bin_number)
    assert leakage < 1e-3 * 256 * 32767


def test_tone_power():
    spectrum = skt.fft(skt.apply_window(tone(37)))
    re, im = spectrum[37]
    assert skt.power(re, im, 0) == skt.POWER_MAX
    assert skt.power(re, im, 24) == pytest.approx((256 * 32767) ** 2 / 2 ** 24, rel=2e-3)


def test_hand_computed_cases():
    impulse = [(0, 0)] * skt.BINS
    impulse[0] = (1000, 0)
    assert skt.fft(impulse) == [(1000, 0)] * skt.BINS

    shifted = [(0, 0)] * skt.BINS
    shifted[1] = (16384, 0)
    spectrum = skt.fft(shifted)
    assert spectrum[0] == (16384, 0)
    assert spectrum[1] == (16379, -402)
    assert spectrum[128] == (-16384, 0)

    # bin 1 of an impulse at n = 1 is one rounded twiddle product
    shifted[1] = (1001, 0)
    assert skt.fft(shifted)[1] == (1001, -25)

    constant = skt.fft([(100, -50)] * skt.BINS)
    assert constant[0] == (25600, -12800)
    assert all(value == (0, 0) for value in constant[1:])

    alternating = skt.fft([(300 * (-1) ** n, 0) for n in range(skt.BINS)])
    assert alternating[128] == (76800, 0)
    assert sum(magnitude(value) for value in alternating) == 76800


def test_matches_floating_point_transform():
    generator = random.Random(5)
    samples = gaussian(generator, 6000)
    spectrum = skt.fft(samples)
    exact = numpy.fft.fft([complex(i, q) for i, q in samples])
    for (re, im), value in zip(spectrum, exact):
        # every quantized twiddle lies within 4.3e-5 of the exact one
        allowed = ROUNDING_BOUND + 2e-4 * abs(value) + 2e-4 * 16 * 6000 * math.sqrt(2)
        assert abs(complex(re, im) - value) <= allowed


def test_parseval():
    generator = random.Random(7)
    samples = gaussian(generator, 8000)
    spectrum = skt.fft(samples)
    energy_in = sum(i * i + q * q for i, q in samples)
    energy_out = sum(skt.power_full(re, im) for re, im in spectrum)
    assert energy_out / (skt.BINS * energy_in) == pytest.approx(1, abs=1e-3)


def test_linearity():
    generator = random.Random(11)
    first = gaussian(generator, 4000)
    second = gaussian(generator, 4000)
    combined = [(a + c, b + d) for (a, b), (c, d) in zip(first, second)]
    for x, y, z in zip(skt.fft(first), skt.fft(second), skt.fft(combined)):
        assert abs(z[0] - x[0] - y[0]) <= 3 * ROUNDING_BOUND
        assert abs(z[1] - x[1] - y[1]) <= 3 * ROUNDING_BOUND


def test_bin_order():
    assert [skt.bitrev(b) for b in (0, 1, 2, 128, 255)] == [0, 128, 64, 1, 255]


# ----------------------------------------------------------------------------
# Stage widths
# ----------------------------------------------------------------------------
def test_stage_width_bound():
    gain = max(math.hypot(wr, wi) / 16384 for wr, wi in skt.TWIDDLES)
    bound = math.sqrt(2) * 32767
    for s in range(1, skt.STAGES + 1):
        bound = 2 * bound * gain + math.sqrt(2) / 2
        assert bound < 2 ** (16 + s) - 1
    assert bound * bound < 2 ** skt.POWER_FULL_W


def adversarial_inputs():
    corner = [(32767, 32767)] * skt.BINS
    yield corner
    yield [(-32767, -32767)] * skt.BINS
    for b in (1, 3, 37, 85, 128, 171, 254):
        for phase in (0.0, math.pi / 4, math.pi / 3):
            samples = []
            for n in range(skt.BINS):
                angle = 2 * math.pi * b * n / skt.BINS + phase
                samples.append((32767 if math.cos(angle) >= 0 else -32767,
                                32767 if math.sin(angle) >= 0 else -32767))
            yield samples


def test_stage_widths_on_adversarial_inputs():
    for samples in adversarial_inputs():
        for s, z in enumerate(skt.fft_stages(samples), start=1):
            for re, im in z:
                assert skt.fits_signed(re, 17 + s)
                assert skt.fits_signed(im, 17 + s)
        for re, im in z:
            assert skt.power_full(re, im) < 2 ** skt.POWER_FULL_W


# ----------------------------------------------------------------------------
# Power and accumulation
# ----------------------------------------------------------------------------
def test_power_shift_and_clamp():
    assert skt.power(3, 4, 0) == 25
    assert skt.power(3, 4, 1) == 12
    assert skt.power(2 ** 24 - 1, 0, 0) == skt.POWER_MAX
    assert skt.power(2 ** 24 - 1, 0, 24) == 2 ** 24 - 2
    assert skt.first_frame(skt.POWER_MAX).peak == 2 ** skt.PEAK_W - 1


def test_read_and_clear_counts_every_frame_once():
    generator = random.Random(3)
    frame_count = 40
    events = ["frame"] * frame_count + ["flush"]
    powers = [[generator.randrange(1 << 24) for _ in range(skt.BINS)] for _ in range(frame_count)]
    reads = [generator.sample(range(skt.BINS), generator.randrange(0, 30)) for _ in range(frame_count)]
    reads.append(list(range(skt.BINS)))

    bank, readouts = skt.run_accumulation(events, powers, reads)
    assert bank == [skt.EMPTY] * skt.BINS

    for b in range(skt.BINS):
        read_frames = [f for f in range(frame_count) if b in reads[f]]
        bounds = [0] + read_frames + [frame_count]
        expected = [skt.totals_of(powers[f][b] for f in range(first, last))
                    for first, last in zip(bounds, bounds[1:])]
        handed = [totals for _, bin_number, totals, _ in readouts if bin_number == b]
        assert handed == [t for t in expected[:-1]] + ([expected[-1]] if expected[-1].m else [])
        assert sum(t.m for t in handed) == frame_count


def test_accumulator_words():
    totals = skt.Totals(s1=(1 << 35) - 1, s2=(1 << 59) - 1, m=2047, peak=(1 << 18) - 1)
    word0, word1 = skt.accumulator_words(totals)
    assert word0 == (1 << 64) - 1
    assert word1 == (1 << 59) - 1
    with pytest.raises(ValueError):
        skt.accumulator_words(totals._replace(m=2048))


def test_readout_item_round_trip():
    totals = skt.Totals(s1=123456789, s2=98765432109876, m=1046, peak=0x2ABCD)
    item = skt.readout_item(201, totals, flush=True)
    assert item >> 132 == 0
    assert skt.parse_readout_item(item) == (201, totals, True)
    assert skt.sweep_item(0x1_0000_0005, flush=True) == (1 << 131) | 5


def test_sweeps_hand_over_int_len_frames():
    int_len = 16
    events = ["frame"] * 100
    reads, sweeps = skt.sweep_schedule(events, int_len)
    assert [s.start for s in sweeps] == [16, 32, 48, 64, 80, 96]
    assert all(s.start == s.end for s in sweeps)
    _, readouts = skt.run_accumulation(events, [[1] * skt.BINS] * 100, reads)
    assert {totals.m for _, _, totals, _ in readouts} == {16}


def test_slow_sweeps_follow_rules():
    int_len = 4
    events = ["frame"] * 120 + ["flush"]
    take = lambda index, unread: unread[:11]
    reads, sweeps = skt.sweep_schedule(events, int_len, take)
    assert sweeps[0].start == int_len
    for earlier, later in zip(sweeps, sweeps[1:-1]):
        assert later.start == max(earlier.start + int_len, earlier.end + 1)
        assert later.end - later.start + 1 == math.ceil(skt.BINS / 11)
    assert sweeps[-1].flush
    _, readouts = skt.run_accumulation(events, [[5] * skt.BINS] * 120, reads)
    counts = [totals.m for _, _, totals, flush in readouts if not flush]
    assert max(counts) <= int_len + 23
    assert min(counts) >= 1


# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------
def noise_totals(frames, seed=1):
    generator = random.Random(seed)
    bank = [skt.EMPTY] * skt.BINS
    for _ in range(frames):
        powers = skt.frame_powers(gaussian(generator, 2000), power_shift=12)
        bank, _ = skt.accumulate_frame(bank, powers)
    return bank


def test_carrier_kurtosis_is_near_zero():
    bank = [skt.EMPTY] * skt.BINS
    powers = skt.frame_powers(tone(37, 20000), power_shift=24)
    for _ in range(64):
        bank, _ = skt.accumulate_frame(bank, powers)
    assert skt.spectral_kurtosis(bank[37]) == pytest.approx(0, abs=1e-6)
    decision = skt.decide(bank[37], False, skt.FloorEntry(), skt.NO_LIMIT)
    assert decision.occupied and not decision.kurtosis_ok
    assert decision.entry == skt.FloorEntry(duty=1)


def test_noise_kurtosis_is_near_one():
    bank = noise_totals(400)
    kurtosis = [skt.spectral_kurtosis(totals) for totals in bank]
    assert numpy.mean(kurtosis) == pytest.approx(1, abs=0.03)
    passing = sum(skt.kurtosis_ok(totals, skt.Config()) for totals in bank)
    assert passing >= 0.95 * skt.BINS


def test_integer_test_matches_estimator():
    for config in (skt.Config(), skt.Config(kurt_lo=0x3000, kurt_hi=0x5000)):
        low, high = config.kurt_lo / 16384, config.kurt_hi / 16384
        for totals in noise_totals(20, seed=4):
            sk = skt.spectral_kurtosis(totals)
            if abs(sk - low) > 1e-9 and abs(sk - high) > 1e-9:
                assert skt.kurtosis_ok(totals, config) == (low <= sk <= high)


def test_reset_thresholds():
    config = skt.Config()
    assert (config.kurt_lo, config.kurt_hi, config.int_len) == (0x170A, 0xB000, 64)
    assert config.kurt_lo / 16384 == pytest.approx(0.360, abs=5e-4)
    assert config.kurt_hi / 16384 == 2.75


# Flagged share of complex Gaussian noise, rectangular window, 50% overlap.
# The sums are taken in floating point, so this checks the thresholds and not
# the scaled integer test.
def noise_flag_rate(m, config, integrations=200000, seed=21):
    generator = numpy.random.default_rng(seed)
    low, high = config.kurt_lo / 16384, config.kurt_hi / 16384
    starts = numpy.arange(m)[:, None] * skt.HALF + numpy.arange(skt.BINS)[None, :]
    flagged = 0
    runs = -(-integrations // skt.BINS)
    for _ in range(runs):
        count = skt.HALF * (m + 1)
        samples = generator.standard_normal(count) + 1j * generator.standard_normal(count)
        spectra = numpy.fft.fft(samples[starts], axis=1)
        powers = spectra.real ** 2 + spectra.imag ** 2
        totals = skt.Totals(powers.sum(axis=0), (powers * powers).sum(axis=0), m)
        sk = skt.spectral_kurtosis(totals)
        flagged += int(numpy.sum((sk < low) | (sk > high)))
    return flagged / (runs * skt.BINS)


def test_noise_false_alarms_at_reset_thresholds():
    config = skt.Config()
    assert 0.0015 < noise_flag_rate(32, config) < 0.0030
    assert 0.0004 < noise_flag_rate(42, config) < 0.0011
    assert noise_flag_rate(64, config) < 0.0003
    assert 0.25 < noise_flag_rate(64, skt.Config(kurt_lo=0x3000, kurt_hi=0x5000)) < 0.31


def test_single_frame_is_partial():
    totals = skt.first_frame(5000)
    entry = skt.FloorEntry(True, 400, 9)
    decision = skt.decide(totals, False, entry, skt.NO_LIMIT)
    assert decision.partial and decision.kurtosis_ok
    assert decision.over_floor
    assert not decision.occupied and not decision.noise and not decision.queued
    assert decision.entry == entry


def test_short_integration_is_partial():
    carrier = lambda m: skt.totals_of([1 << 20] * m)
    entry = skt.FloorEntry(True, 1000, 3)
    cases = [(64, 31, True), (64, 32, False), (63, 31, True), (63, 32, False),
             (1023, 511, True), (1023, 512, False), (2, 1, True), (2, 2, False)]
    for int_len, m, partial in cases:
        config = skt.Config(int_len=int_len)
        decision = skt.decide(carrier(m), False, entry, limit=100, config=config)
        assert decision.partial == partial
        assert decision.occupied != partial
        assert decision.over_limit and decision.queued
        assert (decision.entry == entry) == partial


def test_flush_is_partial_but_checks_limit():
    carrier = skt.totals_of([1 << 20] * 900)
    entry = skt.FloorEntry(True, 1000, 3)
    decision = skt.decide(carrier, True, entry, limit=100)
    assert decision.partial and not decision.occupied
    assert decision.over_limit and decision.queued
    assert decision.entry == entry


def test_widths_at_longest_integration():
    m = 1046
    config = skt.Config(kurt_lo=0xFFFF, kurt_hi=0xFFFF)
    cases = [[skt.POWER_MAX] * m,
             [skt.POWER_MAX, 0] * (m // 2),
             [skt.POWER_MAX] + [0] * (m - 1)]
    for powers in cases:
        totals = skt.totals_of(powers)
        skt.accumulator_words(totals)
        skt.readout_item(255, totals)
        assert totals.m * totals.s2 - totals.s1 ** 2 >= 0
        assert (totals.m * totals.s2 - totals.s1 ** 2).bit_length() <= 70
        assert totals.s2 <= totals.s1 ** 2
        left, right = skt.kurtosis_terms(totals)
        assert left.bit_length() <= 58
        assert right.bit_length() <= 41
        assert (config.kurt_hi * right).bit_length() <= 57
        decision = skt.decide(totals, False, skt.FloorEntry(True, skt.FLOOR_MAX, skt.DUTY_MAX), 0, config)
        assert skt.bin_record(7, 255, totals, decision)
    assert skt.mean_power(m * skt.POWER_MAX, m) <= skt.FLOOR_MAX


def test_reciprocal_table():
    assert all(0 < value < 1 << skt.RECIPROCAL_W for value in skt.RECIPROCALS)
    worst = 0
    for m in range(2, 2048):
        e = m.bit_length() - 1
        i = ((m << (10 - e)) >> 3) & 0x7F
        estimate = skt.RECIPROCALS[i] / 2 ** (17 + e)
        worst = max(worst, abs(estimate * m - 1))
    assert worst < 0.005


def test_mean_power():
    for m in (2, 3, 64, 100, 1023, 1046):
        for level in (1000, 123456, skt.POWER_MAX):
            mean = skt.mean_power(level * m, m)
            assert mean == pytest.approx(4 * level, rel=0.005, abs=1)


def test_carrier_at_start_up_does_not_seed():
    carrier = skt.totals_of([1 << 20] * 64)
    decision = skt.decide(carrier, False, skt.FloorEntry(), skt.NO_LIMIT)
    assert decision.occupied
    assert decision.entry == skt.FloorEntry(False, 0, 1)


def test_floor_seeding_and_update():
    bank = noise_totals(64, seed=9)
    noise = next(t for t in bank if skt.kurtosis_ok(t, skt.Config()))
    seeded = skt.decide(noise, False, skt.FloorEntry(), skt.NO_LIMIT)
    assert seeded.noise and seeded.entry.seeded
    assert seeded.entry.floor == skt.mean_power(noise.s1, noise.m)
    assert seeded.entry.duty == 0

    lower = skt.FloorEntry(True, seeded.entry.floor - 1000, 5)
    moved = skt.decide(noise, False, lower, skt.NO_LIMIT)
    assert moved.entry.floor == lower.floor + ((seeded.entry.floor - lower.floor) >> 6)
    assert moved.entry.duty == 5

    higher = skt.FloorEntry(True, seeded.entry.floor + 1, 5)
    assert skt.decide(noise, False, higher, skt.NO_LIMIT).entry.floor == higher.floor - 1


def test_over_floor_threshold():
    totals = skt.totals_of([100] * 10)
    config = skt.Config(kurt_lo=0, kurt_hi=0xFFFF, power_thr=0x1000)
    assert not skt.decide(totals, False, skt.FloorEntry(True, 400, 0), skt.NO_LIMIT, config).over_floor
    assert skt.decide(totals, False, skt.FloorEntry(True, 399, 0), skt.NO_LIMIT, config).over_floor
    assert not skt.decide(totals, False, skt.FloorEntry(False, 0, 0), skt.NO_LIMIT, config).over_floor


def test_over_limit_threshold():
    totals = skt.totals_of([256 * 40] * 10)
    assert not skt.decide(totals, False, skt.FloorEntry(), 40).over_limit
    assert skt.decide(totals._replace(s1=totals.s1 + 1), False, skt.FloorEntry(), 40).over_limit
    assert not skt.decide(totals, False, skt.FloorEntry(), skt.NO_LIMIT).over_limit
    assert skt.decide(totals, False, skt.FloorEntry(), 0).over_limit


def test_duty_saturates():
    carrier = skt.totals_of([1 << 20] * 64)
    decision = skt.decide(carrier, False, skt.FloorEntry(True, 10, 4094), skt.NO_LIMIT)
    assert decision.entry.duty == 4095
    decision = skt.decide(carrier, False, decision.entry, skt.NO_LIMIT)
    assert decision.entry.duty == 4095


def test_floor_recovers_from_silent_start():
    silent = skt.totals_of([0] * 64)
    entry = skt.decide(silent, False, skt.FloorEntry(), skt.NO_LIMIT).entry
    noise = next(t for t in noise_totals(64, seed=2) if skt.kurtosis_ok(t, skt.Config()))
    for _ in range(50):
        entry = skt.decide(noise, False, entry, skt.NO_LIMIT).entry
    assert entry.floor > 0


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def test_bin_record_layout():
    totals = skt.Totals(s1=0x4_5678_9ABC, s2=1, m=0x5A5, peak=0x2F0F0)
    decision = skt.Decision(partial=True, kurtosis_ok=False, over_floor=True, over_limit=True,
                            occupied=False, noise=False, queued=True,
                            entry=skt.FloorEntry(True, 0x2345678, 0xABC))
    beat0, beat1 = skt.bin_record(5, 0xC3, totals, decision)
    assert beat0 >> 60 == 1
    assert beat0 >> 57 & 0x7 == 5
    assert beat0 >> 49 & 0xFF == 0xC3
    assert [beat0 >> bit & 1 for bit in (48, 47, 46, 45, 44)] == [0, 1, 1, 0, 1]
    assert beat0 >> 33 & 0x7FF == 0x5A5
    assert beat0 >> 21 & 0xFFF == 0xABC
    assert beat0 >> 3 & 0x3FFFF == 0x2F0F0
    assert beat0 & 0x7 == 0
    assert beat1 >> 29 == 0x4_5678_9ABC
    assert beat1 >> 3 & 0x3FFFFFF == 0x2345678
    assert beat1 & 0x7 == 0x4


def test_sweep_record_layout():
    beat0, beat1 = skt.sweep_record(6, True, 0x1234, 70000, 0xDEADBEEF)
    assert beat0 == 2 << 60 | 6 << 57 | 1 << 56 | 0x1234 << 40 | 0xFFFF << 24
    assert beat1 == 0xDEADBEEF << 32


def test_floor_word_round_trip():
    entry = skt.FloorEntry(True, 0x3FFFFFF, 0x123)
    assert skt.parse_floor_word(skt.floor_word(entry)) == entry
    assert skt.floor_word(entry) >> 39 == 0


# ----------------------------------------------------------------------------
# Lane passes
# ----------------------------------------------------------------------------
def numbered_words(first, count):
    return [skt.pack_word([(4 * n + j, -(4 * n + j)) for j in range(4)])
            for n in range(first, first + count)]


def sample_numbers(samples):
    return [i for i, _ in samples]


def test_priming_and_overlap():
    passes = skt.lane_passes(numbered_words(0, 96))
    assert [(p.kind, p.position) for p in passes] == [("prime", 0), ("frame", 32), ("frame", 64)]
    assert sample_numbers(passes[1].samples) == list(range(0, 256))
    assert sample_numbers(passes[2].samples) == list(range(128, 384))


def test_gap_abandons_frame_and_primes_again():
    stream = numbered_words(0, 40) + [skt.GAP] + numbered_words(40, 96)
    passes = skt.lane_passes(stream)
    # words 40 to 63 go with the abandoned pass, priming restarts at word 64
    assert [(p.kind, p.position) for p in passes] == [
        ("prime", 0), ("abandoned", 32), ("prime", 65), ("frame", 97)]
    assert sample_numbers(passes[3].samples) == list(range(256, 512))


def test_gap_after_last_word_keeps_frame():
    stream = numbered_words(0, 64) + [skt.GAP] + numbered_words(64, 64)
    passes = skt.lane_passes(stream)
    assert [(p.kind, p.position) for p in passes] == [
        ("prime", 0), ("frame", 32), ("prime", 65), ("frame", 97)]


def test_gap_during_priming_restarts_it():
    stream = numbered_words(0, 10) + [skt.GAP] + numbered_words(10, 96)
    frames = skt.lane_frames(stream)
    assert len(frames) == 1
    assert sample_numbers(frames[0].samples) == list(range(128, 384))


def test_disable_completes_frame_and_enable_primes():
    stream = numbered_words(0, 200)
    frames = skt.lane_frames(stream, enable_periods=[(0, 70), (120, 200)])
    assert [f.position for f in frames] == [32, 64, 152]
    assert sample_numbers(frames[1].samples) == list(range(128, 384))
    assert sample_numbers(frames[2].samples) == list(range(480, 736))


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def test_vector_files(tmp_path):
    script = Path(__file__).resolve().parent / "gen_vectors.py"
    subprocess.run([sys.executable, str(script), str(tmp_path), "--decisions", "50"], check=True)

    stream = [value & ((1 << 128) - 1) if value >> 128 else skt.GAP
              for value in read_hex(tmp_path / "lane_stream.hex")]
    window = read_hex(tmp_path / "window.hex")
    frames = skt.lane_frames(stream)
    powers = read_hex(tmp_path / "power.hex")
    assert len(powers) == skt.BINS * len(frames) > 0
    assert skt.frame_powers(frames[-1].samples, window, 12) == powers[-skt.BINS:]

    inputs = read_hex(tmp_path / "decision_in.hex")
    outputs = read_hex(tmp_path / "decision_out.hex")
    assert len(inputs) == len(outputs) == 50
    for value, expected in zip(inputs, outputs):
        bin_number, totals, flush = skt.parse_readout_item(value & ((1 << 132) - 1))
        entry = skt.parse_floor_word(value >> 132 & ((1 << 39) - 1))
        config = skt.Config(value >> 230, value >> 214 & 0xFFFF, value >> 198 & 0xFFFF,
                            value >> 194 & 0xF, value >> 190 & 0xF)
        decision = skt.decide(totals, flush, entry, value >> 171 & 0xFFFF, config)
        beat0, beat1 = skt.bin_record(value >> 187 & 0x7, bin_number, totals, decision)
        assert expected == (int(decision.queued) << 167 | skt.floor_word(decision.entry) << 128
                            | beat0 << 64 | beat1)


def test_scaled_kurtosis_test_follows_exact_test():
    rng = random.Random(11)
    worst = 0.0
    for case in range(3000):
        m = rng.choice([2, 3, 8, 23, 64, 500, 1023, 1046])
        scale = rng.choice([3, 12, 20, 23, 24])
        kind = case % 3
        if kind == 0:
            powers = [int(rng.expovariate(1.0) * (1 << scale)) & skt.POWER_MAX for _ in range(m)]
        elif kind == 1:
            level = rng.randrange(1, 1 << scale)
            powers = [min(skt.POWER_MAX, level + rng.randrange(0, 1 + level // 64)) for _ in range(m)]
        else:
            powers = [rng.randrange(0, 1 << scale) if rng.random() < 0.2 else 0 for _ in range(m)]
        totals = skt.totals_of(powers)
        if totals.s1 == 0:
            continue
        exact = skt.spectral_kurtosis(totals)
        for threshold in (0x3000, 0x4000, 0x5000):
            config = skt.Config(kurt_lo=threshold, kurt_hi=0xFFFF)
            inside = threshold / 16384 <= exact <= 0xFFFF / 16384
            if skt.kurtosis_ok(totals, config) != inside:
                nearest = min(abs(exact * 16384 / threshold - 1),
                              abs(exact * 16384 / 0xFFFF - 1))
                worst = max(worst, nearest)
    assert worst < 5e-4

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dp_ref.py : datapath reference, stimulus and result check
# ----------------------------------------------------------------------------
import math
import random
import sys

INIT, PRIME, FRAME, FLUSH = 0, 1, 2, 3


# Arithmetic
def round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


TWIDDLE = [(round_away(16384 * math.cos(2 * math.pi * m / 256)),
            round_away(-16384 * math.sin(2 * math.pi * m / 256))) for m in range(256)]


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def window(sample, coef):
    return (sample * coef + 32768) >> 16


def fft(z):
    z = list(z)
    for stage in range(1, 9):
        size = 256 >> (stage - 1)
        for base in range(0, 256, size):
            for k in range(size // 2):
                u = z[base + k]
                v = z[base + k + size // 2]
                wr, wi = TWIDDLE[k << (stage - 1)]
                dr = u[0] - v[0]
                di = u[1] - v[1]
                z[base + k] = (u[0] + v[0], u[1] + v[1])
                z[base + k + size // 2] = ((dr * wr - di * wi + 8192) >> 14,
                                           (dr * wi + di * wr + 8192) >> 14)
        for value in z:
            assert fits(value[0], 17 + stage) and fits(value[1], 17 + stage)
    return [z[int(format(b, "08b")[::-1], 2)] for b in range(256)]


def power(value, shift):
    full = value[0] ** 2 + value[1] ** 2
    assert full < (1 << 48)
    p = min(full >> shift, (1 << 24) - 1)
    return p, p * p


def split(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return (i - 65536 if i & 0x8000 else i, q - 65536 if q & 0x8000 else q)


def join(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


# Stimulus
def random_sample(rng, style):
    corners = [-32768, 32767, 0, -1]
    if style == "corner":
        return (rng.choice(corners), rng.choice(corners))
    if style == "full":
        return (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    if style == "tone":
        return None
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def make_pass_samples(rng, style, index):
    if style == "tone":
        freq = rng.randint(0, 255)
        amp = rng.choice([32767, 20000, 300])
        return [(max(-32768, min(32767, round(amp * math.cos(2 * math.pi * freq * (index * 128 + n) / 256)))),
                 max(-32768, min(32767, round(amp * math.sin(2 * math.pi * freq * (index * 128 + n) / 256)))))
                for n in range(128)]
    return [random_sample(rng, style) for _ in range(128)]


def build(seed):
    rng = random.Random(seed)
    lines = []
    expect = []
    coef = [65535] * 256
    previous = None

    def run_pass(kind, keep, sweep, new):
        nonlocal previous
        for k in range(128):
            lines.append("P %x %x %x %x %08x" % (kind, k, keep, sweep, join(new[k])))
        entry = {"kind": kind, "keep": keep, "sweep": sweep, "check": False}
        if kind == FRAME and previous is not None:
            frame = previous + new
            wind = [(window(frame[n][0], coef[n]), window(frame[n][1], coef[n])) for n in range(256)]
            entry["window"] = wind
            entry["bins"] = fft(wind)
            entry["check"] = True
        if kind in (PRIME, FRAME):
            previous = list(new)
        expect.append(entry)

    zero = [(0, 0)] * 128
    lines.append("I 3")
    run_pass(INIT, 0, 0, zero)
    lines.append("I 40")
    styles = ["random", "corner", "full", "tone", "random", "full", "corner", "tone"]
    count = 0
    for block in range(6):
        if block in (2, 4):
            lines.append("I 300")
            for _ in range(rng.randint(3, 12)):
                n = rng.randint(0, 255)
                value = rng.choice([0, 65535, 32768, rng.randint(0, 65535)])
                coef[n] = value
                lines.append("W %x %x" % (n, value))
            if block == 4:
                for n in range(256):
                    coef[n] = rng.randint(0, 65535)
                    lines.append("W %x %x" % (n, coef[n]))
            lines.append("I 5")
        run_pass(PRIME, 0, 0, make_pass_samples(rng, rng.choice(styles), count))
        count += 1
        for _ in range(rng.randint(2, 5)):
            gap = rng.choice([0, 0, 0, 1, 2, 7, 63, 64, 65, 127, 128, 129, 150, 200])
            if gap:
                lines.append("I %x" % gap)
            keep = rng.choice([1, 1, 1, 0])
            run_pass(FRAME, keep, rng.choice([0, 1]), make_pass_samples(rng, rng.choice(styles), count))
            count += 1
        if block == 3:
            run_pass(FLUSH, 0, 0, zero)
    run_pass(FLUSH, 0, 0, zero)
    lines.append("E")
    return lines, expect


# Result check
def check(expect, result_path, shift):
    records = {"W": [], "F": [], "Q": []}
    with open(result_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] in records:
                records[fields[0]].append([int(f, 16) for f in fields[1:]])
    errors = 0
    checked = 0
    count = len(expect)
    for tag in "WFQ":
        if len(records[tag]) != 128 * count:
            print("FAIL %s: %d cycles, expected %d" % (tag, len(records[tag]), 128 * count))
            errors += 1
    if errors:
        return errors
    for index, entry in enumerate(expect):
        wrec = records["W"][128 * index:128 * index + 128]
        frec = records["F"][128 * index:128 * index + 128]
        qrec = records["Q"][128 * index:128 * index + 128]
        seen = set()
        for cycle in range(128):
            kind, keep, sweep, first, last, bin_low = qrec[cycle][:6]
            if (kind, keep, sweep) != (entry["kind"], entry["keep"], entry["sweep"]):
                print("FAIL pass %d tags %s" % (index, qrec[cycle][:3]))
                errors += 1
            if first != (cycle == 0) or last != (cycle == 127):
                print("FAIL pass %d first/last at %d" % (index, cycle))
                errors += 1
            seen.add(bin_low)
            if frec[cycle][:4] != qrec[cycle][:4] or frec[cycle][4] != bin_low:
                print("FAIL pass %d fft/power tags differ at %d" % (index, cycle))
                errors += 1
            if wrec[cycle][0] != cycle:
                print("FAIL pass %d window k %d at %d" % (index, wrec[cycle][0], cycle))
                errors += 1
            if not entry["check"]:
                continue
            checked += 1
            wa, wb = wrec[cycle][1], wrec[cycle][2]
            if split(wa) != entry["window"][cycle] or split(wb) != entry["window"][cycle + 128]:
                print("FAIL pass %d window %d: %08x %08x" % (index, cycle, wa, wb))
                errors += 1
            for half, base in ((0, 0), (1, 128)):
                value = entry["bins"][base + bin_low]
                word = frec[cycle][5 + half]
                re = word & ((1 << 25) - 1)
                im = word >> 25
                re -= (1 << 25) if re >> 24 else 0
                im -= (1 << 25) if im >> 24 else 0
                if (re, im) != value:
                    print("FAIL pass %d bin %d: %s expected %s" % (index, base + bin_low, (re, im), value))
                    errors += 1
                p, p2 = power(value, shift)
                got = (qrec[cycle][6 + 2 * half], qrec[cycle][7 + 2 * half])
                if got != (p, p2):
                    print("FAIL pass %d power %d: %s expected %s" % (index, base + bin_low, got, (p, p2)))
                    errors += 1
            if errors > 20:
                return errors
        if seen != set(range(128)):
            print("FAIL pass %d bins not a permutation" % index)
            errors += 1
    print("%s: %d passes, %d checked cycles, %d errors" % ("PASS" if errors == 0 else "FAIL", count, checked, errors))
    return errors


if __name__ == "__main__":
    mode, seed, path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    lines, expect = build(seed)
    if mode == "gen":
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        sys.exit(1 if check(expect, path, int(sys.argv[4])) else 0)

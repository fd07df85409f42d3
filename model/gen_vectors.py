#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py : hex test vectors from the reference model
# ----------------------------------------------------------------------------
import argparse
import math
import random
from pathlib import Path

import skt_model as skt

POWER_SHIFT     = 12
INT_LEN         = 4
BINS_PER_FRAME  = 11
SEED            = 2024


def write_hex(directory, name, header, values, digits):
    lines = [f"// {line}" for line in header]
    lines += [f"{value:0{digits}x}" for value in values]
    (directory / name).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Lane input
# ----------------------------------------------------------------------------
def hann_window():
    return [min(65535, skt.round_half_away(65536 * 0.5 * (1 - math.cos(2 * math.pi * n / skt.BINS))))
            for n in range(skt.BINS)]


def lane_samples(generator, count):
    samples = []
    for n in range(count):
        angle = 2 * math.pi * 37.25 * n / skt.BINS
        i = generator.gauss(0, 3000) + 8000 * math.cos(angle)
        q = generator.gauss(0, 3000) + 8000 * math.sin(angle)
        samples.append((max(-32768, min(32767, round(i))), max(-32768, min(32767, round(q)))))
    return samples


def lane_stream(generator):
    stream = []
    for words in (160, 20, 40, 130):
        samples = lane_samples(generator, 4 * words)
        stream += [skt.pack_word(samples[4 * n:4 * n + 4]) for n in range(words)]
        stream.append(skt.GAP)
    return stream


# ----------------------------------------------------------------------------
# Decision cases
# ----------------------------------------------------------------------------
def random_totals(generator):
    m = generator.choice([1, 2, 3, 64, 1023, 1046, generator.randrange(1, 1047)])
    kind = generator.choice(["noise", "carrier", "zero", "burst", "full"])
    level = generator.choice([1, 100, 40000, 1 << 20])
    if kind == "noise":
        powers = [min(skt.POWER_MAX, int(generator.expovariate(1 / level))) for _ in range(m)]
    elif kind == "carrier":
        powers = [level] * m
    elif kind == "zero":
        powers = [0] * m
    elif kind == "burst":
        powers = [level * 50 if generator.random() < 0.1 else level for _ in range(m)]
    else:
        powers = [skt.POWER_MAX] * m
    return skt.totals_of(min(p, skt.POWER_MAX) for p in powers)


def random_config(generator):
    if generator.random() < 0.5:
        return skt.Config()
    return skt.Config(kurt_lo=generator.randrange(1 << 16), kurt_hi=generator.randrange(1 << 16),
                      power_thr=generator.randrange(1 << 16), limit_shift=generator.randrange(16),
                      floor_step=generator.randrange(16))


def random_entry(generator, totals):
    choice = generator.random()
    duty = generator.choice([0, 1, 4094, 4095, generator.randrange(4096)])
    if choice < 0.3 or totals.m == 0:
        return skt.FloorEntry(False, 0, duty)
    if choice < 0.7:
        mean = 4 * totals.s1 // totals.m
        floor = max(0, min(skt.FLOOR_MAX, int(mean * generator.uniform(0.3, 3))))
        return skt.FloorEntry(True, floor, duty)
    return skt.FloorEntry(True, generator.randrange(1 << skt.FLOOR_W), duty)


def random_limit(generator, totals):
    choice = generator.random()
    if choice < 0.4:
        return skt.NO_LIMIT
    if choice < 0.8 and totals.m:
        return min(skt.NO_LIMIT - 1, (totals.s1 // totals.m) >> 8)
    return generator.randrange(1 << 16)


def decision_input(lane, bin_number, totals, flush, entry, limit, config):
    return (config.kurt_lo << 230 | config.kurt_hi << 214 | config.power_thr << 198
            | config.limit_shift << 194 | config.floor_step << 190
            | lane << 187 | limit << 171 | skt.floor_word(entry) << 132
            | skt.readout_item(bin_number, totals, flush))


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_tables(directory):
    write_hex(directory, "twiddle.hex", ["twiddle m = 0 to 127: {wi[15:0], wr[15:0]}"],
              [skt.to_unsigned(wi, 16) << 16 | skt.to_unsigned(wr, 16) for wr, wi in skt.TWIDDLES], 8)
    write_hex(directory, "reciprocal.hex", ["reciprocal table T[i], i = 0 to 127, 18 bits"],
              skt.RECIPROCALS, 5)


def write_lane(directory, generator):
    window = hann_window()
    stream = lane_stream(generator)
    passes = skt.lane_passes(stream)
    frames = [p for p in passes if p.kind == "frame"]

    write_hex(directory, "window.hex", ["window w[n], n = 0 to 255"], window, 4)
    write_hex(directory, "lane_stream.hex",
              ["one lane clock cycle per line: {valid, data[127:0]}"],
              [0 if word is skt.GAP else 1 << 128 | word for word in stream], 33)
    write_hex(directory, "passes.hex",
              ["one pass per line: {kind[3:0], first cycle[31:0]}",
               "kind 1 prime, 2 frame, 3 abandoned"],
              [{"prime": 1, "frame": 2, "abandoned": 3}[p.kind] << 32 | p.position for p in passes], 9)

    fft_in = []
    fft_out = []
    powers = []
    for frame in frames:
        windowed = skt.apply_window(frame.samples, window)
        spectrum = skt.fft(windowed)
        fft_in += [skt.to_unsigned(q, 16) << 16 | skt.to_unsigned(i, 16) for i, q in windowed]
        fft_out += [skt.to_unsigned(im, skt.FFT_OUT_W) << skt.FFT_OUT_W | skt.to_unsigned(re, skt.FFT_OUT_W)
                    for re, im in spectrum]
        powers.append([skt.power(re, im, POWER_SHIFT) for re, im in spectrum])
    frame_note = f"{len(frames)} frames of 256 lines"
    write_hex(directory, "fft_in.hex", [frame_note, "windowed sample n: {q[15:0], i[15:0]}"], fft_in, 8)
    write_hex(directory, "fft_out.hex", [frame_note, "bin b: {im[24:0], re[24:0]}"], fft_out, 13)
    write_hex(directory, "power.hex", [frame_note, f"bin b: P[23:0], POWER_SHIFT {POWER_SHIFT}"],
              [p for frame_power in powers for p in frame_power], 6)

    events = ["frame"] * len(frames) + ["flush"]
    reads, _ = skt.sweep_schedule(events, INT_LEN, lambda index, unread: unread[:BINS_PER_FRAME])
    _, readouts = skt.run_accumulation(events, powers, reads)
    write_hex(directory, "readout.hex",
              [f"INT_LEN {INT_LEN}, lowest {BINS_PER_FRAME} unread bins read per frame, then one flush pass",
               "one readout per line: {frame[15:0], item[131:0]}"],
              [index << 132 | skt.readout_item(b, totals, flush) for index, b, totals, flush in readouts], 37)


def write_decisions(directory, generator, count):
    inputs = []
    outputs = []
    for _ in range(count):
        totals = random_totals(generator)
        flush = generator.random() < 0.1
        entry = random_entry(generator, totals)
        limit = random_limit(generator, totals)
        config = random_config(generator)
        lane = generator.randrange(skt.LANES)
        bin_number = generator.randrange(skt.BINS)
        decision = skt.decide(totals, flush, entry, limit, config)
        beat0, beat1 = skt.bin_record(lane, bin_number, totals, decision)
        inputs.append(decision_input(lane, bin_number, totals, flush, entry, limit, config))
        outputs.append(int(decision.queued) << 167 | skt.floor_word(decision.entry) << 128
                       | beat0 << 64 | beat1)
    write_hex(directory, "decision_in.hex",
              ["{KURT_LO[15:0], KURT_HI[15:0], POWER_THR[15:0], LIMIT_SHIFT[3:0], FLOOR_STEP[3:0],",
               " lane[2:0], limit[15:0], floor entry[38:0], readout item[131:0]}"], inputs, 62)
    write_hex(directory, "decision_out.hex",
              ["{queued, floor entry after update[38:0], record beat 0[63:0], record beat 1[63:0]}"],
              outputs, 42)


def main():
    parser = argparse.ArgumentParser(description="Write hex test vectors from the reference model.")
    parser.add_argument("directory", nargs="?", type=Path,
                        default=Path(__file__).resolve().parent.parent / "build" / "vectors")
    parser.add_argument("--decisions", type=int, default=2000)
    arguments = parser.parse_args()

    arguments.directory.mkdir(parents=True, exist_ok=True)
    generator = random.Random(SEED)
    write_tables(arguments.directory)
    write_lane(arguments.directory, generator)
    write_decisions(arguments.directory, generator, arguments.decisions)
    print(f"vectors written to {arguments.directory}")


if __name__ == "__main__":
    main()

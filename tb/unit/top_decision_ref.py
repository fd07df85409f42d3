#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_decision_ref.py : decision reference and vectors for top tests
# ----------------------------------------------------------------------------
"""Writes the vectors of one decision test into a folder.

Files: cfg.txt, setup.txt, items.txt, expect.txt, floors.txt.
"""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import skt_model as model  # noqa: E402

NO_LIMIT = model.NO_LIMIT
QUEUE_RECORDS = 256


def decide(item, entry, limit, cfg):
    totals = model.Totals(item["s1"], item["s2"], item["m"], item["peak"])
    config = model.Config(cfg["kurt_lo"], cfg["kurt_hi"], cfg["power_thr"], cfg["limit_shift"],
                          cfg["floor_step"], cfg["int_len"])
    decision = model.decide(totals, item["flush"], model.FloorEntry(bool(entry[0]), entry[1], entry[2]),
                            limit, config)
    new = decision.entry
    return (int(new.seeded), new.floor, new.duty), decision


def bin_record(lane, item, entry, decision):
    totals = model.Totals(item["s1"], item["s2"], item["m"], item["peak"])
    return model.bin_record(lane, item["bin"], totals, decision)


def make_sums(rng, m, kind):
    if m == 0:
        return 0, 0, 0
    scale = rng.choice([1, 50, 3000, 1 << 14, 1 << 20, (1 << 24) - 1])
    powers = []
    for _ in range(m):
        if kind == "steady":
            p = scale
        elif kind == "spike":
            p = scale if not powers else 0
        elif kind == "zero":
            p = 0
        elif kind == "noise":
            p = int(rng.expovariate(1.0) * scale / 4)
        else:
            p = rng.randrange(0, scale + 1)
        powers.append(min(p, (1 << 24) - 1))
    return sum(powers), sum(p * p for p in powers), max(powers) >> 6


def item_data(item):
    if item["last"]:
        return item["flush"] << 131 | item["frames"]
    return (item["flush"] << 131 | item["bin"] << 123 | item["m"] << 112 | item["s1"] << 77
            | item["s2"] << 18 | item["peak"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--items", type=int, default=400)
    parser.add_argument("--stall", action="store_true", help="stream held off, one lane, drops")
    parser.add_argument("--spacing", type=int, default=12, help="other items of a lane between repeats of a bin")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    cfg = dict(kurt_lo=rng.choice([0x3000, 0x2000, 0x3800]), kurt_hi=rng.choice([0x5000, 0x6000, 0x4800]),
               power_thr=rng.choice([0x2000, 0x1000, 0x4000, 0xFFFF]), limit_shift=rng.randrange(16),
               floor_step=rng.randrange(16), int_len=rng.choice([2, 8, 64, 100, 1023]))
    lanes = [0] if args.stall else list(range(8))
    floors = {}
    limits = {}
    setup = []

    # Seed floors and limits of a few bins per lane
    bins_used = {lane: rng.sample(range(256), 24) for lane in lanes}
    for lane in lanes:
        for b in bins_used[lane]:
            index = lane * 256 + b
            if rng.random() < 0.5:
                floor = rng.choice([0, 1, rng.randrange(1 << 26), (1 << 26) - 1, rng.randrange(1 << 12) << 6])
                duty = rng.choice([0, 4095, 4094, rng.randrange(4096)])
                floors[index] = (1, floor, duty)
                setup.append(("F", index, (1 << 38) | floor << 12 | duty))
            if rng.random() < 0.5:
                limit = rng.choice([0, 1, rng.randrange(1 << 16), NO_LIMIT, 0xFFFE])
                limits[index] = limit
                setup.append(("L", index, limit))

    # Items per lane, with a bin repeated only after 12 other items
    per_lane = {lane: [] for lane in lanes}
    seen = set()
    for lane in lanes:
        recent = []
        count = args.items // len(lanes) if not args.stall else args.items
        for k in range(count):
            if not args.stall and rng.random() < 0.05:
                per_lane[lane].append(dict(last=1, flush=rng.randrange(2), frames=rng.randrange(1 << 32)))
                continue
            choices = [b for b in bins_used[lane] if b not in recent]
            b = rng.choice(choices)
            recent = (recent + [b])[-args.spacing:] if args.spacing else []
            m = rng.choice([0, 1, 2, 3, 4, 7, 64, 255, 1023, 1046, rng.randrange(2, 1047)])
            kind = rng.choice(["steady", "noise", "noise", "noise", "uniform", "spike", "zero"])
            if args.stall:
                kind = "steady"
                m = max(m, 2)
            flush = int(rng.random() < 0.1) if not args.stall else 0
            while True:
                s1, s2, peak = make_sums(rng, m, kind)
                item = dict(last=0, flush=flush, bin=b, m=m, s1=s1, s2=s2, peak=peak)
                if item_data(item) not in seen:
                    break
                m = rng.randrange(2, 1047)
            seen.add(item_data(item))
            per_lane[lane].append(item)
            if args.stall and k % 60 == 59:
                per_lane[lane].append(dict(last=1, flush=0, frames=k))
        per_lane[lane].append(dict(last=1, flush=1, frames=0xA5A5_0000 + lane))

    # Hazard probe: the TB writes this entry while the item is in flight
    hazard_lane = lanes[-1]
    hazard_item = next(it for it in reversed(per_lane[hazard_lane]) if not it["last"])
    hazard_item["hazard"] = 1
    hazard_entry = (1, 0x123456, 0x0AB)

    # Early write probe: the TB stops other accesses when the item eight
    # places ahead shows on the link, and writes this entry when the item two
    # places ahead shows, so the write must reach the memory first
    pre_lane = lanes[0]
    plain = lambda it: not it["last"] and not it.get("hazard")
    candidates = [k for k, it in enumerate(per_lane[pre_lane]) if k >= 8 and plain(it)
                  and plain(per_lane[pre_lane][k - 2]) and plain(per_lane[pre_lane][k - 8])]
    pre_k = candidates[len(candidates) // 3]
    per_lane[pre_lane][pre_k]["pre"] = 3
    per_lane[pre_lane][pre_k - 2]["pre"] = 2
    per_lane[pre_lane][pre_k - 8]["pre"] = 4
    pre_entry = (1, 0x0345678, 0x7FE)

    expect = []
    sweep_number = {lane: 0 for lane in lanes}
    queued = 0
    dropped_since = 0
    dropped_total = 0
    for lane in lanes:
        for item in per_lane[lane]:
            if item["last"]:
                beat0 = 2 << 60 | lane << 57 | item["flush"] << 56 | sweep_number[lane] << 40
                beat0 |= min(dropped_since, 65535) << 24
                beat1 = item["frames"] << 32
                sweep_number[lane] += 1
                record = (beat0, beat1)
            else:
                index = lane * 256 + item["bin"]
                if item.get("pre") == 3:
                    floors[index] = pre_entry
                entry = floors.get(index, (0, 0, 0))
                limit = limits.get(index, NO_LIMIT)
                entry, decision = decide(item, entry, limit, cfg)
                floors[index] = entry
                if item.get("hazard"):
                    floors[index] = hazard_entry
                record = bin_record(lane, item, entry, decision) if decision.queued else None
            if record is None:
                continue
            if args.stall and queued >= QUEUE_RECORDS:
                dropped_since += 1
                dropped_total += 1
                continue
            queued += 1
            if item["last"]:
                dropped_since = 0
            expect.append((lane,) + record)

    with open(args.out / "cfg.txt", "w") as f:
        f.write("%x %x %x %x %x %x %x %x %x %x\n" % (cfg["kurt_lo"], cfg["kurt_hi"], cfg["power_thr"],
                                                     cfg["limit_shift"], cfg["floor_step"], cfg["int_len"],
                                                     int(args.stall), dropped_total,
                                                     hazard_entry[0] << 38 | hazard_entry[1] << 12 | hazard_entry[2],
                                                     pre_entry[0] << 38 | pre_entry[1] << 12 | pre_entry[2]))
    with open(args.out / "setup.txt", "w") as f:
        for kind, index, value in setup:
            f.write("%d %x %x\n" % (kind == "L", index, value))
    with open(args.out / "items.txt", "w") as f:
        for lane in lanes:
            for item in per_lane[lane]:
                mark = item.get("pre", 0) if not item.get("hazard") else 1
                f.write("%x %x %x %033x\n" % (lane, item["last"], mark, item_data(item)))
    with open(args.out / "expect.txt", "w") as f:
        for lane, beat0, beat1 in expect:
            f.write("%x %016x %016x\n" % (lane, beat0, beat1))
    with open(args.out / "floors.txt", "w") as f:
        for index, (seeded, floor, duty) in sorted(floors.items()):
            f.write("%x %010x\n" % (index, seeded << 38 | floor << 12 | duty))
    print("records %d dropped %d setup %d" % (len(expect), dropped_total, len(setup)))


if __name__ == "__main__":
    main()

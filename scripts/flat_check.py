#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_check.py : flat timing figures against the specification
# ----------------------------------------------------------------------------
import argparse
import os
import sys

KEY = "skt_top.flat_timing"
GATE_KEY = "skt_top.gate_enable_slack"
POWER_KEY = "skt_top.idle_power"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = range(8)

# Figure, its bound in ps, and whether the bound is a floor ("min") or a
# ceiling ("max"). None marks a figure reported without a limit.
SLACKS = {
    "setup_wns_ps": ("min", 0.0),
    "hold_wns_ps":  ("min", 0.0),
}

# The AXI4-Lite ports count from the axi_clk_out pin in both modes. The
# reference is that clock's arrival at the pin.
AXIL = {
    "axil_setup_ps":     ("min", 0.0),
    "axil_hold_ps":      ("min", 0.0),
    "axil_reference_ps": (None, None),
}

CLOCK_FUNC = {
    "gate_enable_setup_ps": ("min", 0.0),
    "gate_enable_hold_ps":  ("min", 0.0),
    "power_full_mw":        (None, None),
    "power_parked_mw":      (None, None),
    "idle_share_pct":       ("max", 15.0),
    "core_flops":          ("count", None),
    "core_latency_min_ps": (None, None),
    "core_latency_max_ps": ("max", 650.0),
    "axi_flops":           ("count", None),
    "axi_latency_min_ps":  (None, None),
    "axi_latency_max_ps":  ("max", 765.0),
    "block_skew_ps":       ("max", 120.0),
    "top_skew_ps":         ("max", 60.0),
    **{f"lane{lane}_skew_ps": ("max", 60.0) for lane in LANES},
}

# The specification's clock budgets are those of the core clock. In shift
# the scan clock's figures are reported without a limit.
CLOCK_SHIFT = {
    "scan_flops":          ("count", None),
    "scan_latency_min_ps": (None, None),
    "scan_latency_max_ps": (None, None),
    "block_skew_ps":       (None, None),
    "top_skew_ps":         (None, None),
    **{f"lane{lane}_skew_ps": (None, None) for lane in LANES},
}


def expected_items():
    items = {}
    for corner in CORNERS:
        for mode in MODES:
            figures = {**SLACKS, **AXIL, **(CLOCK_FUNC if mode == "func" else CLOCK_SHIFT)}
            for figure, limit in figures.items():
                items[f"{figure}/{mode}/{corner}"] = limit
    return items


# Inputs
def read_report(path):
    values = {}
    errors = []
    if not os.path.isfile(path):
        return values, [f"{path} is missing"]
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            errors.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
        elif fields[0] in values:
            errors.append(f"{path}:{number}: {fields[0]} given twice")
        else:
            values[fields[0]] = fields[1]
    return values, errors


def read_pending(path, key):
    rows = []
    errors = []
    if not os.path.isfile(path):
        return rows, [f"{path} is missing"]
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if fields[0] != key:
            continue
        if len(fields) < 2:
            errors.append(f"{path}:{number}: {key} has no reason")
        else:
            rows.append(fields[1])
    return rows, errors


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if value == value and abs(value) != float("inf") else None


def key_of(item):
    if item.startswith("gate_enable_"):
        return GATE_KEY
    if item.startswith("idle_share_"):
        return POWER_KEY
    return KEY


def unit_of(item):
    return "%" if item.split("/")[0].endswith("_pct") else " ps"


# Judgement
def judge(values, listed):
    verdicts = []
    problems = []
    for item, (kind, bound) in expected_items().items():
        text = values.get(item, "missing")
        value = number(text)
        if value is None:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: not measured ({text})")
            continue
        if kind == "count":
            beyond = value < 1
            limit = "at least one flop"
        elif kind == "min":
            beyond = value < bound
            limit = f"at least {bound:g}{unit_of(item)}"
        elif kind == "max":
            beyond = value > bound
            limit = f"at most {bound:g}{unit_of(item)}"
        else:
            verdicts.append((item, text, "no limit"))
            continue
        if not beyond:
            verdicts.append((item, text, "ok"))
        elif listed[key_of(item)]:
            verdicts.append((item, text, f"listed {key_of(item)} ({limit})"))
        else:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: {text} against {limit}, and no pending row {key_of(item)}")
    return verdicts, problems


# Report
def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top against the specification's limits.")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    values, errors = read_report(args.report)
    rows = {}
    for key in (KEY, GATE_KEY, POWER_KEY):
        rows[key], pending_errors = read_pending(args.pending, key)
        errors += pending_errors
    known = expected_items()
    errors += [f"{args.report}: {name} is no figure of the flat timing" for name in values if name not in known]

    verdicts, problems = judge(values, {key: bool(found) for key, found in rows.items()})
    width = max(len(item) for item, _, _ in verdicts)
    print(f"flat timing from {args.report}")
    for item, value, verdict in verdicts:
        print(f"  {item:<{width}}  {value:>10}  {verdict}")
    for key, found in rows.items():
        for row in found:
            print(f"pending {key}: {row}")
    for error in errors:
        print(f"ERROR {error}")
    for problem in problems:
        print(f"FAIL {problem}")

    misses = sum(1 for _, _, verdict in verdicts if verdict.startswith("listed"))
    if errors or problems:
        print(f"flat timing: {len(errors) + len(problems)} unlisted problems")
        return 1
    print(f"flat timing: pass, {misses} figures beyond their limits listed under {KEY}, {GATE_KEY} or {POWER_KEY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

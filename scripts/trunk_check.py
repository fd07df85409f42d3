#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_check.py : clock trunk arrivals against the specification
# ----------------------------------------------------------------------------
import argparse
import sys

from flat_check import GATE_KEY, number, read_pending, read_report

KEY = "skt_top.trunk_report"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LANES = range(8)
GATES = tuple(f"lane{lane}" for lane in LANES) + ("decision",)
GROUPS = ("lane_pins", "lane_gate_in", "lane_gate_out", "free_gate_in", "free_gate_out")

# Figure and its bound: a ceiling in ps ("max"), a bound on the size of an
# offset ("size"), a floor ("min") or a count of at least one. None marks a
# figure reported without a limit. The limits hold in both modes.
ARRIVALS = {
    **{f"lane{lane}_{part}_ps": None for lane in LANES for part in ("free", "gated", "gate_in", "gate_out")},
    **{f"{group}_{part}_ps": None for group in GROUPS for part in ("min", "max", "spread")},
    "top_tap_ps": None,
    "decision_gate_in_ps": None,
    "decision_gate_out_ps": None,
    "axi_gate_in_ps": None,
    "axi_gate_out_ps": None,
    "axi_port_flops": ("count", None),
    **{f"axi_clk_out_{kind}_ps": None for kind in ("late", "early")},
    **{f"axi_port_flops_{kind}_mean_ps": None for kind in ("late", "early")},
    "lane_pins_max_ps": ("max", 330.0),
    "lane_pins_spread_ps": ("max", 25.0),
    "axi_clk_out_late_offset_ps": ("size", 30.0),
    "axi_clk_out_early_offset_ps": ("size", 30.0),
}

# Enables of the nine regional gates, timed in functional mode only, since
# test_mode holds every gate open in shift.
ENABLES = {f"{gate}_enable_{check}_ps": ("min", 0.0) for gate in GATES for check in ("setup", "hold")}

# Group figures are recomputed from the pins that the report gives one by
# one, to 0.1 ps rounding.
MEMBERS = {
    "lane_pins": [f"lane{lane}_{branch}_ps" for lane in LANES for branch in ("free", "gated")],
    "lane_gate_in": [f"lane{lane}_gate_in_ps" for lane in LANES],
    "lane_gate_out": [f"lane{lane}_gate_out_ps" for lane in LANES],
}
ROUNDING = 0.15


def expected_items():
    items = {}
    for corner in CORNERS:
        for mode in MODES:
            figures = {**ARRIVALS, **(ENABLES if mode == "func" else {})}
            for figure, limit in figures.items():
                items[f"{figure}/{mode}/{corner}"] = limit
    return items


def key_of(item):
    return GATE_KEY if "_enable_" in item else KEY


# Judgement
def judge(values, listed):
    verdicts = []
    problems = []
    for item, limit in expected_items().items():
        text = values.get(item, "missing")
        value = number(text)
        if value is None:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: not measured ({text})")
            continue
        if limit is None:
            verdicts.append((item, text, "no limit"))
            continue
        kind, bound = limit
        if kind == "count":
            beyond = value < 1
            wording = "at least one flop"
        elif kind == "min":
            beyond = value < bound
            wording = f"at least {bound:g} ps"
        elif kind == "size":
            beyond = abs(value) > bound
            wording = f"within {bound:g} ps"
        else:
            beyond = value > bound
            wording = f"at most {bound:g} ps"
        key = key_of(item)
        if not beyond:
            verdicts.append((item, text, "ok"))
        elif listed[key]:
            verdicts.append((item, text, f"listed {key} ({wording})"))
        else:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: {text} against {wording}, and no pending row {key}")
    return verdicts, problems


def consistency(values):
    problems = []
    for corner in CORNERS:
        for mode in MODES:
            def figure(name):
                return number(values.get(f"{name}/{mode}/{corner}"))

            sums = {}
            for group, members in MEMBERS.items():
                times = [figure(name) for name in members]
                if None in times:
                    continue
                sums[f"{group}_min_ps"] = min(times)
                sums[f"{group}_max_ps"] = max(times)
                sums[f"{group}_spread_ps"] = max(times) - min(times)
            for kind in ("late", "early"):
                edge = figure(f"axi_clk_out_{kind}_ps")
                mean = figure(f"axi_port_flops_{kind}_mean_ps")
                if edge is not None and mean is not None:
                    sums[f"axi_clk_out_{kind}_offset_ps"] = edge - mean
            for name, expected in sums.items():
                given = figure(name)
                if given is not None and abs(given - expected) > ROUNDING:
                    problems.append(f"{name}/{mode}/{corner}: {given:g} disagrees with "
                                    f"{expected:.1f} from its pins")
    return problems


# Report
def main():
    parser = argparse.ArgumentParser(description="Clock trunk of the top against the specification's budgets.")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    values, errors = read_report(args.report)
    rows = {}
    for key in (KEY, GATE_KEY):
        rows[key], pending_errors = read_pending(args.pending, key)
        errors += pending_errors
    known = expected_items()
    errors += [f"{args.report}: {name} is no figure of the trunk report" for name in values if name not in known]

    verdicts, problems = judge(values, {key: bool(found) for key, found in rows.items()})
    problems += consistency(values)
    width = max(len(item) for item, _, _ in verdicts)
    print(f"clock trunk from {args.report}")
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
        print(f"clock trunk: {len(errors) + len(problems)} unlisted problems")
        return 1
    print(f"clock trunk: pass, {misses} figures beyond their limits listed under {KEY} or {GATE_KEY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

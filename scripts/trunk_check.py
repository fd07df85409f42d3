#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_check.py : clock trunk arrivals against the specification
# ----------------------------------------------------------------------------
import argparse
import os
import sys

from flat_check import number, read_pending, read_report

KEY = "skt_top.trunk_report"
CORNERS = ("SS", "FF")
LANES = range(8)
GROUPS = ("lane_pins", "lane_gate_in", "lane_gate_out", "free_gate_in", "free_gate_out")

# Figure and its ceiling in ps (a bound on the size for an offset); None
# marks a figure reported without a limit.
LIMITS = {
    **{f"lane{lane}_{branch}_ps": None for lane in LANES for branch in ("free", "gated")},
    **{f"{group}_{part}_ps": None for group in GROUPS for part in ("min", "max", "spread")},
    "decision_gate_in_ps": None,
    "decision_gate_out_ps": None,
    "axi_gate_in_ps": None,
    "axi_gate_out_ps": None,
    **{f"axi_clk_out_{kind}_ps": None for kind in ("late", "early")},
    **{f"axi_port_flops_{kind}_mean_ps": None for kind in ("late", "early")},
    "lane_pins_max_ps": ("max", 330.0),
    "lane_pins_spread_ps": ("max", 25.0),
    "axi_clk_out_late_offset_ps": ("size", 30.0),
    "axi_clk_out_early_offset_ps": ("size", 30.0),
}


def expected_items():
    return {f"{figure}/{corner}": limit for corner in CORNERS for figure, limit in LIMITS.items()}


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
        beyond = abs(value) > bound if kind == "size" else value > bound
        wording = f"within {bound:g} ps" if kind == "size" else f"at most {bound:g} ps"
        if not beyond:
            verdicts.append((item, text, "ok"))
        elif listed:
            verdicts.append((item, text, f"listed {KEY} ({wording})"))
        else:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: {text} against {wording}, and no pending row {KEY}")
    return verdicts, problems


def main():
    parser = argparse.ArgumentParser(description="Clock trunk of the top against the specification's budgets.")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    values, errors = read_report(args.report)
    rows, pending_errors = read_pending(args.pending, KEY)
    errors += pending_errors
    known = expected_items()
    errors += [f"{args.report}: {name} is no figure of the trunk report" for name in values if name not in known]

    verdicts, problems = judge(values, bool(rows))
    width = max(len(item) for item, _, _ in verdicts)
    print(f"clock trunk from {args.report}")
    for item, value, verdict in verdicts:
        print(f"  {item:<{width}}  {value:>10}  {verdict}")
    for row in rows:
        print(f"pending {KEY}: {row}")
    for error in errors:
        print(f"ERROR {error}")
    for problem in problems:
        print(f"FAIL {problem}")

    misses = sum(1 for _, _, verdict in verdicts if verdict.startswith("listed"))
    if errors or problems:
        print(f"clock trunk: {len(errors) + len(problems)} unlisted problems")
        return 1
    print(f"clock trunk: pass, {misses} figures beyond their limits listed under {KEY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power_report.py : idle power share against the specification
# ----------------------------------------------------------------------------
"""Gathers the power figures of each corner, the annotation counts and the
bench runs into one report, and fails when the parked share exceeds the
limit, when too few register outputs were annotated, or when any figure or
run is missing."""

import argparse
import hashlib
import json
import os
import re
import sys

CODES = {"typical": "TT", "slow": "SS", "fast": "FF"}
RUNS = ("full", "parked")


def read_figures(path, code):
    values = {}
    if not os.path.exists(path):
        return values
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0].endswith("/" + code):
                values[fields[0][: -len(code) - 1]] = fields[1]
    return values


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if value == value and abs(value) != float("inf") else None


def bench_result(path):
    """Last line of the bench that is not the simulator's own."""
    if not os.path.exists(path):
        return "no log"
    lines = [line.rstrip() for line in open(path, errors="replace") if not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    return lines[-1] if lines else "empty log"


def flat_figures(path):
    """The vectorless figures of the flat timing report, by corner code."""
    found = {}
    if not path or not os.path.exists(path):
        return found
    for line in open(path):
        match = re.match(r"^(power_full_mw|power_parked_mw|idle_share_pct)/func/(\w+)\s+(\S+)", line)
        if match:
            found.setdefault(match.group(2), {})[match.group(1)] = match.group(3)
    return found


def changed_sources(stamps, sources):
    """RTL files that differ from the ones in the netlists' synthesis stamps."""
    stamped = {}
    changed = []
    for stamp in stamps:
        if not os.path.exists(stamp):
            changed.append(f"{stamp} (no stamp)")
            continue
        for line in open(stamp):
            fields = line.split()
            if len(fields) == 2 and fields[1].startswith("rtl/"):
                stamped.setdefault(fields[1], set()).add(fields[0])
    for path, digests in sorted(stamped.items()):
        if not os.path.exists(path):
            changed.append(f"{path} (removed)")
        elif hashlib.sha256(open(path, "rb").read()).hexdigest() not in digests:
            changed.append(path)
    for path in sources:
        if path.startswith("rtl/") and path not in stamped:
            changed.append(f"{path} (new)")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the figures and activity")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", default=[], help="RUN=LOG of each plain bench run")
    parser.add_argument("--flat", default="")
    parser.add_argument("--stamps", nargs="*", default=[], help="synthesis stamps of the netlists")
    parser.add_argument("--sources", nargs="*", default=[], help="the simulated RTL")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-coverage-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    lines = ["Idle power of Kampen-SKT from simulated activity", ""]
    lines.append("Standard cells only: the memories' own power is left out, as are pads.")
    lines.append("")

    # Annotation
    summaries = {}
    for run in RUNS:
        path = os.path.join(args.dir, "activity", f"{run}.json")
        if os.path.exists(path):
            summaries[run] = json.load(open(path))
        else:
            problems.append(f"annotation of the {run} window: {path} is missing")
    lines.append("1 Annotation")
    lines.append("")
    lines.append(f"{'Run':<8}{'Window':<34}{'Register outputs':<28}{'Memory outputs':<18}{'Inputs':<12}")
    for run, summary in summaries.items():
        window = (f"{summary['window_cycles']:,.0f} core cycles from "
                  f"{summary['window_start_ps'] / 1e6:.3f} us")
        registers = (f"{summary['registers_matched']:,} of {summary['registers']:,} "
                     f"({summary['coverage_pct']:.2f}%)")
        memories = f"{summary['memory_outputs_matched']:,} of {summary['memory_outputs']:,}"
        inputs = f"{summary['inputs_matched']:,} of {summary['inputs']:,}"
        lines.append(f"{run:<8}{window:<34}{registers:<28}{memories:<18}{inputs:<12}")
        if summary["coverage_pct"] < args.min_coverage_pct:
            problems.append(f"coverage of the {run} window: {summary['coverage_pct']:.2f}% of the register "
                            f"outputs annotated, at least {args.min_coverage_pct:.1f}% needed")
    if len(summaries) == 2 and summaries["full"]["pins_annotated"] != summaries["parked"]["pins_annotated"]:
        problems.append("the two windows annotate different pins")
    lines.append("")
    if summaries:
        lines.append("Register outputs toggle on average " + ", ".join(
            f"{summary.get('register_activity', 0.0):.3g} a core cycle in the {run} window"
            for run, summary in summaries.items()) + ".")
    lines.append(f"The bound on register outputs annotated is {args.min_coverage_pct:.0f}%. Unannotated "
                 "registers, the combinational logic and the clock trees take the activity that the "
                 "timer propagates from the annotated pins and the clocks of the constraints.")
    inserted = max((summary.get("layout_registers", 0) for summary in summaries.values()), default=0)
    if inserted:
        lines.append(f"The {inserted} latches that the layout added (scan lockup latches) have no RTL name "
                     "and are not counted.")
    rebased = sorted({name for summary in summaries.values() for name in summary.get("vectors_rebased", [])})
    if rebased:
        lines.append(f"Vectors whose range starts above 0, matched by their lowest index: {', '.join(rebased)}.")
    lines.append("")

    # Power
    lines.append("2 Power")
    lines.append("")
    lines.append(f"{'Corner':<10}{'Full load mW':>14}{'Parked mW':>12}{'Share':>10}{'Limit':>8}   Status")
    figures = {}
    for corner in args.corners:
        code = CODES[corner]
        values = read_figures(os.path.join(args.dir, f"power.{corner}.txt"), code)
        figures[corner] = values
        full = number(values.get("full_mw"))
        parked = number(values.get("parked_mw"))
        for run in RUNS:
            expected = number(values.get(f"{run}_pins_expected"))
            found = number(values.get(f"{run}_pins_found"))
            if expected is None or found is None or expected != found or expected == 0:
                problems.append(f"{run} at {corner}: {values.get(f'{run}_pins_found', 'unknown')} of "
                                f"{values.get(f'{run}_pins_expected', 'unknown')} annotated pins found")
        if full is None or parked is None or full <= 0:
            lines.append(f"{corner:<10}{values.get('full_mw', 'unknown'):>14}"
                         f"{values.get('parked_mw', 'unknown'):>12}{'unknown':>10}{args.limit_pct:>7.0f}%   FAIL")
            problems.append(f"power at {corner}: not measured")
            continue
        share = 100.0 * parked / full
        status = "pass" if share <= args.limit_pct else "FAIL"
        if status != "pass":
            problems.append(f"share at {corner}: {share:.2f}% of full load parked, limit {args.limit_pct:.0f}%")
        lines.append(f"{corner:<10}{full:>14.2f}{parked:>12.2f}{share:>9.2f}%{args.limit_pct:>7.0f}%   {status}")
    lines.append("")

    lines.append("The shares of the figures are given in the following table, in mW.")
    lines.append("")
    lines.append(f"{'Corner':<10}{'Run':<8}{'Clock':>10}{'Registers':>10}{'Logic':>10}{'Lanes':>10}{'Top':>10}"
                 f"{'Memories':>10}")
    for corner in args.corners:
        values = figures[corner]
        for run in RUNS:
            cells = [values.get(f"{run}_{item}_mw", "unknown") for item in
                     ("clock", "sequential", "combinational", "lanes", "top", "memory")]
            lines.append(f"{corner:<10}{run:<8}" + "".join(f"{cell:>10}" for cell in cells))
    lines.append("")
    lines.append("Memories are listed for reference and are in no other figure. Lanes are the eight "
                 "partitions together and top the top's own cells.")
    lines.append("")

    # Vectorless estimate
    lines.append("3 Vectorless estimate")
    lines.append("")
    lines.append("Flat timing's estimate (0.1 a cycle at every register output and input with the "
                 "regional gates open, nothing but the clocks with them closed), on the same database:")
    lines.append("")
    lines.append(f"{'Corner':<10}{'Full load mW':>14}{'Parked mW':>12}{'Share':>10}")
    for corner in args.corners:
        values = figures[corner]
        full = number(values.get("vectorless_full_mw"))
        parked = number(values.get("vectorless_parked_mw"))
        share = f"{100.0 * parked / full:.2f}%" if full and parked is not None else "unknown"
        lines.append(f"{corner:<10}{values.get('vectorless_full_mw', 'unknown'):>14}"
                     f"{values.get('vectorless_parked_mw', 'unknown'):>12}{share:>10}")
    flat = flat_figures(args.flat)
    if flat:
        lines.append("")
        lines.append(f"As reported by flat timing ({args.flat}):")
        lines.append("")
        for code, values in sorted(flat.items()):
            lines.append(f"{code:<10}{values.get('power_full_mw', 'unknown'):>14}"
                         f"{values.get('power_parked_mw', 'unknown'):>12}{values.get('idle_share_pct', '?'):>9}%")
    else:
        lines.append("")
        lines.append("No flat timing report was found beside it.")
    lines.append("")

    # Bench runs
    lines.append("4 Runs")
    lines.append("")
    for item in args.bench:
        run, _, path = item.partition("=")
        result = bench_result(path)
        lines.append(f"Plain run of the {run} test: {result}")
        if result != "BENCH PASS":
            problems.append(f"plain run of the {run} test: {result} ({path})")
    changed = changed_sources(args.stamps, args.sources)
    if changed:
        lines.append("The simulated RTL differs from the one in the netlists' synthesis stamps in "
                     + ", ".join(changed) + ". Registers renamed or added since then are left to the "
                     "timer, and the annotation counts above show how many.")
    elif args.stamps:
        lines.append("The simulated RTL is the one in the netlists' synthesis stamps.")
    lines.append("")

    lines.append("5 Verdict")
    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    if not problems:
        lines.append(f"PASS every corner's parked share is at most {args.limit_pct:.0f}% with at least "
                     f"{args.min_coverage_pct:.0f}% of the register outputs annotated")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

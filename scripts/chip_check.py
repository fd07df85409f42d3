#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chip_check.py : chip-level timing of the top's views judged
# ----------------------------------------------------------------------------
import argparse
import os
import sys

KEY = "skt_top.chip_timing"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")

# Interfaces and the checks that the chip constraints keep on them. In
# functional mode the scan ports keep their hold check alone.
INTERFACES = ("axil_inputs", "axil_outputs", "stream_inputs", "stream_outputs", "lane_links",
              "scan_inputs", "scan_outputs")


def checks_of(interface, mode):
    if interface.startswith("scan_") and mode == "func":
        return ("hold",)
    return ("setup", "hold")


# Figure and its kind: a slack at least 0, a count that must be 0, a count
# of pins with a view arc that must be at least 1, or a count reported only.
def expected_items():
    items = {}
    for corner in CORNERS:
        for mode in MODES:
            tag = f"{mode}/{corner}"
            for interface in INTERFACES:
                items[f"{interface}_pins/{tag}"] = "pins"
                items[f"{interface}_no_arc/{tag}"] = "report"
                for check in checks_of(interface, mode):
                    items[f"{interface}_{check}_ps/{tag}"] = "slack"
                    items[f"{interface}_{check}_untimed/{tag}"] = "none"
            items[f"other_pins/{tag}"] = "none"
            items[f"wrong_direction_delays/{tag}"] = "none"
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


def read_pending(path):
    rows = []
    errors = []
    if not os.path.isfile(path):
        return rows, [f"{path} is missing"]
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if fields[0] != KEY:
            continue
        if len(fields) < 2:
            errors.append(f"{path}:{number}: {KEY} has no reason")
        else:
            rows.append(fields[1])
    return rows, errors


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if value == value and abs(value) != float("inf") else None


# Judgement
def judge(values, listed):
    verdicts = []
    problems = []
    for item, kind in expected_items().items():
        text = values.get(item, "missing")
        value = number(text)
        if value is None:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: not measured ({text})")
            continue
        if kind == "report":
            verdicts.append((item, text, "no limit"))
            continue
        if kind == "slack":
            beyond, limit = value < 0, "at least 0 ps"
        elif kind == "pins":
            beyond, limit = value < 1, "at least one pin with an arc of the view"
        else:
            beyond, limit = value != 0, "none"
        if not beyond:
            verdicts.append((item, text, "ok"))
        elif listed:
            verdicts.append((item, text, f"listed {KEY} ({limit})"))
        else:
            verdicts.append((item, text, "FAIL"))
            problems.append(f"{item}: {text} against {limit}, and no pending row {KEY}")
    return verdicts, problems


# Report
def main():
    parser = argparse.ArgumentParser(description="Chip-level timing of the top's views, every interface timed and met.")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    values, errors = read_report(args.report)
    rows, pending_errors = read_pending(args.pending)
    errors += pending_errors
    known = expected_items()
    errors += [f"{args.report}: {name} is no figure of the chip timing" for name in values if name not in known]

    verdicts, problems = judge(values, bool(rows))
    width = max(len(item) for item, _, _ in verdicts)
    print(f"chip timing from {args.report}")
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
        print(f"chip timing: {len(errors) + len(problems)} unlisted problems")
        return 1
    print(f"chip timing: pass, {misses} figures beyond their limits listed under {KEY}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

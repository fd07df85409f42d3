#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py : layout gate counts against the pending list
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# Each mode's items take the prefix in front of their names.
MODES = {"func": "", "shift": "shift_"}
CORNERS = {"slow": "SS", "fast": "FF"}
ROUTED_STAGES = ("route", "final")

# Item of the gate, the check of the pending list that may hold it, and
# whether a row naming an item under that check covers it too.
COUNTS = {
    "unconstrained_endpoints": ("constrained", True),
    "unmatched_constraints":   ("sdc", True),
    "illegal_macros":          ("macros", False),
    "unconnected_supply":      ("grid", False),
    "unrouted_nets":           ("routing", False),
    "wiring_faults":           ("routing", False),
    "router_violations":       ("routing", False),
    "drc_violations":          ("routing", False),
    "slew_violations":         ("electrical", False),
    "capacitance_violations":  ("electrical", False),
}
# Slack of each kind at each corner in each mode, by the item that sign-off
# gives it.
SLACK_KINDS = {"setup": "setup", "output_setup": "setup", "hold": "hold", "output_hold": "hold"}
CORNER_SLACKS = {f"{prefix}{kind}_wns_{corner}_ps": (kind, corner, mode)
                 for mode, prefix in MODES.items() for corner in CORNERS for kind in SLACK_KINDS}
WORST_SLACKS = {f"{prefix}{item}": (kind, mode) for mode, prefix in MODES.items()
                for item, kind in (("setup_wns_ps", "setup"), ("setup_tns_ps", "setup"), ("hold_wns_ps", "hold"))}
ITEMS = ["stage", *COUNTS, *WORST_SLACKS, *CORNER_SLACKS]


# A key's names hold * as their only wildcard.
def matches(name, pattern):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


# Inputs
def read_gate(path):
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
    for name in values:
        if name not in ITEMS:
            errors.append(f"{path}: {name} is no item of the gate")
    return values, errors


def read_pending(path, level):
    rows = []
    errors = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        # The layout's own figures, which can differ from sign-off's, have
        # rows of their own (LEVEL.layout_CHECK).
        if fields[0].startswith(f"{level}.layout_"):
            if len(fields) < 2:
                errors.append(f"{path}:{number}: {fields[0]} has no reason")
            else:
                rows.append((fields[0], fields[0][len(level) + len(".layout_"):], "*"))
            continue
        parts = fields[0].split(":", 2)
        if len(parts) < 2 or not matches(level, parts[0]):
            continue
        if len(fields) < 2:
            errors.append(f"{path}:{number}: {fields[0]} has no reason")
            continue
        rows.append((fields[0], parts[1], parts[2] if len(parts) == 3 else None))
    return rows, errors


# Coverage
def covering_row(rows, check, item=None, any_item=False):
    for key, row_check, row_item in rows:
        if row_check != check:
            continue
        if row_item is None or any_item or (item is not None and matches(item, row_item)):
            return key
        if item is None and row_item == "*":
            return key
    return None


def slack_item(kind, corner, mode):
    return f"{kind}/{mode}/{CORNERS[corner]}"


def parse_number(text, integer):
    try:
        return int(text) if integer else float(text)
    except ValueError:
        return None


def judge(values, rows):
    verdicts = []
    problems = []

    def record(item, verdict, problem=None):
        verdicts.append((item, values.get(item, "missing"), verdict))
        if problem:
            problems.append(f"{item}: {problem}")

    stage = values.get("stage", "missing")
    if stage in ROUTED_STAGES:
        record("stage", "routed")
    else:
        record("stage", "FAIL", f"the gate read no routed database ({stage})")

    for item, (check, any_item) in COUNTS.items():
        count = parse_number(values.get(item, "missing"), True)
        if count is None or count < 0:
            record(item, "FAIL", f"not measured ({values.get(item, 'missing')})")
        elif count == 0:
            record(item, "ok")
        else:
            key = covering_row(rows, check, any_item=any_item)
            if key:
                record(item, f"listed {key}")
            else:
                record(item, "FAIL", f"{count}, and no pending row under {check}")

    for mode in MODES:
        negative = {"setup": [], "hold": []}
        for item, (kind, corner, item_mode) in CORNER_SLACKS.items():
            if item_mode != mode:
                continue
            slack = parse_number(values.get(item, "missing"), False)
            if values.get(item) == "none":
                record(item, "no path")
            elif slack is None:
                record(item, "FAIL", f"not measured ({values.get(item, 'missing')})")
            elif slack >= 0:
                record(item, "ok")
            else:
                negative[SLACK_KINDS[kind]].append(item)
                key = covering_row(rows, "slack", slack_item(kind, corner, mode))
                if key:
                    record(item, f"listed {key}")
                else:
                    record(item, "FAIL", f"{slack} ps, and no pending row for slack {slack_item(kind, corner, mode)}")

        # The worst over both corners is judged through the corners behind it.
        for item, (kind, item_mode) in WORST_SLACKS.items():
            if item_mode != mode:
                continue
            slack = parse_number(values.get(item, "missing"), False)
            if slack is None:
                record(item, "FAIL", f"not measured ({values.get(item, 'missing')})")
            elif slack >= 0:
                record(item, "ok")
            elif not negative[kind]:
                record(item, "FAIL", f"{slack} ps, but no corner of {kind} is negative")
            else:
                record(item, "see " + ", ".join(negative[kind]))

    return verdicts, problems


# Report
def main():
    parser = argparse.ArgumentParser(description="Layout gate of one level against the pending list.")
    parser.add_argument("level")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report", help="default build/LEVEL/reports/gate.txt")
    args = parser.parse_args()
    report = args.report or os.path.join("build", args.level, "reports", "gate.txt")

    values, errors = read_gate(report)
    rows = []
    if os.path.isfile(args.pending):
        rows, pending_errors = read_pending(args.pending, args.level)
        errors += pending_errors
    elif args.pending == parser.get_default("pending"):
        print(f"no pending list at {args.pending}, so nothing is listed")
    else:
        errors.append(f"{args.pending} is missing")

    verdicts, problems = judge(values, rows)
    width = max(len(item) for item, _, _ in verdicts)
    print(f"gate of {args.level} from {report}")
    for item, value, verdict in verdicts:
        print(f"  {item:<{width}}  {value:>12}  {verdict}")
    for error in errors:
        print(f"ERROR {error}")
    for problem in problems:
        print(f"FAIL {problem}")

    failed = len(errors) + len(problems)
    if failed:
        print(f"gate of {args.level}: {failed} unlisted problems")
        return 1
    print(f"gate of {args.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power_activity.py : simulated activity onto the routed netlists
# ----------------------------------------------------------------------------
"""Writes the activity of one measured window as pin activities of the
routed netlists, for the register outputs, the memory outputs and the top's
inputs, and fails when too few register outputs find their activity."""

import argparse
import json
import os
import re
import sys

SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")
SAIF_DURATION = re.compile(r"^\s*\(DURATION (\d+)\)")
SAIF_TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)")
TIME_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}

LAST_INDEX = re.compile(r"^(.*)\[(\d+)\]$")
MODULE = re.compile(r"^module (\S+)\s*\(")
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\(")
PORT_DECL = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")
REGISTER_CELL = re.compile(r"^(ASYNC_DFF|SDF|DFF|DHL|DLL)")
MEMORY_CELL = re.compile(r"^fake")
MEMORY_OUTPUT = re.compile(r"^(rd_out|rdata_out)$")


# ============================================================================
# Activity files
# ============================================================================

def read_saif(path, scope):
    """High time and toggles of every bit under scope, by dotted name."""
    bits = {}
    stack = []
    duration = None
    unit = 1.0
    prefix = scope.split(".")
    depth = len(prefix)
    with open(path) as saif:
        for line in saif:
            match = SAIF_NET.match(line)
            if match:
                names = [name for name in stack if name is not None]
                if names[:depth] == prefix:
                    name = match.group(1).replace("\\", "")
                    bits[".".join(names[depth:] + [name])] = (int(match.group(3)), int(match.group(4)))
                continue
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].strip())
            elif text in ("(NET", "(PORT", "(SAIFILE"):
                stack.append(None)
            elif text == ")":
                if not stack:
                    raise ValueError(f"{path}: unbalanced parentheses")
                stack.pop()
            elif SAIF_DURATION.match(line):
                duration = int(SAIF_DURATION.match(line).group(1))
            elif SAIF_TIMESCALE.match(line):
                match = SAIF_TIMESCALE.match(line)
                unit = int(match.group(1)) * TIME_PS[match.group(2)]
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return duration * unit, {name: (high * unit, toggles) for name, (high, toggles) in bits.items()}


def window_activity(start_path, end_path, scope):
    """Duration in ps and (high ps, toggles) of each bit between the two runs.

    The simulator counts from the start of its dump to the end of the run,
    and counts a bit that is high when the dump starts as one toggle. Both
    runs dump from the same cycle, one stops where the window starts and the
    other where it ends, so their difference is the window alone."""
    start_ps, start_bits = read_saif(start_path, scope)
    end_ps, end_bits = read_saif(end_path, scope)
    duration = end_ps - start_ps
    if duration <= 0:
        raise ValueError(f"{end_path} ends at {end_ps:.0f} ps, not after {start_path} at {start_ps:.0f} ps")
    window = {}
    for name, (high, toggles) in end_bits.items():
        before_high, before_toggles = start_bits.get(name, (0.0, 0))
        high -= before_high
        toggles -= before_toggles
        if high < 0 or toggles < 0 or high > duration + 1:
            raise ValueError(f"{name}: the two runs differ before the window ({start_path}, {end_path})")
        window[name] = (high, toggles)
    return start_ps, duration, window


# ============================================================================
# Netlists
# ============================================================================

def read_netlist(path, module):
    """Register outputs, memory outputs and ports of one module."""
    registers = {}
    memories = {}
    ports = []
    current = None
    cell = instance = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                continue
            if current != module:
                continue
            match = PORT_DECL.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((direction, name))
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports.append((direction, f"{name}[{index}]"))
                continue
            match = INSTANCE.match(line)
            if match:
                cell, instance = match.group(1), match.group(2).lstrip("\\")
            if cell is None:
                continue
            if REGISTER_CELL.match(cell):
                pin = re.search(r"\.(QN|Q)\(", line)
                if pin:
                    registers[instance] = pin.group(1)
            elif MEMORY_CELL.match(cell):
                pin = re.search(r"\.(\w+)\(\{", line)
                if pin and MEMORY_OUTPUT.match(pin.group(1)):
                    memories.setdefault(instance, (cell, pin.group(1)))
            if line.rstrip().endswith(");"):
                cell = instance = None
    return registers, memories, ports


def lane_instances(path, top, lane_module):
    found = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                continue
            if current == top:
                match = INSTANCE.match(line)
                if match and match.group(1) == lane_module:
                    found.append(match.group(2).lstrip("\\"))
    return found


def memory_width(path, pin):
    with open(path) as model:
        text = model.read()
    match = re.search(rf"output\s+(?:reg\s+)?\[(\d+):(\d+)\]\s+{pin}\b", text)
    if not match:
        raise ValueError(f"{path}: no output {pin}")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


# ============================================================================
# Matching
# ============================================================================

# Registers keep their RTL names, with a suffix naming the register type.
def register_name(instance):
    return instance.split("$", 1)[0]


def find_bit(window, path):
    if path in window:
        return window[path]
    # A one-bit vector is dumped without its index.
    if path.endswith("[0]") and path[:-3] in window:
        return window[path[:-3]]
    return None


def vector_widths(window):
    widths = {}
    for name in window:
        match = LAST_INDEX.match(name)
        if match:
            base, index = match.group(1), int(match.group(2))
            widths[base] = max(widths.get(base, 0), index + 1)
    return widths


def vector_offsets(registers, widths, saif_prefix):
    """Lowest index of each register vector whose range does not start at 0.

    The simulator numbers the bits of a vector from 0 whatever its declared
    range, and synthesis keeps every register bit under its declared index.
    A vector whose netlist bits reach past the dumped width therefore starts
    at its highest netlist index less the width plus one."""
    indices = {}
    for instance in registers:
        match = LAST_INDEX.match(register_name(instance))
        if match:
            indices.setdefault(match.group(1), set()).add(int(match.group(2)))
    offsets = {}
    for base, found in indices.items():
        width = widths.get(saif_prefix + base)
        if width is None or max(found) < width:
            continue
        low = max(found) - width + 1
        if min(found) >= low and len(found) <= width:
            offsets[base] = low
    return offsets


def saif_register(instance, offsets):
    name = register_name(instance)
    match = LAST_INDEX.match(name)
    if match and match.group(1) in offsets:
        return f"{match.group(1)}[{int(match.group(2)) - offsets[match.group(1)]}]"
    return name


class Annotation:
    def __init__(self, duration, period):
        self.cycles = duration / period
        self.duration = duration
        self.groups = {}

    def add(self, kind, pin, bit, invert):
        high, toggles = bit
        activity = toggles / self.cycles
        duty = high / self.duration
        if invert:
            duty = 1.0 - duty
        key = (kind, f"{activity:.6g}", f"{min(max(duty, 0.0), 1.0):.4f}")
        self.groups.setdefault(key, []).append(pin)


def annotate(args):
    start, duration, window = window_activity(args.start, args.end, args.scope)
    annotation = Annotation(duration, args.period_ps)
    counts = {}

    lane_registers, lane_memories, _ = read_netlist(args.lane_netlist, args.lane_module)
    top_registers, top_memories, top_ports = read_netlist(args.top_netlist, args.top_module)
    lanes = lane_instances(args.top_netlist, args.top_module, args.lane_module)
    if not lanes:
        raise ValueError(f"no {args.lane_module} instance in {args.top_netlist}")

    # Register outputs
    widths = vector_widths(window)
    scopes = [(lane + ".", lane + "/", lane_registers, lane_memories) for lane in lanes]
    scopes.append(("", "", top_registers, top_memories))
    matched = total = inserted = toggles = 0
    missed = []
    rebased = set()
    for saif_prefix, pin_prefix, registers, _ in scopes:
        offsets = vector_offsets(registers, widths, saif_prefix)
        rebased.update(f"{base}[{low}]" for base, low in offsets.items())
        for instance, pin in sorted(registers.items()):
            # Latches that the layout added, such as scan lockup latches,
            # have no RTL name and are left to the timer.
            if "$" not in instance:
                inserted += 1
                continue
            total += 1
            bit = find_bit(window, saif_prefix + saif_register(instance, offsets))
            if bit is None:
                missed.append(pin_prefix + instance)
                continue
            matched += 1
            toggles += bit[1]
            annotation.add("pins", f"{pin_prefix}{instance}/{pin}", bit, pin == "QN")
    counts["registers"] = total
    counts["layout_registers"] = inserted
    counts["registers_matched"] = matched
    counts["vectors_rebased"] = sorted(rebased)

    # Memory read ports
    memory_total = memory_matched = 0
    for saif_prefix, pin_prefix, _, memories in scopes:
        for instance, (cell, pin) in sorted(memories.items()):
            for index in range(memory_width(f"{args.macro_dir}/{cell}.v", pin)):
                memory_total += 1
                bit = find_bit(window, f"{saif_prefix}{instance}.{pin}[{index}]")
                if bit is None:
                    missed.append(f"{pin_prefix}{instance}/{pin}[{index}]")
                    continue
                memory_matched += 1
                annotation.add("pins", f"{pin_prefix}{instance}/{pin}[{index}]", bit, False)
    counts["memory_outputs"] = memory_total
    counts["memory_outputs_matched"] = memory_matched

    # Data inputs of the top; clocks come from the constraints.
    input_total = input_matched = 0
    for direction, name in top_ports:
        if direction != "input" or name in args.clock_ports:
            continue
        input_total += 1
        bit = find_bit(window, name)
        if bit is None:
            missed.append(name)
            continue
        input_matched += 1
        annotation.add("input_ports", name, bit, False)
    counts["inputs"] = input_total
    counts["inputs_matched"] = input_matched

    counts["pins_annotated"] = sum(len(pins) for pins in annotation.groups.values())
    counts["window_start_ps"] = round(start)
    counts["window_ps"] = round(duration)
    counts["window_cycles"] = round(annotation.cycles, 1)
    counts["coverage_pct"] = round(100.0 * matched / total, 2) if total else 0.0
    counts["register_activity"] = round(toggles / annotation.cycles / matched, 8) if matched else 0.0
    return annotation, counts, missed


# ============================================================================
# Output
# ============================================================================

def write_tcl(path, annotation, run):
    commands = {"pins": "power_pins", "input_ports": "power_inputs"}
    with open(path, "w") as out:
        out.write(f"# Activity of the {run} window, written by scripts/idle_power_activity.py\n")
        for (kind, activity, duty), pins in sorted(annotation.groups.items()):
            for first in range(0, len(pins), 2000):
                out.write(f"{commands[kind]} {activity} {duty} {{{' '.join(pins[first:first + 2000])}}}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--start", required=True, help="activity of the run that stops at the window's start")
    parser.add_argument("--end", required=True, help="activity of the run that stops at the window's end")
    parser.add_argument("--scope", default="skt_power_tb.bench.dut")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-module", default="skt_lane")
    parser.add_argument("--top-module", default="skt_top")
    parser.add_argument("--macro-dir", default="macros")
    parser.add_argument("--clock-ports", nargs="*", default=[])
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--min-coverage-pct", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--missed", required=True)
    args = parser.parse_args()

    try:
        annotation, counts, missed = annotate(args)
    except (OSError, ValueError) as error:
        print(f"idle power: {args.run}: {error}")
        return 1

    counts["run"] = args.run
    counts["min_coverage_pct"] = args.min_coverage_pct
    with open(args.summary, "w") as out:
        json.dump(counts, out, indent=1)
    with open(args.missed, "w") as out:
        out.write("\n".join(missed) + ("\n" if missed else ""))

    print(f"{args.run}: {counts['registers_matched']} of {counts['registers']} register outputs "
          f"({counts['coverage_pct']:.2f}%), {counts['memory_outputs_matched']} of {counts['memory_outputs']} "
          f"memory outputs, {counts['inputs_matched']} of {counts['inputs']} inputs, "
          f"window {counts['window_cycles']:.0f} cycles from {counts['window_start_ps'] / 1e6:.3f} us")
    if counts["coverage_pct"] < args.min_coverage_pct:
        print(f"FAIL {args.run}: {counts['coverage_pct']:.2f}% of the register outputs matched, "
              f"at least {args.min_coverage_pct:.1f}% needed (unmatched names in {args.missed})")
        if os.path.exists(args.tcl):
            os.remove(args.tcl)
        return 1
    write_tcl(args.tcl, annotation, args.run)
    return 0


if __name__ == "__main__":
    sys.exit(main())

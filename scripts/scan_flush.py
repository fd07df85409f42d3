#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py : cell models and verdict of the scan flush
# ----------------------------------------------------------------------------
import argparse
import glob
import gzip
import json
import os
import re
import sys

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = ("RVT", "LVT", "SLVT")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# The pattern is as long as all scan flops of the level together plus the
# shortest window over which scan_out must reproduce scan_in, so that even
# a single chain through every flop is measured. A random window of 256 bits
# matches by chance with odds of 2^-256.
MIN_WINDOW = 256


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    cells = {}
    scan_flops = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            cells[cell] = cells.get(cell, 0) + 1
            if SCAN_FLOP.match(cell):
                scan_flops += 1
    return cells, scan_flops


# ============================================================================
# Liberty
# ============================================================================

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def liberty_files(lib_dir):
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"scan_flush: no Liberty file for {group} {flavour} in {lib_dir}")
            files.extend(found)
    return files


def read_liberty(path, wanted):
    """Pins, functions and sequential groups of the wanted cells."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as lib:
        for line in lib:
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, args = opened.group(1), opened.group(2).strip()
                stack.append((kind, args))
                if kind == "cell" and args in wanted:
                    cell = {"name": args, "pins": {}, "ff": None, "latch": None, "icg": None}
                    cells[args] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][args] = {}
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind] = {"vars": [name.strip() for name in args.split(",")]}
            elif cell is not None:
                read_attribute(line, stack, cell)
            for _ in range(line.count("}")):
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
    return cells


def read_attribute(line, stack, cell):
    attribute = ATTRIBUTE.match(line)
    if attribute:
        name, value = attribute.group(1), attribute.group(2).strip()
        kind, args = stack[-1]
        if len(stack) == 2 and name == "clock_gating_integrated_cell":
            cell["icg"] = value
        elif len(stack) == 3 and kind == "pin" and name in ("direction", "function", "state_function"):
            cell["pins"][args][name] = value
        elif len(stack) == 3 and kind in ("ff", "latch"):
            cell[kind][name] = value


def verilog_expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# ============================================================================
# Cell models
# ============================================================================

def port_list(cell):
    ports = []
    for pin, attributes in cell["pins"].items():
        direction = attributes.get("direction")
        if direction in ("input", "output"):
            ports.append((direction, pin))
    return ports


def model_header(cell, ports):
    lines = [f"module {cell['name']} ("]
    body = [f"  {direction:<6} {pin}" for direction, pin in ports]
    lines.append(",\n".join(body))
    lines.append(");")
    return lines


def state_value(name, variables):
    """Output function of a sequential cell in terms of its state variable."""
    first, second = variables
    text = name.strip()
    if text == first:
        return "state"
    if text == second:
        return "~state"
    raise SystemExit(f"scan_flush: output function {name} names no state of {variables}")


def edge_of(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge " + clock[1:].strip("() ")
    return "posedge " + clock.strip("() ")


def cell_model(cell):
    ports = port_list(cell)
    outputs = [(pin, cell["pins"][pin]) for direction, pin in ports if direction == "output"]
    lines = model_header(cell, ports)
    lines.append("")

    if cell["icg"]:
        # Latch open while CLK is low, as the statetable gives.
        if cell["icg"] != "latch_posedge_precontrol":
            raise SystemExit(f"scan_flush: clock gate {cell['name']} of kind {cell['icg']} has no model")
        lines.append("  reg state;")
        lines.append("")
        lines.append("  always @* if (!CLK) state <= ENA | SE;")
        for pin, _ in outputs:
            lines.append(f"  assign {pin} = CLK & state;")

    elif cell["ff"]:
        ff = cell["ff"]
        clear = ff.get("clear")
        preset = ff.get("preset")
        events = [edge_of(ff["clocked_on"])]
        lines.append("  reg state;")
        if clear:
            lines.append(f"  wire clear = {verilog_expression(clear)};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {verilog_expression(preset)};")
            events.append("posedge preset")
        lines.append("")
        lines.append(f"  always @({' or '.join(events)}) begin")
        branch = "if"
        if clear and preset:
            both = "1'b1" if ff.get("clear_preset_var1", "L") == "H" else "1'b0"
            lines.append(f"    if (clear && preset) state <= {both};")
            branch = "else if"
        if clear:
            lines.append(f"    {branch} (clear) state <= 1'b0;")
            branch = "else if"
        if preset:
            lines.append(f"    {branch} (preset) state <= 1'b1;")
            branch = "else if"
        next_state = verilog_expression(ff["next_state"])
        if branch == "if":
            lines.append(f"    state <= {next_state};")
        else:
            lines.append(f"    else state <= {next_state};")
        lines.append("  end")
        lines.append("")
        for pin, attributes in outputs:
            lines.append(f"  assign {pin} = {state_value(attributes['function'], ff['vars'])};")

    elif cell["latch"]:
        latch = cell["latch"]
        lines.append("  reg state;")
        lines.append("")
        lines.append(f"  always @* if ({verilog_expression(latch['enable'])}) "
                     f"state <= {verilog_expression(latch['data_in'])};")
        lines.append("")
        for pin, attributes in outputs:
            lines.append(f"  assign {pin} = {state_value(attributes['function'], latch['vars'])};")

    else:
        for pin, attributes in outputs:
            function = attributes.get("function")
            if function is None:
                raise SystemExit(f"scan_flush: output {pin} of {cell['name']} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")

    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(used, lib_dir, path):
    kit_cells = sorted(name for name in used if KIT_CELL.search(name))
    physical = [name for name in kit_cells if PHYSICAL_ONLY.match(name)]
    wanted = set(kit_cells) - set(physical)
    found = {}
    for lib in liberty_files(lib_dir):
        found.update(read_liberty(lib, wanted))
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit("scan_flush: no Liberty cell for " + " ".join(missing))

    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_flush.py from the kit's Liberty functions.\n")
        for name in physical:
            out.write(f"module {name} ();\nendmodule\n\n")
        for name in sorted(found):
            out.write(cell_model(found[name]))
            out.write("\n")
    return len(found), len(physical)


# ============================================================================
# Prepare
# ============================================================================

def index_list(text):
    indices = []
    for part in text.split():
        if ":" in part:
            low, high = sorted(int(value) for value in part.split(":"))
            indices.extend(range(low, high + 1))
        else:
            indices.append(int(part))
    return sorted(set(indices))


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    cells, scan_flops = read_netlist(args.netlist)
    own = index_list(args.own)
    through = index_list(args.through)
    if scan_flops == 0:
        raise SystemExit(f"scan_flush: no scan flop in {args.netlist}")
    if not own:
        raise SystemExit("scan_flush: the level has no chain of its own")

    model_count, physical_count = write_models(cells, args.lib_dir, os.path.join(args.out, "cells.v"))

    with open(os.path.join(args.out, "scan_flush_level.sv"), "w") as out:
        out.write("// Generated by scripts/scan_flush.py\n")
        out.write("`timescale 1ns/1ps\n")
        out.write("package scan_flush_level;\n")
        out.write(f"  localparam string LEVEL = \"{args.level}\";\n")
        out.write("endpackage\n")

    shift_cycles = scan_flops + MIN_WINDOW
    expect = {
        "level": args.level,
        "netlist": args.netlist,
        "scan_flops": scan_flops,
        "own": own,
        "through": through,
        "shift_cycles": shift_cycles,
        "min_window": MIN_WINDOW,
    }
    with open(os.path.join(args.out, "expect.json"), "w") as out:
        json.dump(expect, out, indent=2)
    with open(os.path.join(args.out, "plusargs"), "w") as out:
        out.write(f"+shift_cycles={shift_cycles} +min_window={MIN_WINDOW}\n")

    files = [os.path.join(args.out, "scan_flush_level.sv"), os.path.join(args.out, "cells.v")]
    files += args.models + [args.netlist, args.bench]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")

    print(f"{args.level}: {scan_flops} scan flops in {args.netlist}, "
          f"{model_count} cell models, {physical_count} physical-only cells left empty")
    print(f"{args.level}: {shift_cycles} shift cycles, chains of up to {scan_flops} flops "
          f"seen over at least {MIN_WINDOW} cycles")
    return 0


# ============================================================================
# Check
# ============================================================================

START_LINE = re.compile(r"^FLUSH (\w+) ports (\d+) shift (\d+) window (\d+)\s*$")
CHAIN_LINE = re.compile(r"^CHAIN (\d+) length (\d+) inverted ([01]) window (\d+)\s*$")
CROSSED_LINE = re.compile(r"^CHAIN (\d+) from (\d+) length (\d+) inverted ([01]) window (\d+)\s*$")
NONE_LINE = re.compile(r"^CHAIN (\d+) none\s*$")


def check(args):
    with open(args.expect) as source:
        expect = json.load(source)
    print(f"{expect['level']}: {expect['scan_flops']} scan flops (SDFH*) in {expect['netlist']}")
    if expect["through"]:
        print(f"{expect['level']}: ports {format_ports(expect['through'])} cross lane stand-ins whose "
              f"scan_out is wired to scan_in, so they are checked as pass-throughs of length 0; "
              f"the lane's own chains are flushed on the lane's netlist")

    chains = {}
    crossed = {}
    unmatched = set()
    exits = []
    started = None
    closed = False
    problems = []
    if not os.path.exists(args.log):
        print(f"SCAN FLUSH FAIL: no simulation log {args.log}")
        return 1
    with open(args.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = START_LINE.match(line)
            if match:
                started = (match.group(1), int(match.group(3)), int(match.group(4)))
                continue
            match = CHAIN_LINE.match(line)
            if match:
                port, length, inverted, window = (int(value) for value in match.groups())
                chains[port] = (length, inverted, window)
                continue
            match = CROSSED_LINE.match(line)
            if match:
                port, source, length = (int(value) for value in match.groups()[:3])
                crossed[port] = (source, length)
                continue
            match = NONE_LINE.match(line)
            if match:
                unmatched.add(int(match.group(1)))
                continue
            if line.startswith("FLUSH DONE"):
                closed = True
            elif line.startswith("simulator exit"):
                exits.append(line.strip())

    for port in expect["own"] + expect["through"]:
        if port in chains:
            length, inverted, _ = chains[port]
            print(f"CHAIN {port} length {length} inverted {inverted}")
        else:
            print(f"CHAIN {port} none")

    # The pattern must outlast a chain through every scan flop of the level
    # by the shortest window.
    if started is None:
        problems.append("the flush did not start (no FLUSH line in the log)")
    else:
        level, shift_cycles, min_window = started
        if level != expect["level"]:
            problems.append(f"the bench ran level {level}, not {expect['level']}")
        if min_window < expect["min_window"] or shift_cycles - min_window < expect["scan_flops"]:
            problems.append(f"window too short: {shift_cycles} shift cycles with windows of {min_window} "
                            f"for up to {expect['scan_flops']} flops a chain")
    if not closed:
        problems.append("the flush did not finish (no FLUSH DONE in the log)")
    for port, (source, length) in sorted(crossed.items()):
        problems.append(f"scan_out[{port}] carries scan_in[{source}] after {length} cycles (crossed)")
    for port in sorted(unmatched):
        problems.append(f"scan_out[{port}] reproduces no scan_in at any delay (stuck or broken)")
    for port in expect["own"] + expect["through"]:
        if port not in chains and port not in crossed and port not in unmatched and closed:
            problems.append(f"no result for port {port}")
    for port, (length, _, window) in sorted(chains.items()):
        if window < expect["min_window"]:
            problems.append(f"chain {port} seen over {window} cycles, under {expect['min_window']}")
    for port in expect["through"]:
        if port in chains and chains[port][0] != 0:
            problems.append(f"pass-through port {port} has length {chains[port][0]}, not 0")

    own_lengths = [chains[port][0] for port in expect["own"] if port in chains]
    if len(own_lengths) == len(expect["own"]):
        total = sum(own_lengths)
        print(f"{expect['level']}: {total} flops in chains {format_ports(expect['own'])}, "
              f"{expect['scan_flops']} scan flops in the netlist")
        if total != expect["scan_flops"]:
            problems.append(f"chains hold {total} flops, the netlist has {expect['scan_flops']} scan flops")
    for port in expect["own"]:
        if port in chains and chains[port][1] != chains[port][0] % 2:
            print(f"note: chain {port} polarity differs from the parity of its length, "
                  f"so a cell other than a scan flop inverts on it")

    problems += exits
    if problems:
        print("SCAN FLUSH FAIL: " + "; ".join(problems))
        return 1
    print("SCAN FLUSH PASS")
    return 0


def format_ports(ports):
    if not ports:
        return "none"
    if ports == list(range(ports[0], ports[-1] + 1)):
        return f"{ports[0]}-{ports[-1]}"
    return " ".join(str(port) for port in ports)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--level", required=True)
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--bench", required=True)
    prepare_parser.add_argument("--models", nargs="*", default=[])
    prepare_parser.add_argument("--own", required=True, help="chain ports, e.g. '0:3'")
    prepare_parser.add_argument("--through", default="", help="pass-through ports, e.g. '0:31'")
    prepare_parser.add_argument("--lib-dir", required=True)
    prepare_parser.add_argument("--out", required=True)

    check_parser = commands.add_parser("check")
    check_parser.add_argument("--expect", required=True)
    check_parser.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        return prepare(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())

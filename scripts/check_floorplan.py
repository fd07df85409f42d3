#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan settings
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef",
             "fakeram7_128x64.lef", "fakeram7_2048x39.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
INGEST = ("lane_clk", "lane_rst_n", "lane_data", "lane_valid")
CENTRE_PINS = ("core_clk_free", "core_clk_gated", "gate_en")
NORTH_CENTRE_TOP = ("core_clk", "s_axil_", "m_axis_")


# Settings
def read_settings(path):
    settings = {}
    for line in open(path):
        listed = re.match(r"\s*set\s+(\w+)\s+\{(.*)\}\s*$", line)
        if listed:
            settings[listed.group(1)] = listed.group(2).split()
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
        if match:
            value = match.group(2)
            try:
                value = float(value)
            except ValueError:
                pass
            settings[match.group(1)] = value
    return settings


# LEF sizes and classes
def read_masters(extra_lefs):
    masters = {}
    paths = [os.path.join(PLATFORM, "lef", name) for name in LEF_FILES] + extra_lefs
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return masters


# DEF sections
def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(),
              "wire_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count_x) * int(step_x)) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if layer and place:
            design["pins"][name.group(1).replace("\\", "")] = {
                "layer": layer.group(1),
                "x": int(place.group(1)) / units, "y": int(place.group(2)) / units,
                "use": use.group(1) if use else "SIGNAL"}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []
        self.listed = []

    def check(self, name, passed, detail, listed=None):
        listed = listed or LISTED_MISSES.get((self.level, name))
        if not passed and listed:
            detail += f" (listed miss: {listed})"
            self.listed.append(name)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_utilization(design, masters, settings, report):
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = component[0]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[master]["size"]
        used += width * height
    utilization = used / core_area
    target = settings["utilization"]
    report.check("utilization", target - 0.02 <= utilization <= target + 0.10,
                 f"{utilization:.3f} of the core, started at {target:.2f}, placed up to {target + 0.10:.2f}")


def check_keepouts(design, masters, settings, report):
    halo = settings["macro_halo"]
    macros = {name: c for name, c in design["components"].items() if masters[c[0]]["class"].startswith("BLOCK")}
    cells = [(name, box_of(c, masters)) for name, c in design["components"].items()
             if not masters[c[0]]["class"].startswith("BLOCK")]
    intruders = []
    for name, component in macros.items():
        box = box_of(component, masters)
        keepout = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        intruders += [cell for cell, cell_box in cells if overlaps(cell_box, keepout)]
    report.check("keepouts", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(design, settings, level, report):
    west, south, east, north = design["die"]
    tolerance = 0.5
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        on_south = pin["y"] <= south + tolerance
        on_north = pin["y"] >= north - tolerance
        base = re.sub(r"\[\d+\]$", "", name)
        if level == "skt_lane":
            if base in INGEST:
                good = on_south
            elif base in CENTRE_PINS:
                good = on_north and abs(pin["x"] - (west + east) / 2) <= settings["clock_pin_keepout"]
            else:
                good = on_north
        else:
            lane = re.match(r"(lane_clk|lane_rst_n|lane_data|lane_valid)(\d)$", base)
            if lane:
                good = on_south and lane_span_contains(design, int(lane.group(2)), pin["x"])
            elif base.startswith(NORTH_CENTRE_TOP):
                good = on_north and abs(pin["x"] - (west + east) / 2) <= settings["north_pin_span"] / 2
            else:
                good = on_north
        if not good:
            wrong.append(name)
    report.check("pin_sides", not wrong and design["pins"],
                 f"{len(wrong)} of {len(design['pins'])} pins off their edge" + (f", such as {wrong[0]}" if wrong else ""))


def lane_span_contains(design, index, x):
    component = design["components"].get(f"u_lane{index}")
    if component is None:
        return False
    return component[1] <= x <= component[1] + LANE_WIDTH[0]


LANE_WIDTH = [0.0]


def check_macros(design, masters, level, report):
    west, south, east, north = design["die"]
    centre = (west + east) / 2
    wrong = []
    order = {}
    for name, component in design["components"].items():
        master, x, y, orient = component
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        if master == "skt_lane":
            if orient != "N":
                wrong.append(name)
            continue
        box = box_of(component, masters)
        # Pins on the left edge: R0 faces west, MY faces east.
        facing_east = orient in ("FN", "S")
        if ((box[0] + box[2]) / 2 < centre) != facing_east:
            wrong.append(name)
        for unit in ("u_overlap", "u_window", "u_fft", "u_accum"):
            if name.startswith(unit):
                order.setdefault(unit, []).append((box[1] + box[3]) / 2)
    report.check("macro_orientation", not wrong,
                 f"{len(wrong)} macros with pins turned from the logic" + (f", such as {wrong[0]}" if wrong else ""))
    if level == "skt_lane":
        flow = [max(order.get("u_overlap", [0]) + order.get("u_window", [0])),
                min(order.get("u_fft", [0])), max(order.get("u_fft", [0])), min(order.get("u_accum", [0]))]
        report.check("macro_data_flow", all(unit in order for unit in ("u_overlap", "u_window", "u_fft", "u_accum"))
                     and flow[0] < flow[1] and flow[2] < flow[3],
                     "overlap and window below the FFT delays, accumulators at the north")


# Cells that a chain may pass between two flops: repair buffers and
# inverters, lockup latches, and the gates with scan_en at either end.
PASSING = ("BUF", "INV", "CKINV", "HB", "DLL", "AND2")
PASSING_PINS = ("A", "B", "D")

REPEATERS = ("BUF", "INV", "CKINV", "HB")

# Misses listed in the pending file, under the key LEVEL.CHECK
LISTED_MISSES = {}


def read_pending(path, level):
    if not os.path.exists(path):
        return
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith(level + ".") and ":" not in fields[0]:
                LISTED_MISSES[(level, fields[0][len(level) + 1:])] = fields[1].strip()


# A level's own chains start at the port index scan_first_chain.
def scan_ports(settings):
    first = int(settings.get("scan_first_chain", 0))
    return range(first, first + int(settings["scan_chains"]))


def check_scan(design, settings, level, report):
    nets = design["nets"]
    components = design["components"]
    readers = {}
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            readers.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Q", "Y") and inst != "PIN":
                output_net[inst] = net
    scan_flops = {name for name, c in components.items() if c[0].startswith("SDFH")}
    lengths = []
    tails = []
    seen = set()
    for chain in scan_ports(settings):
        port_out = ("PIN", f"scan_out[{chain}]")
        net = next((n for n, pins in nets.items() if ("PIN", f"scan_in[{chain}]") in pins), None)
        length = 0
        ended = False
        last = None
        while net is not None:
            # The next scan input is searched through every passing cell
            # behind the flop, however many repair has put there.
            frontier = [net]
            visited = {net}
            following = None
            while frontier:
                found = [inst for n in frontier for inst, pin in readers.get(n, [])
                         if pin == "SI" and inst not in seen]
                if found or any(port_out in nets.get(n, []) for n in frontier):
                    following = found[0] if found else None
                    break
                frontier = [output_net[inst] for n in frontier for inst, pin in readers.get(n, [])
                            if inst in components and inst in output_net
                            and components[inst][0].startswith(PASSING) and pin in PASSING_PINS
                            and output_net[inst] not in visited]
                visited.update(frontier)
            if following is None:
                ended = any(port_out in nets.get(n, []) for n in frontier)
                break
            seen.add(following)
            last = following
            length += 1
            net = output_net.get(following)
        lengths.append(length if ended else -1)
        tails.append(last)
    complete = all(length > 0 for length in lengths) and seen == scan_flops
    ports = scan_ports(settings)
    report.check("scan_chains", complete,
                 f"{sum(1 for length in lengths if length > 0)} of {int(settings['scan_chains'])} chains"
                 f" from scan_in to scan_out on ports {ports[0]} to {ports[-1]},"
                 f" {len(seen)} of {len(scan_flops)} scan flops on them")
    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    report.check("scan_length", 0 < longest <= settings["scan_chain_limit"],
                 f"longest chain {longest} flops, shortest {shortest}, limit {int(settings['scan_chain_limit'])}",
                 LISTED_MISSES.get((level, "scan_length")))
    avoid = settings.get("scan_tail_avoid", [])
    wrong = [tail for tail in tails if tail is None or any(fnmatch.fnmatchcase(tail, pattern) for pattern in avoid)]
    report.check("scan_tails", tails and not wrong,
                 f"{len(wrong)} chains end on no flop or on a crossing's source or a synchronizer's first stage"
                 + (f", such as {wrong[0] or 'an empty chain'}" if wrong else ""))
    check_scan_gating(design, settings, report)


def check_scan_gating(design, settings, report):
    """Each scan port meets an AND2 whose other input comes from scan_en."""
    nets = design["nets"]
    components = design["components"]
    pins_of = {}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net
            if inst == "PIN":
                net_of[pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "Q", "QN"):
                drivers[net] = inst

    # Nets that carry scan_en itself, not its complement.
    def enable_nets():
        reached = {}
        frontier = [(net_of.get("scan_en"), True)]
        while frontier:
            net, true = frontier.pop()
            if net is None or net in reached:
                continue
            reached[net] = true
            for inst, pin in nets.get(net, []):
                if inst in components and components[inst][0].startswith(REPEATERS) and pin == "A":
                    inverts = not components[inst][0].startswith("BUF")
                    frontier.append((pins_of[inst].get("Y"), true != inverts))
        return {net for net, true in reached.items() if true}

    enables = enable_nets()

    def gated(inst, data_net):
        if inst not in components or not components[inst][0].startswith("AND2"):
            return False
        inputs = [pins_of[inst].get(pin) for pin in ("A", "B")]
        others = [net for net in inputs if net != data_net]
        return len(others) == 1 and others[0] in enables

    def through_buffers_forward(net):
        ends = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in nets.get(current, []):
                if inst in components and components[inst][0].startswith(REPEATERS) and pin == "A":
                    frontier.append(pins_of[inst].get("Y"))
                elif inst != "PIN" and pin not in ("Y", "Q", "QN"):
                    ends.append((inst, current))
        return ends

    def through_buffers_back(net):
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None or not components.get(inst, ("",))[0].startswith(REPEATERS):
                return inst, net
            net = pins_of[inst].get("A")
        return None, net

    wrong = []
    for chain in scan_ports(settings):
        start = net_of.get(f"scan_in[{chain}]")
        loads = through_buffers_forward(start) if start else []
        if not loads or not all(gated(inst, net) for inst, net in loads):
            wrong.append(f"scan_in[{chain}]")
        end = net_of.get(f"scan_out[{chain}]")
        gate, net = through_buffers_back(end) if end else (None, None)
        if gate is None or not components.get(gate, ("",))[0].startswith("AND2") \
                or not any(pins_of[gate].get(pin) in enables for pin in ("A", "B")):
            wrong.append(f"scan_out[{chain}]")
    report.check("scan_gating", not wrong,
                 f"{len(wrong)} scan ports without a gate on scan_en" + (f", such as {wrong[0]}" if wrong else ""))


def check_layers(design, settings, level, report):
    expected = {"skt_lane": "M6", "skt_top": "M7"}[level]
    top = settings["top_routing_layer"]
    allowed = LAYERS[:LAYERS.index(expected) + 1]
    used = {pin["layer"] for pin in design["pins"].values()} | design["special_layers"] | design["wire_layers"]
    beyond = sorted(used - set(allowed))
    supply = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check("routing_layers", top == expected and not beyond and supply <= {settings["supply_pin_layer"]},
                 f"flow top layer {top} (M1-{expected} required), layers beyond: {beyond or 'none'},"
                 f" supply pins on {sorted(supply) or 'none'}")


# Shapes on one layer: routing blockages, and the wires and pins of every net
def read_layer_shapes(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for box in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            if box.group(1) == layer:
                blockages.append(tuple(int(value) / units for value in box.groups()[1:]))
    shapes = []
    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not section:
            continue
        wire = rf"(?:ROUTED|NEW) {layer} (\d+)?\s*(?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)"
        for segment in re.finditer(wire, section.group(1)):
            width, x0, y0, x1, y1 = segment.groups()
            half = int(width or 0) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            shapes.append(((min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                           (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        for port in re.split(r"\+ PORT", entry):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            turned = place.group(3) in ("E", "W", "FE", "FW")
            for box in re.finditer(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if box.group(1) != layer:
                    continue
                left, bottom, right, top = (int(value) for value in box.groups()[1:])
                if turned:
                    left, bottom, right, top = bottom, left, top, right
                shapes.append(((x + left) / units, (y + bottom) / units, (x + right) / units, (y + top) / units))
    return blockages, shapes


def check_bands(design, settings, path, report):
    west, south, east, north = design["die"]
    layer = settings["reserved_layer"]
    period = settings["reserved_period"]
    width = period * settings["reserved_share"]
    blockages, shapes = read_layer_shapes(path, layer)
    tolerance = 0.01
    missing = []
    bands = []
    start = west
    while start < east - tolerance:
        band = (start, min(start + width, east))
        covered = any(box[0] <= band[0] + tolerance and box[2] >= band[1] - tolerance
                      and box[1] <= south + tolerance and box[3] >= north - tolerance for box in blockages)
        if not covered:
            missing.append(f"{band[0]:.1f}-{band[1]:.1f}")
        bands.append(band)
        start += period
    intruders = [shape for shape in shapes for band in bands
                 if shape[0] < band[1] - tolerance and band[0] + tolerance < shape[2]]
    share = sum(band[1] - band[0] for band in bands) / (east - west)
    report.check("reserved_bands", bands and not missing and not intruders,
                 f"{len(bands)} bands of {width:.2f} um every {period:.1f} um on {layer} ({share:.3f} of the width),"
                 f" {len(missing)} without a routing blockage, {len(intruders)} wires or pins inside them"
                 + (f", such as a shape at x {intruders[0][0]:.3f}-{intruders[0][2]:.3f}" if intruders else "")
                 + (f", such as the band at {missing[0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan settings.")
    parser.add_argument("--level", required=True, choices=["skt_lane", "skt_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    read_pending(arguments.pending, arguments.level)
    settings = read_settings(os.path.join(arguments.flow, arguments.level, "settings.tcl"))
    masters = read_masters(arguments.lef)
    design = read_def(arguments.def_file)
    if "skt_lane" in masters:
        LANE_WIDTH[0] = masters["skt_lane"]["size"][0]
    report = Report(arguments.level)
    try:
        check_utilization(design, masters, settings, report)
        check_keepouts(design, masters, settings, report)
        check_pins(design, settings, arguments.level, report)
        check_macros(design, masters, arguments.level, report)
        check_scan(design, settings, arguments.level, report)
        check_layers(design, settings, arguments.level, report)
        if arguments.level == "skt_top":
            check_bands(design, settings, arguments.def_file, report)
    except (KeyError, ValueError, AttributeError) as error:
        report.check("readable", False, f"{type(error).__name__}: {error}")
    print(f"{'FAIL' if report.failed else 'PASS'}: {len(report.failed)} of the checks failed,"
          f" {len(report.listed)} of them listed")
    return 1 if set(report.failed) - set(report.listed) else 0


if __name__ == "__main__":
    sys.exit(main())

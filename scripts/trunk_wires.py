#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trunk_wires.py : wire of each clock trunk net by layer
# ----------------------------------------------------------------------------
import argparse
import re
import sys

LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
LANES = range(8)

# The specification routes the trunk on M6 and M5 with pin access below;
# M7 is left to the chip's buses and the supply straps.
BARRED_LAYERS = ("M7",)


def read_nets(path):
    """Connections and routed segments of every net in the DEF's NETS."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        head = entry.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        lengths = dict.fromkeys(LAYERS, 0.0)
        for statement in re.split(r"\+\s*ROUTED|\bNEW\b", entry)[1:]:
            fields = statement.split()
            if not fields:
                continue
            layer = fields[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            if len(points) < 2:
                continue
            x, y = (float(value) for value in points[0])
            for px, py in points[1:]:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if layer in lengths:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
        nets[name] = {"pins": pins, "lengths": lengths}
    return nets


def trunk_roles(nets):
    """Role of each trunk net and the net that mirrors it about the root."""
    roles = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            match = re.fullmatch(r"u_lane(\d)", instance)
            if match and pin in ("core_clk_gated", "core_clk_free"):
                lane = int(match.group(1))
                branch = pin.split("_")[-1]
                roles[name] = (f"lane {lane} {branch} pin", f"lane {7 - lane} {branch} pin")
    root_drivers = {instance for instance, pin in nets.get("clock_trunk_root", {"pins": []})["pins"] if pin == "Y"}
    for name, net in nets.items():
        if any(instance in root_drivers and pin == "A" for instance, pin in net["pins"]):
            roles[name] = ("root mux to root buffer", None)
    for name in nets:
        if name == "clock_trunk_root" or name.startswith("clock_trunk_top_"):
            roles[name] = ("top tap chain", None)
        elif name in ("clock_trunk_west", "clock_trunk_east"):
            roles[name] = (f"{name.split('_')[-1]} half", "west half" if name.endswith("east") else "east half")
        elif match := re.fullmatch(r"clock_tap_lanes_(\d)", name):
            first = int(match.group(1))
            roles[name] = (f"tap of lanes {first} and {first + 1}", f"tap of lanes {6 - first} and {7 - first}")
        elif match := re.fullmatch(r"clock_trunk_leg_(\d)_(\d)_(\d+)", name):
            level, first, step = (int(value) for value in match.groups())
            size = 8 >> level
            roles[name] = (f"lanes {first} to {first + size - 1}, leg {step}",
                           f"lanes {8 - first - size} to {7 - first}, leg {step}")
        elif match := re.fullmatch(r"clock_trunk_(\d)_(\d)", name):
            level, first = (int(value) for value in match.groups())
            size = 8 >> level
            roles[name] = (f"lanes {first} to {first + size - 1}", f"lanes {8 - first - size} to {7 - first}")
    return roles


def main():
    parser = argparse.ArgumentParser(description="Wire of the clock trunk's nets by layer, from a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        nets = read_nets(args.def_file)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    roles = trunk_roles(nets)
    problems = []
    expected = [f"lane {lane} {branch} pin" for lane in LANES for branch in ("gated", "free")]
    expected += ["root mux to root buffer", "west half", "east half"]
    expected += [f"tap of lanes {first} and {first + 1}" for first in (0, 2, 4, 6)]
    found = {role for role, _ in roles.values()}
    problems += [f"no routed net for the {role}" for role in expected if role not in found]

    by_role = {}
    for name, (role, _) in roles.items():
        by_role.setdefault(role, []).append(name)
    rows = []
    for name in sorted(roles, key=lambda net: roles[net][0]):
        role, partner_role = roles[name]
        lengths = nets[name]["lengths"]
        total = sum(lengths.values())
        if total == 0.0:
            problems.append(f"{name} ({role}) has no wire")
        for layer in BARRED_LAYERS:
            if lengths[layer] > 0.0:
                problems.append(f"{name} ({role}) has {lengths[layer]:.1f} um on {layer}")
        partner = ""
        if partner_role and len(by_role.get(partner_role, [])) == 1:
            partner = by_role[partner_role][0]
        rows.append((name, role, partner, lengths, total))

    with open(args.out, "w") as out:
        out.write("# net | role | mirror net | " + " ".join(LAYERS) + " | total (um)\n")
        for name, role, partner, lengths, total in rows:
            figures = " ".join(f"{lengths[layer]:.1f}" for layer in LAYERS)
            out.write(f"{name} | {role} | {partner or '-'} | {figures} | {total:.1f}\n")
    for name, role, partner, lengths, total in rows:
        if partner:
            other = sum(nets[partner]["lengths"].values())
            print(f"  {role:<32} {total:8.1f} um   mirror {other:8.1f} um")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"trunk wires: {len(problems)} problems")
        return 1
    print(f"trunk wires: {len(rows)} nets routed, none on {', '.join(BARRED_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

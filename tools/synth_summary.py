#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_summary.py : cell counts, flops, SLVT share and slack
# ----------------------------------------------------------------------------
import collections
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
level = sys.argv[2] if len(sys.argv) > 2 else folder.parent.name

# Cell usage
usage = {}
for line in (folder / "reports" / "cells.txt").read_text().splitlines():
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if match:
        usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
if not usage:
    sys.exit("synth_summary.py: no cell usage in %s" % folder)

kit = {cell: value for cell, value in usage.items() if "_ASAP7_75t_" in cell}
blocks = {cell: value for cell, value in usage.items() if cell not in kit and cell != "cells"}
cells = sum(count for count, _ in kit.values())
flops = sum(count for cell, (count, _) in kit.items() if re.match(r"(DFF|SDF|ASYNC)", cell))
gates = sum(count for cell, (count, _) in kit.items() if cell.startswith("ICG"))
by_vt = collections.Counter()
for cell, (count, _) in kit.items():
    by_vt[cell.rsplit("_", 1)[1]] += count
buffers = sum(count for cell, (count, _) in kit.items() if re.match(r"(BUF|INV|HB|TIE)", cell))

# Slack by the synthesis estimate
log = (folder / "synth.log").read_text() if (folder / "synth.log").exists() else ""
estimate = re.search(r"FLOW-040\] (.*)", log)
results = dict(re.findall(r"^(worst slack|area) (\S+)", (folder / "reports" / "results.txt").read_text(), re.M))

# Registers by unit, from the flat register names
units = collections.Counter()
netlist = (folder / ("%s.v" % level)).read_text()
for cell, name in re.findall(r"^\s*(\S+)\s+\\?(\S+)\s*\(", netlist, re.M):
    if re.match(r"(DFF|SDF|ASYNC)", cell):
        units[name.split(".")[0] if "." in name else "(top)"] += 1

print("level            %s" % level)
print("kit cells        %d" % cells)
print("  flops          %d" % flops)
print("  clock gates    %d" % gates)
print("  buffers, ties  %d" % buffers)
print("  logic          %d" % (cells - buffers))
print("blocks           %s" % ", ".join("%s x%d" % (cell, count) for cell, (count, _) in sorted(blocks.items())))
print("threshold mix    %s" % ", ".join("%s %d (%.1f%%)" % (vt, count, 100.0 * count / cells)
                                         for vt, count in sorted(by_vt.items())))
print("SLVT share       %.1f%%" % (100.0 * by_vt.get("SL", 0) / cells))
print("area             %s um2" % results.get("area", "?"))
print("worst slack      %s ps (ideal clocks, wires by fan-out)" % results.get("worst slack", "?"))
if estimate:
    print("estimate         %s" % estimate.group(1))
print("flops by unit    %s" % ", ".join("%s %d" % item for item in sorted(units.items())))

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_outputs.py : turn named top outputs of a netlist into wires
# ----------------------------------------------------------------------------
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Top module: the last one in the file
starts = [match.start() for match in re.finditer(r"^\s*module\s", text, re.M)]
if not starts:
    sys.exit("drop_outputs.py: no module")
head, top = text[:starts[-1]], text[starts[-1]:]

header_end = top.index(";")
header, body = top[:header_end], top[header_end:]
for name in names:
    header = re.sub(r",\s*\\?%s\b(?=\s*[,)])" % re.escape(name), "", header)
    header = re.sub(r"\(\s*\\?%s\b\s*,\s*" % re.escape(name), "(", header)
    body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(name),
                          r"\1wire\2", body, flags=re.M)
    if count != 1:
        sys.exit("drop_outputs.py: output %s declared %d times" % (name, count))

sys.stdout.write(head + header + body)

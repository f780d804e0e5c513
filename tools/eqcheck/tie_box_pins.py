#!/usr/bin/env python3
"""tie_box_pins.py CELL PIN WIDTH IN OUT: in a copy of the netlist IN, tie
pin PIN of every instance of CELL to 0, as the RTL does before the scan
chains are stitched."""
import re
import sys

cell, pin, width, source, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5]
text = open(source).read()
instance = re.compile(r"(\b" + re.escape(cell) + r"\s+[\w\\\[\]\.$]+\s*\()(.*?)(\);)", re.S)
connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*)\)", re.S)
tied = 0


def tie(match):
    global tied
    body, count = connection.subn("." + pin + "(" + str(width) + "'b0)", match.group(2))
    if count != 1:
        sys.exit("tie_box_pins.py: %s has %d connections of %s" % (match.group(0)[:60], count, pin))
    tied += 1
    return match.group(1) + body + match.group(3)


text = instance.sub(tie, text)
if tied == 0:
    sys.exit("tie_box_pins.py: no instance of " + cell)
open(target, "w").write(text)
print("tie_box_pins.py: %s of %d instances of %s tied to 0" % (pin, tied, cell))

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
parser.add_argument("prefix", help="first component whose name starts with this is moved")
parser.add_argument("x", type=float, help="new x as a share of the die width")
parser.add_argument("y", type=float, help="new y as a share of the die height")
args = parser.parse_args()

text = args.source.read_text()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not die:
    sys.exit(f"{args.source}: no rectangular DIEAREA")
x0, y0, x1, y1 = map(int, die.groups())
x = round(x0 + args.x * (x1 - x0))
y = round(y0 + args.y * (y1 - y0))

# a component line, with its name unescaped for the match
line = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) \S+ ;)$", re.M)
for found in line.finditer(text):
    if found.group(2).replace("\\", "").startswith(args.prefix):
        moved = f"{found.group(1)}{x} {y}{found.group(3)}"
        args.target.write_text(text[:found.start()] + moved + text[found.end():])
        print(f"moved {found.group(2)} to ( {x} {y} )")
        break
else:
    sys.exit(f"{args.source}: no placed component starts with {args.prefix}")

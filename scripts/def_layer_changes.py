#!/usr/bin/env python3
# Wire and via shapes that differ between two DEFs of one layout, counted by
# layer, with the nets that carry them. Vias count on their cut layer.
import argparse
import re
import sys
from collections import Counter, defaultdict

VIA = re.compile(r"VIA(\d)(\d)")
STATEMENT = re.compile(r"(M\d)( TAPER)? \( (-?\d+) (-?\d+) \) (VIA\d\d|\( (?:-?\d+|\*) (?:-?\d+|\*) \)"
                       r"|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))")


def shapes(path):
    nets = defaultdict(set)
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"NETS \d+ ;", text):
                inside = True
                continue
            if text == "END NETS":
                inside = False
                continue
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1]
            for statement in re.findall(r"(?:\+ ROUTED|NEW) (.+?)(?= NEW |;|$)", text):
                words = " ".join(statement.split())
                form = STATEMENT.fullmatch(words)
                if not form:
                    sys.exit(f"def_layer_changes: {path}: unread statement in net {name}: {statement!r}")
                layer, taper, x, y, end = form.group(1, 2, 3, 4, 5)
                via = VIA.fullmatch(end)
                patch = re.fullmatch(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", end)
                if via:
                    layer = f"V{via.group(1)}"
                elif patch:
                    # a patch counts by where it lies, not by the point that it hangs from
                    x1, y1, x2, y2 = map(int, patch.groups())
                    words = f"{layer}{taper or ''} RECT {int(x) + x1} {int(y) + y1} {int(x) + x2} {int(y) + y2}"
                nets[name].add((layer, words))
            if text.endswith(";"):
                name = None
    if not nets:
        sys.exit(f"def_layer_changes: {path} has no routed nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = shapes(args.before)
    after = shapes(args.after)
    added = Counter()
    removed = Counter()
    carriers = defaultdict(set)
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        for layer, _ in new - old:
            added[layer] += 1
            carriers[layer].add(name)
        for layer, _ in old - new:
            removed[layer] += 1
            carriers[layer].add(name)
    changed = sorted({name for names in carriers.values() for name in names})
    print(f"nets with changed wires {len(changed)}: {' '.join(changed)}")
    for layer in sorted(set(added) | set(removed), key=lambda key: (key[1:], key[0])):
        print(f"{layer}\tadded {added[layer]}\tremoved {removed[layer]}\tnets {' '.join(sorted(carriers[layer]))}")


if __name__ == "__main__":
    main()

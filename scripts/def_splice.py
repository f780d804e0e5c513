#!/usr/bin/env python3
# Each changed net takes its wires from the routed DEF, except a tapped net,
# which keeps its own wires and gains those of its branch net.
import argparse
import re
import sys


def read_nets(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((k for k, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"def_splice: {path} has no NETS section")
    end = next((k for k in range(start, len(lines)) if lines[k].strip() == "END NETS"), None)
    if end is None:
        sys.exit(f"def_splice: {path} has no end of its NETS section")
    nets = {}
    order = []
    name = None
    for k in range(start + 1, end):
        found = re.match(r"\s*- (\S+) ", lines[k] + " ")
        if found and name is None:
            name = found.group(1)
            nets[name] = []
            order.append(name)
        if name is None:
            sys.exit(f"def_splice: {path} line {k + 1} is outside a net: {lines[k]!r}")
        nets[name].append(lines[k])
        if lines[k].rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"def_splice: {path} ends inside net {name}")
    return lines, start, end, nets, order


def split(entry):
    text = "\n".join(entry).rstrip()
    if not text.endswith(";"):
        sys.exit(f"def_splice: an entry does not end with ';': {entry[0]!r}")
    text = text[:-1].rstrip()
    at = text.find("+ ROUTED")
    if at < 0:
        return text, []
    head = text[:at].rstrip()
    body = text[at + len("+ ROUTED"):]
    statements = [s.strip() for s in body.split("NEW ")]
    if not statements[0]:
        sys.exit(f"def_splice: empty route in {entry[0]!r}")
    return head, statements


def join(head, statements):
    if not statements:
        return (head + " ;").split("\n")
    lines = head.split("\n")
    lines.append("      + ROUTED " + statements[0])
    lines += ["      NEW " + s for s in statements[1:]]
    lines[-1] += " ;"
    return lines


def pins(head):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed", help="changed nets, one a line: name, how (full, branch or pruned), added pins")
    parser.add_argument("taps", help="tapped nets and their branch nets")
    parser.add_argument("out")
    args = parser.parse_args()

    lines, start, end, nets, order = read_nets(args.edited)
    _, _, _, routed, _ = read_nets(args.routed)
    # a pruned net keeps the wires of the edited DEF
    with open(args.changed) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines() if line.strip()]
    changed = [row[0] for row in rows if len(row) < 2 or row[1] != "pruned"]
    for row in rows:
        if len(row) > 1 and row[1] == "pruned":
            print(f"def_splice: {row[0]} keeps its pruned wires")
    with open(args.taps) as handle:
        taps = dict(line.split("\t")[:2] for line in handle.read().splitlines() if line.strip())

    for name in changed:
        if name not in nets:
            sys.exit(f"def_splice: changed net {name} is not in {args.edited}")
        if name not in routed:
            sys.exit(f"def_splice: changed net {name} is not in {args.routed}")
        head, wires = split(nets[name])
        if name in taps:
            branch = taps[name]
            if branch not in routed:
                sys.exit(f"def_splice: branch net {branch} of {name} is not in {args.routed}")
            _, branch_wires = split(routed[branch])
            if not branch_wires:
                sys.exit(f"def_splice: branch net {branch} of {name} has no route")
            if not wires:
                sys.exit(f"def_splice: tapped net {name} has no wires of its own")
            nets[name] = join(head, wires + branch_wires)
            print(f"def_splice: {name} keeps {len(wires)} statements and gains {len(branch_wires)}")
        else:
            routed_head, routed_wires = split(routed[name])
            if pins(routed_head) != pins(head):
                sys.exit(f"def_splice: {name} has other pins in {args.routed}")
            nets[name] = join(head, routed_wires)
            print(f"def_splice: {name} takes {len(routed_wires)} statements, had {len(wires)}")

    body = [line for name in order for line in nets[name]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + body + lines[end:]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""eco_changes.py pair PATCHED RELEASE GOLDEN CANDIDATE NEW
eco_changes.py list REPORT NEW

pair writes copies of two flat netlists whose registers pair one to one by
name: a register that only the patched netlist has gets a namesake in the
release's copy with its data tied to 0, and in both copies drives a new
output, so that its data is reported as a difference. The release's lockup
latches are bypassed, since scan_en is held at 0 and no latch pairs. NEW
lists the new registers. list turns the checker's report into the table of
new and changed registers."""
import json
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);\n", re.M)


def cells(text):
    return {m.group(2).lstrip("\\"): m for m in CELL.finditer(text)}


def with_ports(text, ports, body):
    header = text.index(");")
    text = text[:header] + "".join(", " + port for port in ports) + text[header:]
    first = text.index("\n", text.index(";", header + 2)) + 1
    text = text[:first] + "".join("  output %s;\n" % port for port in ports) + text[first:]
    end = text.rindex("endmodule")
    return text[:end] + body + text[end:]


def pair(patched_file, release_file, golden_file, candidate_file, new_file):
    patched = open(patched_file).read()
    release = open(release_file).read()
    patched_cells = cells(patched)
    release_cells = cells(release)
    new = sorted(name for name, m in patched_cells.items()
                 if m.group(1).startswith("DFF") and name not in release_cells)
    ports = ["eco_new_%d" % index for index in range(len(new))]

    probes = ""
    stubs = ""
    for port, name in zip(ports, new):
        match = patched_cells[name]
        output = re.search(r"\.QN\(([^)]*)\)", match.group(3)).group(1)
        probes += "  assign %s = %s;\n" % (port, output.strip())
        stubs += "  %s \\%s  (\n    .CLK(clk),\n    .D(1'b0),\n    .QN(%s)\n  );\n" % (match.group(1), name, port)

    def bypass(match):
        if not match.group(1).startswith("DLL"):
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3)))
        return "  assign %s = %s;\n" % (pins["Q"].strip(), pins["D"].strip())

    release = CELL.sub(bypass, release)
    open(golden_file, "w").write(with_ports(patched, ports, probes))
    open(candidate_file, "w").write(with_ports(release, ports, stubs))
    open(new_file, "w").write("".join(name + "\n" for name in new))
    print("eco_changes.py: %d new registers" % len(new))


def table(report_file, new_file):
    report = json.load(open(report_file))
    comparison = report["comparison"]
    if comparison["differences_truncated"]:
        sys.exit("eco_changes.py: the report lists only part of the differences")
    new = set(open(new_file).read().split())
    rows = []
    for difference in comparison["differences"]:
        point = difference["golden"]
        if not point.endswith(":data"):
            sys.exit("eco_changes.py: %s differs, and only registers are patched" % point)
        name = point[:-len(":data")]
        rows.append(("new" if name in new else "changed", name))
    missing = new - {name for _, name in rows}
    if missing:
        sys.exit("eco_changes.py: new registers without a difference: %s" % ", ".join(sorted(missing)))
    print("kind\tregister")
    for kind, name in sorted(rows):
        print("%s\t%s" % (kind, name))


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "pair":
        pair(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "list":
        table(*sys.argv[2:])
    else:
        sys.exit(__doc__)

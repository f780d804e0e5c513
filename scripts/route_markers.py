#!/usr/bin/env python3
# The router's markers from a session that routed a change's nets alone.
# The segment under a tap leaves the held wires there, so the via pads at
# its ends stand alone and break the minimum area; those markers are
# excused, and any other fails.
import argparse
import re
import sys

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                    r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's marker report")
    parser.add_argument("taps", help="tapped net, branch net, layer and box of the tapped segment in database units")
    parser.add_argument("def_path", help="the routed DEF, for its units")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        units = next((int(m.group(1)) for line in handle
                      if (m := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line))), None)
    if units is None:
        sys.exit(f"route_markers: {args.def_path} gives no units")
    segments = {}
    with open(args.taps) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"route_markers: {args.taps} line {number} is not net, branch, layer and box: {line!r}")
            segments[fields[0]] = (fields[2], *(int(value) / units for value in fields[3:]))
    with open(args.report) as handle:
        report = handle.read()

    markers = MARKER.findall(report)
    if len(markers) != report.count("violation type:"):
        sys.exit(f"route_markers: read {len(markers)} of the {report.count('violation type:')} markers "
                 f"in {args.report}")
    failed = 0
    for kind, sources, x1, y1, x2, y2, layer in markers:
        x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
        names = sources.split()
        segment = segments.get(names[0][4:]) if len(names) == 1 and names[0].startswith("net:") else None
        if kind.strip() == "Min Area" and segment and segment[0] == layer \
                and x1 <= segment[3] and x2 >= segment[1] and y1 <= segment[4] and y2 >= segment[2]:
            continue
        print(f"FAIL {kind.strip()} on {layer} at ({x1}, {y1}) for {sources}")
        failed += 1
    print(f"route_markers: {len(markers)} markers, {len(markers) - failed} on the via pads of tapped segments")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

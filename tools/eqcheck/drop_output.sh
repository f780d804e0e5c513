#!/bin/bash
# drop_output.sh PORT IN OUT writes a copy of the netlist IN in which the
# output PORT of the top module is an inner wire
set -euo pipefail
port=$1
awk -v port="$port" '
    !done && /^module / { header = 1 }
    header {
        text = text " " $0
        if ($0 !~ /;/)
            next
        opening = index(text, "(")
        closing = index(text, ");")
        count = split(substr(text, opening + 1, closing - opening - 1), names, ",")
        list = ""
        for (i = 1; i <= count; i++) {
            gsub(/[ \t]/, "", names[i])
            if (names[i] == port)
                found = 1
            else
                list = list (list == "" ? "" : ",\n    ") names[i]
        }
        print substr(text, 2, opening - 1) list ");"
        header = 0
        done = 1
        next
    }
    done && !declared && $1 == "output" && $NF == port ";" {
        sub(/output/, "wire")
        declared = 1
    }
    { print }
    END {
        if (!found || !declared) {
            print "drop_output.sh: no output " port > "/dev/stderr"
            exit 1
        }
    }' "$2" > "$3"

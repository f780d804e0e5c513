#!/bin/bash
# one column of figures for each stage file given
set -euo pipefail
[ $# -gt 0 ] || { echo "figures.sh: no stage has been built" >&2; exit 1; }
awk '
    FNR == 1 { column++ }
    { if (!($1 in row)) { order[++rows] = $1 }; row[$1]; value[$1, column] = $2 }
    END {
        for (r = 1; r <= rows; r++) {
            line = sprintf("%-26s", order[r])
            for (c = 1; c <= column; c++) line = line sprintf(" %14s", ((order[r], c) in value) ? value[order[r], c] : "-")
            print line
        }
    }' "$@"

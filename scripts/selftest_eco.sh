#!/usr/bin/env bash
# The scripts of the metal change on small cases: each must pass its good
# case and fail on each bad one.
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/eco
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
misses=0
runs=0

# expect WANTED COMMAND...: WANTED is pass or fail
expect() {
    local wanted=$1
    shift
    local status
    "$@" > "$out/log" 2>&1
    status=$?
    runs=$((runs + 1))
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $wanted: ${*: -3}"
    else
        echo "MISS  wanted $wanted, exit $status: $*"
        sed 's/^/      /' "$out/log"
        misses=$((misses + 1))
    fi
}

markers=$root/scripts/route_markers.py
expect pass python3 "$markers" "$cases/markers_good.rpt" "$cases/taps.tsv" "$cases/before.def"
expect fail python3 "$markers" "$cases/markers_short.rpt" "$cases/taps.tsv" "$cases/before.def"
expect fail python3 "$markers" "$cases/markers_far.rpt" "$cases/taps.tsv" "$cases/before.def"
expect fail python3 "$markers" "$cases/markers_unread.rpt" "$cases/taps.tsv" "$cases/before.def"
expect fail python3 "$markers" "$cases/markers_good.rpt" "$cases/taps_short_row.tsv" "$cases/before.def"
expect fail python3 "$markers" "$cases/markers_good.rpt" "$cases/taps.tsv" "$cases/markers_good.rpt"

layers=$root/scripts/def_layer_changes.py
expect pass python3 "$layers" "$cases/before.def" "$cases/after.def"
if ! grep -q "^M3	added 1	removed 1	nets n1" "$out/log" || grep -q "^M2" "$out/log"; then
    echo "MISS  def_layer_changes: wanted one M3 change and none on M2 (the patch only moved its anchor)"
    sed 's/^/      /' "$out/log"
    misses=$((misses + 1))
fi
expect fail python3 "$layers" "$cases/before.def" "$cases/unread.def"
expect fail python3 "$layers" "$cases/before.def" "$cases/markers_good.rpt"

splice=$root/scripts/def_splice.py
expect pass python3 "$splice" "$cases/edited.def" "$cases/routed.def" "$cases/changed.tsv" "$cases/splice_taps.tsv" \
    "$out/spliced.def"
if ! grep -q "NEW M2 ( 2000 2000 ) ( \* 3000 ) ;" "$out/spliced.def" \
        || ! grep -q "+ ROUTED M2 ( 7000 2000 ) ( 8000 \* ) ;" "$out/spliced.def"; then
    echo "MISS  def_splice: the branch or the routed net is not in the spliced DEF"
    misses=$((misses + 1))
fi
expect fail python3 "$splice" "$cases/edited.def" "$cases/routed.def" "$cases/changed_missing.tsv" \
    "$cases/splice_taps.tsv" "$out/spliced.def"
expect fail python3 "$splice" "$cases/edited.def" "$cases/edited.def" "$cases/changed.tsv" "$cases/splice_taps.tsv" \
    "$out/spliced.def"

echo "$runs cases, $misses missed"
[ $misses -eq 0 ]

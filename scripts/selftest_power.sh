#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/power
work=${1:-$root/build/power/selftest}
misses=0
mkdir -p "$work"

# case NAME [SOURCE]: a copy of a run folder (good by default), to be damaged by the caller
case_folder() {
    rm -rf "$work/$1"
    cp -r "$cases/${2:-good}" "$work/$1"
    echo "$work/$1"
}

# rename FOLDER OLD NEW: renames an instance in the DEF and the power table, and gives
# report.json the new DEF's hash
rename() {
    local folder=$1 old=$2 new=$3 digest
    local old_def new_def
    old_def=$(printf '%s' "$old" | sed 's/[][]/\\&/g')
    new_def=$(printf '%s' "$new" | sed 's/[][]/\\&/g')
    sed -i "s/$(literal "$old_def")/$(substitute "$new_def")/g" "$folder"/final/*.def
    sed -i "s/^$(literal "$old")\t/$(substitute "$new")\t/" "$folder/power/instances.tsv"
    digest=$(sha256sum "$folder"/final/*.def | cut -d' ' -f1)
    sed -i -E "s/\"[0-9a-f]{64}\"/\"$digest\"/" "$folder/report.json"
}

literal() {
    printf '%s' "$1" | sed 's/[][\\.*^$/]/\\&/g'
}

substitute() {
    printf '%s' "$1" | sed 's/[\\&/]/\\&/g'
}

# expect NAME FOLDER WANTED [ROWS]: WANTED is pass, or a text that the FAIL line must hold.
# A passing case with ROWS must also give each instance exactly the kind and group listed there.
expect() {
    local name=$1 folder=$2 wanted=$3 rows=${4:-}
    local output status verdict placed="$work/$name.instances.tsv"
    rm -f "$placed"
    output=$(cd "$root" && timeout 120 python3 scripts/power_breakdown.py "$folder" \
        --liberty "$cases/cells.lib" --config "$cases/case.toml" --instances "$placed" 2>&1)
    status=$?
    verdict=$(printf '%s\n' "$output" | grep -E "^(PASS|FAIL)" | tail -n 1)
    if [ "$wanted" = pass ]; then
        if [ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]; then
            if [ -z "$rows" ]; then
                echo "ok    $name passes"
                return
            fi
            if [ ! -f "$rows" ] || [ ! -f "$placed" ]; then
                verdict="no instance list to compare"
            elif ! difference=$(diff "$rows" "$placed"); then
                verdict="rows differ: $(printf '%s' "$difference" | grep -E '^[<>]' | head -n 2 | tr '\n\t' '  ')"
            else
                echo "ok    $name passes, $(($(wc -l < "$rows") - 1)) instances in their rows"
                return
            fi
        fi
    elif [ "$status" -eq 1 ] && [[ "$verdict" == FAIL*"$wanted"* ]]; then
        echo "ok    $name fails: ${verdict#FAIL }"
        return
    fi
    echo "MISS  $name: wanted $wanted, got exit $status and '${verdict:-no verdict}'"
    misses=$((misses + 1))
}

expect good "$cases/good" pass "$cases/good_instances.tsv"
expect tile14 "$cases/tile14" pass "$cases/tile14_instances.tsv"
expect top14 "$cases/top14" pass "$cases/top14_instances.tsv"

folder=$(case_folder no_table)
rm "$folder/power/instances.tsv"
expect no_table "$folder" "instances.tsv is missing"

folder=$(case_folder no_leakage)
cp "$cases/instances_no_leakage.tsv" "$folder/power/instances.tsv"
expect no_leakage "$folder" "column leakage_w missing"

folder=$(case_folder unparsed)
cp "$cases/instances_unparsed.tsv" "$folder/power/instances.tsv"
expect unparsed "$folder" "not a number"

folder=$(case_folder row_sum)
cp "$cases/instances_row_sum.tsv" "$folder/power/instances.tsv"
expect row_sum "$folder" "do not add up to its total"

folder=$(case_folder unclassified)
cp "$cases/instances_unclassified.tsv" "$folder/power/instances.tsv"
expect unclassified "$folder" "cannot be classified"

folder=$(case_folder wrong_total)
cp "$cases/report_wrong_total.json" "$folder/report.json"
expect wrong_total "$folder" "power_mw is 9.290"

folder=$(case_folder other_def)
cp "$cases/report_other_def.json" "$folder/report.json"
expect other_def "$folder" "is not the DEF of this run"

# registers and gates renamed out of every group or row
folder=$(case_folder no_group)
rename "$folder" 'u_group0.g_slice[0].u_slice.shadow[0]$_DFF_P_' 'u_group0.g_slice[0].u_slice.mystery_q$_DFF_P_'
expect no_group "$folder" "matches no register group"

folder=$(case_folder tile_no_gate_group tile14)
rename "$folder" 'u_group0.g_slice[0].u_slice.u_upper_gate.u_icg' 'u_group0.g_slice[0].u_slice.u_extra_gate.u_icg'
expect tile_no_gate_group "$folder" "clock gate u_group0.g_slice[0].u_slice.u_extra_gate.u_icg"

folder=$(case_folder top_no_gate_row top14)
rename "$folder" 'u_record_fifo.g_ram[0].u_ram.u_read_gate.u_icg' 'u_record_fifo.u_extra_gate.u_icg'
expect top_no_gate_row "$folder" "matches no clock gate row of pmu_top"

if [ "$misses" -ne 0 ]; then
    echo "FAIL $misses power breakdown cases missed"
    exit 1
fi
echo "PASS every power breakdown case"

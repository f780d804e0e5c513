#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/power
work=${1:-$root/build/power/selftest}
misses=0

# case NAME: a copy of the good run folder, to be damaged by the caller
case_folder() {
    rm -rf "$work/$1"
    mkdir -p "$work"
    cp -r "$cases/good" "$work/$1"
    echo "$work/$1"
}

# expect NAME FOLDER WANTED: WANTED is pass, or a text that the FAIL line must hold
expect() {
    local name=$1 folder=$2 wanted=$3
    local output status verdict
    output=$(cd "$root" && timeout 120 python3 scripts/power_breakdown.py "$folder" \
        --liberty "$cases/cells.lib" --config "$cases/case.toml" 2>&1)
    status=$?
    verdict=$(printf '%s\n' "$output" | grep -E "^(PASS|FAIL)" | tail -n 1)
    if [ "$wanted" = pass ]; then
        if [ "$status" -eq 0 ] && [[ "$verdict" == PASS* ]]; then
            echo "ok    $name passes"
            return
        fi
    elif [ "$status" -eq 1 ] && [[ "$verdict" == FAIL*"$wanted"* ]]; then
        echo "ok    $name fails: ${verdict#FAIL }"
        return
    fi
    echo "MISS  $name: wanted $wanted, got exit $status and '${verdict:-no verdict}'"
    misses=$((misses + 1))
}

expect good "$cases/good" pass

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
expect wrong_total "$folder" "power_mw is 8.775"

folder=$(case_folder other_def)
cp "$cases/report_other_def.json" "$folder/report.json"
expect other_def "$folder" "is not the DEF of this run"

# a register renamed out of every group, with the run's DEF hash to match
folder=$(case_folder no_group)
sed -i 's/shadow\\\[0\\\]\$_DFF_P_/mystery_q$_DFF_P_/g' "$folder/final/case.def"
sed -i 's/shadow\[0\]\$_DFF_P_/mystery_q$_DFF_P_/' "$folder/power/instances.tsv"
digest=$(sha256sum "$folder/final/case.def" | cut -d' ' -f1)
sed -i -E "s/\"[0-9a-f]{64}\"/\"$digest\"/" "$folder/report.json"
expect no_group "$folder" "matches no register group"

if [ "$misses" -ne 0 ]; then
    echo "FAIL $misses power breakdown cases missed"
    exit 1
fi
echo "PASS every power breakdown case"

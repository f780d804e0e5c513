#!/usr/bin/env bash
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/build/checks/cases
mkdir -p "$cases"
if ! python3 "$root/tests/cases/checks/make_cases.py" "$cases" ${2:+--top-def "$2"}; then
    echo "FAIL the cases could not be written"
    exit 1
fi

tile_lef=$cases/pmu_tile.lef
misses=0
runs=0

# expect CHECK INPUT WANTED [ARGUMENT...]: WANTED is pass, or the word that the FAIL line must hold
expect() {
    local check=$1 input=$2 wanted=$3
    shift 3
    local output status verdict
    output=$(timeout 300 "$root/scripts/$check" "$input" "$@" 2>&1)
    status=$?
    verdict=$(printf '%s\n' "$output" | grep -E "^(PASS|FAIL)" | tail -n 1)
    runs=$((runs + 1))
    if [ "$wanted" = pass ]; then
        if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
            echo "ok    $check $(basename "$input") passes"
            return
        fi
    elif [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [[ " ${verdict%%:*} " == *" $wanted "* ]]; then
        echo "ok    $check $(basename "$input") fails on $wanted"
        return
    fi
    echo "MISS  $check $(basename "$input"): wanted $wanted, got exit $status and '${verdict:-no verdict}'"
    printf '%s\n' "$output" | grep -E "^(MISS|FAIL)" | sed 's/^/      /'
    misses=$((misses + 1))
}

# mentions CHECK INPUT TEXT [ARGUMENT...]: the output must hold TEXT
mentions() {
    local check=$1 input=$2 text=$3
    shift 3
    runs=$((runs + 1))
    if timeout 300 "$root/scripts/$check" "$input" "$@" 2>&1 | grep -qF "$text"; then
        echo "ok    $check $(basename "$input") says '$text'"
        return
    fi
    echo "MISS  $check $(basename "$input") does not say '$text'"
    misses=$((misses + 1))
}

# tile floorplan
expect check_tile_floorplan "$cases/tile_good.def" pass
for fault in outline utilization quadrants; do
    expect check_tile_floorplan "$cases/tile_$fault.def" "$fault"
done
for fault in notch_cell notch_wire notch_strap; do
    expect check_tile_floorplan "$cases/tile_$fault.def" notch
done
expect check_tile_floorplan "$cases/tile_keepout.def" keepouts
for fault in group_south_east group_west group_missing; do
    expect check_tile_floorplan "$cases/tile_$fault.def" groups
done
for fault in pin_side pin_unknown; do
    expect check_tile_floorplan "$cases/tile_$fault.def" pins
done
for fault in layer_pin layer_wire; do
    expect check_tile_floorplan "$cases/tile_$fault.def" layers
done
expect check_tile_floorplan "$cases/tile_good.def" layers --flow-config "$root/tests/cases/checks/router_above_m6.mk"
for fault in chain_broken chain_crossed not_stitched; do
    expect check_tile_floorplan "$cases/tile_$fault.def" chains
done
expect check_tile_floorplan "$cases/tile_chain_end.def" chain_ends
expect check_tile_floorplan "$cases/tile_truncated.def" read
expect check_tile_floorplan "$cases/tile_absent.def" read
mentions check_tile_floorplan "$cases/tile_not_stitched.def" "not stitched"

# tile spares
for fault in spare_none spare_few; do
    expect check_tile_floorplan "$cases/tile_$fault.def" spare_count
done
for fault in spare_incomplete spare_master; do
    expect check_tile_floorplan "$cases/tile_$fault.def" spare_clusters
done
expect check_tile_floorplan "$cases/tile_spare_output.def" spare_outputs
expect check_tile_floorplan "$cases/tile_spare_input.def" spare_inputs
expect check_tile_floorplan "$cases/tile_spare_tie_load.def" spare_ties
expect check_tile_floorplan "$cases/tile_spare_clock.def" spare_clock
for fault in spare_flop_si spare_flop_se spare_flop_chain; do
    expect check_tile_floorplan "$cases/tile_$fault.def" spare_scan
done
expect check_tile_floorplan "$cases/tile_spare_far.def" spare_reach
mentions check_tile_floorplan "$cases/tile_good.def" "FIGURE spare_clusters 22"
mentions check_tile_floorplan "$cases/tile_good.def" "FIGURE scan_flops 24"
FLOW_HOME= expect check_tile_floorplan "$cases/tile_good.def" read

# the first optional argument is a real placed tile, whose damaged copies must fail too
if [ -n "$1" ]; then
    damage=$root/tests/cases/checks/damage_def.py
    if python3 "$damage" "$1" "$cases/real_group.def" u_group6 0.1 0.25 \
        && python3 "$damage" "$1" "$cases/real_notch.def" u_group0 0.8 0.8; then
        expect check_tile_floorplan "$cases/real_group.def" groups
        expect check_tile_floorplan "$cases/real_notch.def" notch
    else
        echo "MISS  $1 could not be damaged"
        misses=$((misses + 1))
    fi
fi

# top floorplan
expect check_top_floorplan "$cases/top_good.def" pass --lef "$tile_lef" \
    --flow-config "$root/tests/cases/checks/router_above_m6.mk"
for fault in channel_tiles channel_rows; do
    expect check_top_floorplan "$cases/top_$fault.def" channels --lef "$tile_lef"
done
expect check_top_floorplan "$cases/top_orientation.def" orientation --lef "$tile_lef"
expect check_top_floorplan "$cases/top_rows_swapped.def" notches --lef "$tile_lef"
expect check_top_floorplan "$cases/top_missing_tile.def" tiles --lef "$tile_lef"
expect check_top_floorplan "$cases/top_sram_east.def" srams --lef "$tile_lef"
for fault in pin_side lane_side; do
    expect check_top_floorplan "$cases/top_$fault.def" pins --lef "$tile_lef"
done
expect check_top_floorplan "$cases/top_layer_wire.def" layers --lef "$tile_lef"
expect check_top_floorplan "$cases/top_chain_end.def" chain_ends --lef "$tile_lef"
expect check_top_floorplan "$cases/top_good.def" read

# top spares and revision field
expect check_top_floorplan "$cases/top_spare_few.def" spare_count --lef "$tile_lef"
expect check_top_floorplan "$cases/top_spare_clock.def" spare_clock --lef "$tile_lef"
expect check_top_floorplan "$cases/top_spare_reach_incomplete.def" spare_clusters --lef "$tile_lef"
mentions check_top_floorplan "$cases/top_good.def" "FIGURE spare_reach_clusters 1" --lef "$tile_lef"
expect check_top_floorplan "$cases/top_revision_both.def" revision_ties --lef "$tile_lef"
expect check_top_floorplan "$cases/top_revision_outside.def" revision_loads --lef "$tile_lef"
expect check_top_floorplan "$cases/top_revision_value.def" revision_value --lef "$tile_lef"
expect check_top_floorplan "$cases/top_revision_far.def" revision_placement --lef "$tile_lef"
mentions check_top_floorplan "$cases/top_good.def" "FIGURE revision 0x05" --lef "$tile_lef"

# used spares and a new revision
eco=$cases/top_eco.def
expect check_top_floorplan "$eco" pass --lef "$tile_lef" --used-spares "$cases/used_good.tsv" --revision 0x03
mentions check_top_floorplan "$eco" "FIGURE spare_used 3" --lef "$tile_lef" --used-spares "$cases/used_good.tsv"
mentions check_top_floorplan "$eco" "FIGURE spare_used_dff 1" --lef "$tile_lef" --used-spares "$cases/used_good.tsv"
for fault in spare_inputs spare_outputs; do
    expect check_top_floorplan "$eco" "$fault" --lef "$tile_lef" --revision 0x03
done
expect check_top_floorplan "$eco" revision_value --lef "$tile_lef" --used-spares "$cases/used_good.tsv"
expect check_top_floorplan "$cases/top_good.def" revision_value --lef "$tile_lef" --revision 0x03
expect check_top_floorplan "$cases/top_good.def" pass --lef "$tile_lef" --revision 0x05
expect check_top_floorplan "$cases/top_good.def" revision_value --lef "$tile_lef" --revision 0x100
expect check_top_floorplan "$cases/top_good.def" error --lef "$tile_lef" --revision 3
for list in absent not_spare tie; do
    expect check_top_floorplan "$eco" used_names --lef "$tile_lef" --used-spares "$cases/used_$list.tsv" --revision 0x03
done
expect check_top_floorplan "$cases/top_eco_unplaced.def" used_names --lef "$tile_lef" \
    --used-spares "$cases/used_good.tsv" --revision 0x03
expect check_top_floorplan "$eco" used_idle --lef "$tile_lef" --used-spares "$cases/used_idle.tsv" --revision 0x03
for list in twice unparsed no_name empty missing; do
    expect check_top_floorplan "$eco" used_list --lef "$tile_lef" --used-spares "$cases/used_$list.tsv" --revision 0x03
done
for fault in flop_scan flop_se; do
    expect check_top_floorplan "$cases/top_eco_$fault.def" spare_scan --lef "$tile_lef" \
        --used-spares "$cases/used_good.tsv" --revision 0x03
done

# the second and third are a real routed top and its tile's LEF, and the top's copy with used spares must
# pass with its list
if [ -n "$2" ]; then
    expect check_top_floorplan "$2" pass --lef "$3"
    real=$cases/real_top_eco.def
    expect check_top_floorplan "$real" pass --lef "$3" --used-spares "$cases/real_used.tsv" --revision 0x03
    expect check_top_floorplan "$real" spare_outputs --lef "$3" --revision 0x03
    expect check_top_floorplan "$real" revision_value --lef "$3" --used-spares "$cases/real_used.tsv"
    expect check_top_floorplan "$real" used_idle --lef "$3" --used-spares "$cases/real_used_idle.tsv" --revision 0x03
fi

# slvt share
expect check_slvt "$root/tests/cases/checks/slvt_good.v" pass
expect check_slvt "$root/tests/cases/checks/slvt_over.v" slvt
expect check_slvt "$cases/tile_good.def" pass
expect check_slvt "$cases/tile_slvt.def" slvt
expect check_slvt "$cases/tile_truncated.def" read
expect check_slvt "$root/tests/cases/checks/slvt_unparsed.v" read
FLOW_HOME= expect check_slvt "$cases/tile_good.def" read

if [ "$misses" -ne 0 ]; then
    echo "FAIL $misses of $runs cases"
    exit 1
fi
echo "PASS $runs cases"

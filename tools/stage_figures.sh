#!/bin/bash
# run time of a stage's steps, and the placer's last overflow, from the logs
set -euo pipefail
logs=$1
stage=$2
case $stage in
    floorplan) steps="2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn" ;;
    place) steps="3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp" ;;
    cts) steps="4_1_cts" ;;
    *) echo "stage_figures.sh: unknown stage $stage" >&2; exit 1 ;;
esac
total=0
for step in $steps; do
    line=$(grep -h '^Elapsed time:' "$logs/$step.log" | tail -1)
    [ -n "$line" ] || { echo "stage_figures.sh: no run time in $logs/$step.log" >&2; exit 1; }
    elapsed=$(sed -E 's/^Elapsed time: ([0-9:.]+).*/\1/' <<< "$line")
    seconds=$(awk -F: '{ s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; printf "%.0f", s }' <<< "$elapsed")
    total=$((total + seconds))
done
echo "seconds $total"
if [ "$stage" = place ]; then
    overflow=$(grep -h 'Final overflow' "$logs/3_3_place_gp.log" | tail -1 | grep -oE '[0-9.]+$')
    [ -n "$overflow" ] || { echo "stage_figures.sh: no final overflow in $logs/3_3_place_gp.log" >&2; exit 1; }
    echo "overflow $overflow"
fi

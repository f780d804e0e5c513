#!/bin/bash
# run time of a stage's steps, the placer's last overflow, and the routers'
# overflow and violations, from the logs
set -euo pipefail
logs=$1
stage=$2
case $stage in
    floorplan) steps="base/2_1_floorplan base/2_2_floorplan_macro base/2_3_floorplan_tapcell base/2_4_floorplan_pdn" ;;
    place) steps="base/3_1_place_gp_skip_io base/3_2_place_iop base/3_3_place_gp base/3_4_place_resized base/3_5_place_dp" ;;
    cts) steps="base/4_1_cts" ;;
    route) steps="base/5_1_grt base/5_2_route base/5_3_fillcell base/6_report" ;;
    final) steps="" ;;
    *) echo "stage_figures.sh: unknown stage $stage" >&2; exit 1 ;;
esac

seconds_of() {
    local line elapsed
    line=$(grep -h '^Elapsed time:' "$1" | tail -1)
    [ -n "$line" ] || { echo "stage_figures.sh: no run time in $1" >&2; exit 1; }
    elapsed=$(sed -E 's/^Elapsed time: ([0-9:.]+).*/\1/' <<< "$line")
    awk -F: '{ s = 0; for (i = 1; i <= NF; i++) s = s * 60 + $i; printf "%.0f", s }' <<< "$elapsed"
}

total=0
for step in $steps; do
    total=$((total + $(seconds_of "$logs/$step.log")))
done
if [ "$stage" = final ]; then
    total=$(cat "$logs/eco/seconds")
fi
echo "seconds $total"

case $stage in
    place)
        overflow=$(grep -h 'Final overflow' "$logs/base/3_3_place_gp.log" | tail -1 | grep -oE '[0-9.]+$')
        [ -n "$overflow" ] || { echo "stage_figures.sh: no final overflow in 3_3_place_gp.log" >&2; exit 1; }
        echo "overflow $overflow"
        ;;
    route)
        overflow=$(grep -hE '^Total +[0-9]' "$logs/base/5_1_grt.log" | tail -1 | awk '{ print $NF }')
        violations=$(grep -hE 'Number of violations = [0-9]+' "$logs/base/5_2_route.log" | tail -1 | sed -E 's/.* = ([0-9]+).*/\1/')
        [ -n "$overflow" ] && [ -n "$violations" ] || { echo "stage_figures.sh: no overflow or violation count in the route logs" >&2; exit 1; }
        echo "route_overflow $overflow"
        echo "drc_violations $violations"
        ;;
    final)
        # the ECO routes only where it repaired something
        violations=$({ grep -hE 'Number of violations = [0-9]+' "$logs/eco/eco.log" || true; } | tail -1 | sed -E 's/.* = ([0-9]+).*/\1/')
        echo "drc_violations ${violations:--}"
        ;;
esac

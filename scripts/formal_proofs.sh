#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/formal}
formal=$root/tests/cases/formal
jobs=4

for tool in sby yosys yosys-abc z3 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "MISS  $tool not found"
    echo "FORMAL FAIL"
    exit 1
  fi
done

mkdir -p "$work" || { echo "MISS  cannot create $work"; echo "FORMAL FAIL"; exit 1; }

# run NAME SBY TASK SECONDS EXPECT [FILE OLD NEW]
# run NAME SBY TASK SECONDS EXPECT --mutant FILE MODULE OLD NEW
# EXPECT is pass, or the label of the assertion that the variant must fail.
run() {
  local name=$1 sby_file=$2 task=$3 seconds=$4 expect=$5
  local folder=$work/$name
  local tree=$folder/tree
  local result=$folder/result
  local log=$folder/sby.out

  rm -rf "$folder"
  mkdir -p "$tree/tests/cases"
  cp -r "$root/rtl" "$root/model" "$tree/"
  cp -r "$formal" "$tree/tests/cases/"

  if [ $# -gt 5 ] && [ "$6" = --mutant ]; then
    # a renamed copy of the module with one change, beside the module as written
    if ! python3 - "$tree/$7" "$8" "$9" "${10}" "$tree/tests/cases/formal/mutant.sv" <<'PY'
import sys
path, module, old, new, copy = sys.argv[1:6]
text = open(path).read()
header = "module " + module + " "
if text.count(header) != 1 or text.count(old) != 1:
    sys.exit(1)
text = text.replace(header, "module " + module + "_mutant ").replace(old, new)
open(copy, "w").write(text)
PY
    then
      echo "MISS  $name mutant copy of $8 not made from $7" > "$result"
      return
    fi
  elif [ $# -gt 5 ]; then
    if ! python3 - "$tree/$6" "$7" "$8" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
    then
      echo "MISS  $name variant not applied to $6" > "$result"
      return
    fi
  fi

  local start=$SECONDS
  FORMAL_TREE=$tree timeout "$seconds" sby -f -d "$folder/job" "$tree/tests/cases/formal/$sby_file" "$task" > "$log" 2>&1
  local code=$?
  local elapsed=$((SECONDS - start))
  local done_line
  done_line=$(grep -E '\] DONE \(' "$log" | tail -n 1)

  if [ $code -eq 124 ]; then
    echo "MISS  $name timed out after $seconds s" > "$result"
  elif [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && [[ $done_line == *"DONE (PASS, rc=0)"* ]]; then
      echo "pass $elapsed" > "$result"
    else
      echo "MISS  $name ${done_line:-gave no result} (see $log)" > "$result"
    fi
  else
    if [[ $done_line == *"DONE (FAIL, rc=2)"* ]] && grep -qE "summary: +failed assertion [A-Za-z0-9_]+\.$expect " "$log"; then
      echo "fail $elapsed" > "$result"
    else
      echo "MISS  $name did not fail on $expect: ${done_line:-no result} (see $log)" > "$result"
    fi
  fi
}

start_job() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run "$@" &
}

# Longest first. Each time-out is three to five times the job's run time on
# an idle machine, since CI runs the proofs beside the mutant builds, which
# took the 444 s drain proof past 600 s.
start_job drain_bmc drain.sby bmc 2400 pass
start_job drain_reach drain.sby reach 1200 own_drain_reached
start_job drain_group_early drain.sby bmc 1200 ring_out_data_equal \
  rtl/pmu_tile_ring.sv "end else if (shift && stage_q == STAGE_WIDTH'(STAGES - 1)) begin" "end else if (send_own && stage_q == STAGE_WIDTH'(STAGES - 1)) begin"
start_job drain_group_late drain.sby bmc 1200 ring_out_data_equal \
  rtl/pmu_tile_ring.sv "stage_q == STAGE_WIDTH'(STAGES - 1)" "stage_q == STAGE_WIDTH'(STAGES)"
start_job drain_every_group_shifts drain.sby bmc 1200 ring_out_data_equal \
  rtl/pmu_tile_ring.sv "assign group_shift = group_q & {GROUPS{shift}};" "assign group_shift = {GROUPS{shift}};"

start_job upper_gate_prove upper_gate.sby prove 600 pass
start_job upper_gate_cover upper_gate.sby cover 600 pass
start_job upper_gate_no_load upper_gate.sby prove 600 upper_closed_hold \
  rtl/pmu_tile_slice.sv ".enable(carry | load_q | rst)" ".enable(carry | rst)"
start_job upper_gate_no_reset upper_gate.sby prove 600 upper_closed_hold \
  rtl/pmu_tile_slice.sv ".enable(carry | load_q | rst)" ".enable(carry | load_q)"
start_job upper_gate_no_carry upper_gate.sby prove 600 upper_closed_hold \
  rtl/pmu_tile_slice.sv ".enable(carry | load_q | rst)" ".enable(load_q | rst)"
start_job upper_gate_carry_at_ff upper_gate.sby prove 600 upper_closed_hold \
  rtl/pmu_tile_slice.sv ".enable(carry | load_q | rst)" ".enable((&count[7:0]) | load_q | rst)"

start_job sram_gates_prove record_ram.sby prove 900 pass
start_job sram_gates_cover record_ram.sby cover 900 pass
start_job sram_write_on_read_enable record_ram.sby prove 900 write_gate_memory \
  rtl/pmu_record_ram.sv ".enable(write_enable | ~rst_n)" ".enable(read_enable | ~rst_n)"
start_job sram_read_without_read_enable record_ram.sby prove 900 read_gate_data \
  rtl/pmu_record_ram.sv ".enable(read_enable | ~rst_n)" ".enable(~rst_n)"

# survivors of the top's mutant check that change nothing, each proved equal
# to the module as written, and a change of the same value that must fail
load_value=$'      low_byte <= 8\'(inc);\n      wrap <= 1\'b0;'
reset_value=$'      low_byte <= \'0;\n      wrap <= 1\'b0;'
start_job mutant_wrap_load counter_equal.sby prove 300 pass \
  --mutant rtl/pmu_counter.sv pmu_counter "$load_value" "$load_value"
start_job mutant_wrap_load_set counter_equal.sby prove 300 wrap_equal \
  --mutant rtl/pmu_counter.sv pmu_counter "$load_value" "${load_value/1\'b0/1\'b1}"
start_job mutant_wrap_reset counter_equal.sby prove 300 pass \
  --mutant rtl/pmu_counter.sv pmu_counter "$reset_value" "$reset_value"
start_job mutant_wrap_reset_set counter_equal.sby prove 300 wrap_equal \
  --mutant rtl/pmu_counter.sv pmu_counter "$reset_value" "${reset_value/1\'b0/1\'b1}"
start_job mutant_write_reset record_ram_equal.sby prove 900 pass \
  --mutant rtl/pmu_record_ram.sv pmu_record_ram ".enable(write_enable | ~rst_n)" ".enable(write_enable | rst_n)"
start_job mutant_write_on_read record_ram_equal.sby prove 900 memory_equal \
  --mutant rtl/pmu_record_ram.sv pmu_record_ram ".enable(write_enable | ~rst_n)" ".enable(read_enable | ~rst_n)"

wait

# one line for each proof and each variant
status=0
report() {
  local line
  line=$(cat "$work/$1/result" 2> /dev/null) || line="MISS  $1 left no result"
  case $line in
    pass*) [ "$3" = pass ] && echo "ok    $2 proven" || { echo "MISS  $2 unexpected result"; status=1; } ;;
    fail*) [ "$3" != pass ] && echo "ok    $2 fails on $3 as it must" || { echo "MISS  $2 unexpected result"; status=1; } ;;
    *) echo "$line"; status=1 ;;
  esac
}

both() {
  local a b
  a=$(cat "$work/$1/result" 2> /dev/null) || a="MISS  $1 left no result"
  b=$(cat "$work/$2/result" 2> /dev/null) || b="MISS  $2 left no result"
  if [[ $a == pass* && $b == pass* ]]; then
    echo "ok    $3 proven"
  else
    [[ $a == pass* ]] || echo "$a"
    [[ $b == pass* ]] || echo "$b"
    status=1
  fi
}

both upper_gate_prove upper_gate_cover upper_gate
report upper_gate_no_load upper_gate no_load
report upper_gate_no_reset upper_gate no_reset
report upper_gate_no_carry upper_gate no_carry
report upper_gate_carry_at_ff upper_gate carry_at_ff
both sram_gates_prove sram_gates_cover sram_gates
report sram_write_on_read_enable sram_gates write_on_read_enable
report sram_read_without_read_enable sram_gates read_without_read_enable
report_reach() {
  local a b
  a=$(cat "$work/drain_bmc/result" 2> /dev/null) || a="MISS  drain_bmc left no result"
  b=$(cat "$work/drain_reach/result" 2> /dev/null) || b="MISS  drain_reach left no result"
  if [[ $a == pass* && $b == fail* ]]; then
    echo "ok    drain_by_group_26_cycles proven"
  else
    [[ $a == pass* ]] || echo "$a"
    [[ $b == fail* ]] || echo "$b"
    status=1
  fi
}

report mutant_wrap_load mutant_wrap_load_equal pass
report mutant_wrap_load_set mutant_wrap_load_equal wrap_on_load_set
report mutant_wrap_reset mutant_wrap_reset_equal pass
report mutant_wrap_reset_set mutant_wrap_reset_equal wrap_in_reset_set
report mutant_write_reset mutant_write_gate_reset_equal pass
report mutant_write_on_read mutant_write_gate_reset_equal write_on_read_enable
report_reach
report drain_group_early drain_by_group_26_cycles group_early
report drain_group_late drain_by_group_26_cycles group_late
report drain_every_group_shifts drain_by_group_26_cycles every_group_shifts

if [ $status -eq 0 ]; then
  echo "FORMAL PASS"
  exit 0
fi
echo "FORMAL FAIL"
exit 1

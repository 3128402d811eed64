#!/usr/bin/env bash
# Macro clock gating of revision 3
set -uo pipefail

fail() {
  echo "check-gating: FAIL, $*"
  exit 1
}

for name in SIM_RUN SIM_NO_ASSERTIONS SIM_ASSERTION_FAILED SRC WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
checker=tests/gating/wge_gating_check.sv
binds=tests/gating/wge_gating_bind.sv
design=design_rev3.json
limit=${GATING_TIMEOUT:-900}
for file in "$SRC/rtl/files.f" "$checker" "$binds" tests/gating/gate_open.patch tests/gating/enable_late.patch "$design"; do
  [ -f "$file" ] || fail "no $file"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
  || fail "no clock period in $design"
rm -rf "$WORK"
mkdir -p "$WORK"

tiles="u_act_tile0.u_macro.clk u_act_tile1.u_macro.clk u_err_tile0.u_macro.clk u_err_tile1.u_macro.clk"
banks=""
for bank in 0 1 2 3; do
  banks="$banks u_grad_bank$bank.u_macro.wclk u_grad_bank$bank.u_macro.rclk"
done
pins="$tiles $banks u_quant_rf.u_macro.wclk u_quant_rf.u_macro.rclk"

# List a source tree's models, RTL, model and bench
sources() {
  local tree=$1
  ls "$tree"/rtl/models/*.sv
  sed "s|^|$tree/|" "$tree/rtl/files.f"
  echo "$tree/model/wge_model_pkg.sv" "$tree/tb/wge_tb_pkg.sv" "$tree/tb/dammam_wge_tb.sv"
}

# Run the bench on a tree into a log, leaving the exit status in $status. The options after the log
# go to the simulator, and the check is bound unless 'unbound' comes first.
simulate() {
  local label=$1 tree=$2 log=$3 start
  local check=("$checker" "$binds")
  shift 3
  if [ "${1:-}" = unbound ]; then
    check=()
    shift
  fi
  echo "check-gating: $label: $* on $tree"
  start=$EPOCHREALTIME
  timeout "$limit" $SIM_RUN --top dammam_wge_tb $(sources "$tree") "${check[@]}" "$@" +period_ns="$period" \
    > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$EPOCHREALTIME" 'BEGIN { printf "%.1f", stop - start }')
  [ "$status" -ne 124 ] || echo "check-gating: $label: timed out after $limit s"
  echo "check-gating: $label: exit status $status in $seconds s"
}

# Read the checker's count lines into counts[pin]="cycles unknown accesses edges mismatches"
declare -A counts
read_counts() {
  local log=$1 line pin total=0
  counts=()
  while read -r line; do
    total=$((total + 1))
    if [[ $line =~ ^gating:\ pin\ ([^ ]+)\ cycles\ ([0-9]+)\ unknown\ ([0-9]+)\ accesses\ ([0-9]+)\ edges\ ([0-9]+)\ mismatches\ ([0-9]+)$ ]]; then
      pin=${BASH_REMATCH[1]}
      [ -z "${counts[$pin]:-}" ] || { echo "two count lines for $pin"; return 1; }
      counts[$pin]="${BASH_REMATCH[2]} ${BASH_REMATCH[3]} ${BASH_REMATCH[4]} ${BASH_REMATCH[5]} ${BASH_REMATCH[6]}"
    else
      echo "unread count line '$line'"
      return 1
    fi
  done < <(grep '^gating: pin' "$log")
  [ "$total" -gt 0 ] || { echo "no count from the check, so it was not bound"; return 1; }
  for pin in $pins; do
    [ -n "${counts[$pin]:-}" ] || { echo "no count for $pin"; return 1; }
  done
  [ "${#counts[@]}" -eq "$(wc -w <<< "$pins")" ] || { echo "${#counts[@]} pins counted, not $(wc -w <<< "$pins")"; return 1; }
}

# Judge a clean run: the bench passes, no assertion fails and every pin was judged without a mismatch
judge_clean() {
  local log=$1 pin cycles unknown accesses edges mismatches first=""
  ! grep -q 'gating: FAIL' "$log" || { grep -m1 'gating: FAIL' "$log" | sed 's/^.*gating: //'; return 1; }
  [ "$status" -eq 0 ] || { echo "simulator exit status $status"; return 1; }
  grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" || { echo "no BENCH PASS"; return 1; }
  ! grep -q "$SIM_ASSERTION_FAILED" "$log" || { echo "an assertion failed"; return 1; }
  read_counts "$log" || return 1
  for pin in $pins; do
    read -r cycles unknown accesses edges mismatches <<< "${counts[$pin]}"
    [ "$cycles" -gt "$unknown" ] || { echo "$pin: no cycle judged in $cycles"; return 1; }
    [ "$mismatches" -eq 0 ] || { echo "$pin: $mismatches mismatches"; return 1; }
    [ -z "$first" ] || [ "$cycles" -eq "$first" ] || { echo "$pin: $cycles cycles, other pins $first"; return 1; }
    first=$cycles
  done
  echo "${#counts[@]} pins, $first cycles each, no mismatch"
}

# Print a clean run's counts as a table
print_counts() {
  local pin cycles unknown accesses edges mismatches
  printf '  %-28s %8s %8s %9s %8s\n' pin cycles unknown accesses edges
  for pin in $pins; do
    read -r cycles unknown accesses edges mismatches <<< "${counts[$pin]}"
    printf '  %-28s %8d %8d %9d %8d\n' "$pin" "$cycles" "$unknown" "$accesses" "$edges"
  done
}

# Judge a mutant run: the check fails on exactly the pins that the mutant touches
judge_mutant() {
  local log=$1 expected=$2 failing pin
  [ "$status" -ne 0 ] && [ "$status" -ne 124 ] || { echo "simulator exit status $status"; return 1; }
  read_counts "$log" || return 1
  failing=$(sed -n 's/^.*gating: FAIL \([^ :]*\)[ :].*$/\1/p' "$log" | sort -u | tr '\n' ' ')
  [ "$failing" = "$(tr ' ' '\n' <<< "$expected" | sed '/^$/d' | sort | tr '\n' ' ')" ] \
    || { echo "failing pins '$failing', expected '$expected'"; return 1; }
  for pin in $expected; do
    grep -m1 "gating: FAIL $pin cycle" "$log" | sed 's/^.*gating: /  /'
  done
}

# Run the workload and a stall run with the check bound
for run in "workload:+test=workload" "stalls:+test=stalls +seed=1"; do
  label=${run%%:*}
  log=$WORK/$label.log
  simulate "$label" "$SRC" "$log" ${run#*:}
  verdict=$(judge_clean "$log") || fail "$label: $verdict (see $log)"
  echo "check-gating: $label: $verdict"
  read_counts "$log" || fail "$label: counts unread"
  print_counts
  [ "$label" = workload ] || continue

  # Write the workload's counts for the power estimate
  table=$WORK/workload_counts.tsv
  printf 'pin\tcycles\taccesses\tedges\n' > "$table"
  total_accesses=0
  total_edges=0
  for pin in $pins; do
    read -r cycles unknown accesses edges mismatches <<< "${counts[$pin]}"
    printf '%s\t%d\t%d\t%d\n' "$pin" "$cycles" "$accesses" "$edges" >> "$table"
    total_accesses=$((total_accesses + accesses))
    total_edges=$((total_edges + edges))
  done
  printf 'total\t%d\t%d\t%d\n' "$cycles" "$total_accesses" "$total_edges" >> "$table"
  workload_cycles=$cycles
  echo "check-gating: workload: $cycles core cycles at $period ns, $total_edges macro clock edges on 14 pins" \
    "against $((14 * cycles)) ungated, counts in $table"
done

# Run the workload without the binds, which the counts must refuse
log=$WORK/unbound.log
simulate unbound "$SRC" "$log" unbound +test=workload
if verdict=$(judge_clean "$log"); then
  fail "unbound: a run without the check passed: $verdict"
fi
echo "check-gating: unbound: fails as it must: $verdict"

# Run each mutant without assertions, so that only the check can fail it
for mutant in gate_open enable_late; do
  tree=$WORK/$mutant
  cp -r "$SRC" "$tree"
  patch -s -p1 -d "$tree" --no-backup-if-mismatch < "tests/gating/$mutant.patch" || fail "$mutant.patch does not apply"
  [ "$mutant" = gate_open ] && expected=u_quant_rf.u_macro.wclk || expected=$tiles
  log=$WORK/$mutant.log
  simulate "$mutant" "$tree" "$log" $SIM_NO_ASSERTIONS +test=workload
  verdict=$(judge_mutant "$log" "$expected") || fail "mutant $mutant survives: $verdict (see $log)"
  bench=$(grep -m1 -o '^BENCH [A-Z]*' "$log" || echo "no bench verdict")
  echo "check-gating: mutant $mutant: killed by the check on $(wc -w <<< "$expected") of 14 pins, bench says $bench"
  echo "$verdict"
done

echo "check-gating: workload $workload_cycles cycles, see $WORK/workload_counts.tsv"
echo "check-gating: PASS"

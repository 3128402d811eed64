#!/usr/bin/env bash
# Both resets across a waiting core read
set -uo pipefail

fail() {
  echo "crossing_resets: FAIL, $*"
  exit 1
}

# Check the inputs
for name in SIM_RUN MENDED UNMENDED WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
bench=tests/crossing/apb_regs_resets_tb.sv
limit=${CROSSING_TIMEOUT:-300}
periods="1.052 2.000 3.000 4.000 5.000 5.003 7.000 10.000 20.011"
[ -f "$bench" ] || fail "no $bench"
for tree in "$MENDED" "$UNMENDED"; do
  for file in rtl/wge_apb_regs.sv rtl/wge_sync.sv rtl/wge_clock_gate.sv rtl/models/ICGx2_ASAP7_75t_L.sv; do
    [ -f "$tree/$file" ] || fail "no $tree/$file"
  done
done
if cmp -s "$MENDED/rtl/wge_apb_regs.sv" "$UNMENDED/rtl/wge_apb_regs.sv"; then
  fail "$MENDED and $UNMENDED hold the same wge_apb_regs"
fi

rm -rf "$WORK"
mkdir -p "$WORK"

# List a tree's register block with the synchronizer, the clock gate and the cell models
sources() {
  local tree=$1
  ls "$tree"/rtl/models/*.sv
  echo "$tree/rtl/wge_sync.sv" "$tree/rtl/wge_clock_gate.sv" "$tree/rtl/wge_apb_regs.sv"
}

# Run the testbench on a tree into a log, leaving the exit status in $status
simulate() {
  local label=$1 tree=$2 log=$3 start seconds
  echo "crossing_resets: $label: $tree/rtl/wge_apb_regs.sv"
  start=$EPOCHREALTIME
  timeout "$limit" $SIM_RUN --top apb_regs_resets_tb $(sources "$tree") "$bench" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$EPOCHREALTIME" 'BEGIN { printf "%.1f", stop - start }')
  echo "crossing_resets: $label: exit status $status in $seconds s"
}

# Read the progress lines of a log into $points, $wrong, $refused and $hangs, summed over the periods,
# and $failing, the periods with wrong values. A log that cannot be read leaves the reason in $reason.
read_sweeps() {
  local label=$1 log=$2 line period seen="" total
  reason=""
  points=0
  wrong=0
  refused=0
  hangs=0
  failing=""
  while read -r line; do
    if [[ $line =~ \]\ core_clk\ ([0-9.]+)\ ns:\ ([0-9]+)\ points,\ ([0-9]+)\ wrong,\ ([0-9]+)\ refused,\ ([0-9]+)\ hangs$ ]]; then
      period=${BASH_REMATCH[1]}
      seen="$seen $period"
      [ "${BASH_REMATCH[2]}" -gt 0 ] || { reason="no points at core_clk $period ns"; return 1; }
      points=$((points + BASH_REMATCH[2]))
      wrong=$((wrong + BASH_REMATCH[3]))
      refused=$((refused + BASH_REMATCH[4]))
      hangs=$((hangs + BASH_REMATCH[5]))
      [ "${BASH_REMATCH[3]}" -eq 0 ] || failing="$failing, ${BASH_REMATCH[3]} at $period ns"
      echo "crossing_resets: $label: ${line#*] }"
    else
      reason="unread progress line '$line'"
      return 1
    fi
  done < <(grep -E '\] core_clk [0-9.]+ ns: [0-9]+ points' "$log")
  [ "${seen# }" = "$periods" ] || { reason="core_clk periods '${seen# }' in the log, not '$periods'"; return 1; }
  total=$(sed -n "s/.*\] $(wc -w <<< "$periods") core_clk periods: \([0-9]*\) points, \([0-9]*\) wrong, \([0-9]*\) refused, \([0-9]*\) hangs\$/\1 \2 \3 \4/p" "$log")
  [ -n "$total" ] || { reason="no summary line in the log"; return 1; }
  if [ "$total" != "$points $wrong $refused $hangs" ]; then
    reason="summary '$total' differs from the periods' sum"
    return 1
  fi
  failing=${failing#, }
}

# Run the mended module, which must pass every point
log=$WORK/mended.log
simulate mended "$MENDED" "$log"
[ "$status" -ne 124 ] || fail "the run on $MENDED timed out after $limit s"
[ "$status" -eq 0 ] || fail "the run on $MENDED ended with exit status $status, see $log"
[ "$(grep '^CROSSING ' "$log" | tail -1)" = "CROSSING PASS" ] || fail "no CROSSING PASS from $MENDED, see $log"
! grep -q 'error:' "$log" || fail "the run on $MENDED failed, see $log: $(grep -m1 'error:' "$log")"
read_sweeps mended "$log" || fail "mended: $reason, see $log"
[ "$wrong" -eq 0 ] && [ "$hangs" -eq 0 ] || fail "mended: $wrong wrong and $hangs hangs, see $log"
mended_points=$points
echo "crossing_resets: mended: pass, $points points, $refused refused"

# Run the unmended module, which must fail on wrong values alone
log=$WORK/unmended.log
simulate unmended "$UNMENDED" "$log"
[ "$status" -ne 124 ] || fail "the run on $UNMENDED timed out after $limit s"
[ "$status" -le 1 ] || fail "the run on $UNMENDED crashed with exit status $status, see $log"
verdict=$(grep '^CROSSING ' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from the run on $UNMENDED, see $log"
[ "$verdict" = "CROSSING FAIL" ] || fail "the sweep passes on $UNMENDED, see $log"
[ "$status" -eq 1 ] || fail "the run on $UNMENDED fails with exit status $status, see $log"
read_sweeps unmended "$log" || fail "unmended: $reason, see $log"
[ "$hangs" -eq 0 ] || fail "unmended: $hangs hangs, not only wrong values, see $log"
[ "$wrong" -gt 0 ] || fail "unmended: no wrong values, see $log"
first=$(grep -m1 'error:' "$log" | sed 's/^\[[^]]*\] //')
grep 'error:' "$log" | grep -qv ': ACC_CYCLES returns [0-9a-f]*' &&
  fail "unmended: failures other than wrong values, see $log: $(grep 'error:' "$log" | grep -v ': ACC_CYCLES returns' | head -1)"
echo "crossing_resets: unmended: fails as expected, $wrong wrong values ($failing), the first: $first"

echo "crossing_resets: PASS, $mended_points points pass on $MENDED and $UNMENDED returns $wrong wrong values"

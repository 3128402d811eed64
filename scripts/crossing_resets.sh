#!/usr/bin/env bash
# Both resets across the register crossing
set -uo pipefail

fail() {
  echo "crossing_resets: FAIL, $*"
  exit 1
}

# Check the inputs
for name in SIM_RUN MENDED UNMENDED FIRST_MEND_PATCHES WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
bench=tests/crossing/apb_regs_resets_tb.sv
limit=${CROSSING_TIMEOUT:-300}
periods="1.052 2.000 3.000 4.000 5.000 5.003 7.000 10.000 20.011"
bursts=("APB resets in quick succession" "APB and core resets mixed")
block_files="rtl/wge_apb_regs.sv rtl/wge_sync.sv rtl/wge_clock_gate.sv rtl/models/ICGx2_ASAP7_75t_L.sv"
[ -f "$bench" ] || fail "no $bench"
[ -d rtl ] || fail "no rtl/ in $PWD"
for patch in $FIRST_MEND_PATCHES; do
  [ -f "$patch" ] || fail "no $patch"
done
for tree in "$MENDED" "$UNMENDED"; do
  for file in $block_files; do
    [ -f "$tree/$file" ] || fail "no $tree/$file"
  done
done
if cmp -s "$MENDED/rtl/wge_apb_regs.sv" "$UNMENDED/rtl/wge_apb_regs.sv"; then
  fail "$MENDED and $UNMENDED hold the same wge_apb_regs"
fi

rm -rf "$WORK"
mkdir -p "$WORK"

# Build revision 3's RTL with the first mend, which keeps the flush as a level
first=$WORK/first_mend
mkdir -p "$first"
cp -r rtl "$first/"
for patch in $FIRST_MEND_PATCHES; do
  patch -s -p1 -d "$first" --no-backup-if-mismatch < "$patch" || fail "$patch does not apply"
done
for file in $block_files; do
  [ -f "$first/$file" ] || fail "no $first/$file"
done
for tree in "$MENDED" "$UNMENDED"; do
  if cmp -s "$first/rtl/wge_apb_regs.sv" "$tree/rtl/wge_apb_regs.sv"; then
    fail "the first mend's wge_apb_regs is the same as that of $tree"
  fi
done
echo "crossing_resets: first mend: $(wc -w <<< "$FIRST_MEND_PATCHES") patches applied in $first"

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

# Read the progress lines of one sweep of a log into $points, $wrong, $refused and $hangs, summed over the
# periods, and $failing, the periods with wrong values. The sweep is named as in its lines, or empty for
# the single APB reset across a waiting read. A log that cannot be read leaves the reason in $reason.
read_sweep() {
  local label=$1 log=$2 sweep=$3 line period seen="" total name pattern summary
  name=${sweep:+, $sweep}
  pattern="\] core_clk ([0-9.]+) ns$name: ([0-9]+) points, ([0-9]+) wrong, ([0-9]+) refused, ([0-9]+) hangs$"
  summary="\] $(wc -w <<< "$periods") core_clk periods$name: ([0-9]+) points, ([0-9]+) wrong, ([0-9]+) refused, ([0-9]+) hangs$"
  reason=""
  points=0
  wrong=0
  refused=0
  hangs=0
  failing=""
  while read -r line; do
    if [[ $line =~ $pattern ]]; then
      period=${BASH_REMATCH[1]}
      seen="$seen $period"
      [ "${BASH_REMATCH[2]}" -gt 0 ] || { reason="no points${name} at core_clk $period ns"; return 1; }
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
  done < <(grep -F "ns$name: " "$log" | grep -E '\] core_clk [0-9.]+ ns[^:]*: [0-9]+ points')
  [ "${seen# }" = "$periods" ] || { reason="core_clk periods '${seen# }'${name} in the log, not '$periods'"; return 1; }
  total=$(grep -E "$summary" "$log" | tail -1)
  [[ $total =~ $summary ]] || { reason="no summary line${name} in the log"; return 1; }
  if [ "${BASH_REMATCH[*]:1}" != "$points $wrong $refused $hangs" ]; then
    reason="summary${name} '${BASH_REMATCH[*]:1}' differs from the periods' sum"
    return 1
  fi
  failing=${failing#, }
}

# Read every sweep of a log, each into counts named after it: single, quick and mixed
read_sweeps() {
  local label=$1 log=$2 line kinds=single
  while read -r line; do
    reason="progress line of an unknown sweep '$line'"
    return 1
  done < <(grep -E '\] ([0-9]+ )?core_clk (periods|[0-9.]+ ns), [^:]*: [0-9]+ points' "$log" |
             grep -vF -e "ns, ${bursts[0]}: " -e "ns, ${bursts[1]}: " -e "periods, ${bursts[0]}: " -e "periods, ${bursts[1]}: ")
  read_sweep "$label" "$log" "" || return 1
  single=($points $wrong $refused $hangs)
  single_failing=$failing
  read_sweep "$label" "$log" "${bursts[0]}" || return 1
  quick=($points $wrong $refused $hangs)
  quick_failing=$failing
  read_sweep "$label" "$log" "${bursts[1]}" || return 1
  mixed=($points $wrong $refused $hangs)
  mixed_failing=$failing
}

# Print how much longer the first read after the last APB reset takes than reads with no reset near it,
# for each period of a log
read_latency() {
  local label=$1 log=$2 line seen="" pattern
  pattern='\] core_clk ([0-9.]+) ns: first read after the last APB reset takes up to ([0-9.]+) ns, (-?[0-9.]+) ns beyond the longest with no reset near it \(([0-9.]+) ns\), or (-?[0-9.]+) apb_clk or (-?[0-9.]+) core_clk cycles$'
  reason=""
  while read -r line; do
    if [[ $line =~ $pattern ]]; then
      seen="$seen ${BASH_REMATCH[1]}"
      echo "crossing_resets: $label: core_clk ${BASH_REMATCH[1]} ns, first read after the last APB reset: up to ${BASH_REMATCH[2]} ns, ${BASH_REMATCH[3]} ns beyond the ${BASH_REMATCH[4]} ns of reads with no reset near it, ${BASH_REMATCH[5]} apb_clk or ${BASH_REMATCH[6]} core_clk cycles"
    else
      reason="unread latency line '$line'"
      return 1
    fi
  done < <(grep -F 'first read after the last APB reset' "$log")
  [ "${seen# }" = "$periods" ] || { reason="latency of core_clk periods '${seen# }' in the log, not '$periods'"; return 1; }
}

# Match a wrong value, which names the register read and what it returned
wrong_value=': (STATUS|TILES|ACC_CYCLES) returns [0-9a-f]{8}(, the value of [A-Z_]+)?$'

# Run the mended module, which must pass every point
log=$WORK/mended.log
simulate mended "$MENDED" "$log"
[ "$status" -ne 124 ] || fail "the run on $MENDED timed out after $limit s"
[ "$status" -eq 0 ] || fail "the run on $MENDED ended with exit status $status, see $log"
[ "$(grep '^CROSSING ' "$log" | tail -1)" = "CROSSING PASS" ] || fail "no CROSSING PASS from $MENDED, see $log"
! grep -q 'error:' "$log" || fail "the run on $MENDED failed, see $log: $(grep -m1 'error:' "$log")"
read_sweeps mended "$log" || fail "mended: $reason, see $log"
for counts in "${single[*]}" "${quick[*]}" "${mixed[*]}"; do
  read -r points wrong refused hangs <<< "$counts"
  [ "$wrong" -eq 0 ] && [ "$hangs" -eq 0 ] || fail "mended: $wrong wrong and $hangs hangs in a sweep, see $log"
done
read_latency mended "$log" || fail "mended: $reason, see $log"
mended_points="${single[0]}, ${quick[0]} and ${mixed[0]}"
echo "crossing_resets: mended: pass, $mended_points points in the three sweeps, ${single[2]} and ${mixed[2]} refused with a core reset"

# Run a module that must fail on wrong values alone, with no hang
run_failing() {
  local label=$1 tree=$2 log=$3 verdict others
  simulate "$label" "$tree" "$log"
  [ "$status" -ne 124 ] || fail "the run on $tree timed out after $limit s"
  [ "$status" -le 1 ] || fail "the run on $tree crashed with exit status $status, see $log"
  verdict=$(grep '^CROSSING ' "$log" | tail -1)
  [ -n "$verdict" ] || fail "no verdict from the run on $tree, see $log"
  [ "$verdict" = "CROSSING FAIL" ] || fail "the sweeps pass on $tree, see $log"
  [ "$status" -eq 1 ] || fail "the run on $tree fails with exit status $status, see $log"
  read_sweeps "$label" "$log" || fail "$label: $reason, see $log"
  [ $((single[3] + quick[3] + mixed[3])) -eq 0 ] || fail "$label: hangs, not only wrong values, see $log"
  grep -q 'error:' "$log" || fail "$label: no failure line, see $log"
  others=$(grep 'error:' "$log" | grep -vE "$wrong_value" | head -1)
  [ -z "$others" ] || fail "$label: failures other than wrong values, see $log: $others"
  first_error=$(grep -m1 'error:' "$log" | sed 's/^\[[^]]*\] //')
}

# Run revision 2's module, which must return wrong values after a single APB reset
log=$WORK/unmended.log
run_failing unmended "$UNMENDED" "$log"
[ "${single[1]}" -gt 0 ] || fail "unmended: no wrong values after a single APB reset, see $log"
echo "crossing_resets: unmended: fails as expected, ${single[1]} wrong values after a single APB reset ($single_failing), ${quick[1]} in quick succession and ${mixed[1]} mixed, the first: $first_error"
unmended_wrong=${single[1]}

# Run the first mend's module, which must pass a single APB reset and return wrong values in quick succession
log=$WORK/first_mend.log
run_failing "first mend" "$first" "$log"
[ "${single[1]}" -eq 0 ] || fail "first mend: ${single[1]} wrong values after a single APB reset, see $log"
[ "${quick[1]}" -gt 0 ] || fail "first mend: no wrong values with APB resets in quick succession, see $log"
echo "crossing_resets: first mend: fails as expected, ${quick[1]} wrong values with APB resets in quick succession ($quick_failing) and ${mixed[1]} mixed (${mixed_failing:-none}), the first: $first_error"

echo "crossing_resets: PASS, $mended_points points pass on $MENDED, $UNMENDED returns $unmended_wrong wrong values after a single APB reset and the first mend ${quick[1]} in quick succession"

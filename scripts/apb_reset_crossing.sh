#!/usr/bin/env bash
# APB resets across core reads
set -uo pipefail

fail() {
  echo "apb_reset_crossing: FAIL, $*"
  exit 1
}

# Check the inputs
for name in SIM_RUN SRC WORK UNMENDED_PATCHES FIRST_MEND_PATCHES; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
design=design_rev3.json
limit=${APB_RESET_TIMEOUT:-600}
burst_periods="7.001 10.007"
for file in "$SRC/rtl/files.f" "$SRC/tb/dammam_wge_tb.sv" $UNMENDED_PATCHES $FIRST_MEND_PATCHES "$design"; do
  [ -f "$file" ] || fail "no $file"
done
for folder in rtl model tb; do
  [ -d "$folder" ] || fail "no $folder/ in $PWD"
done

# Read the core clock period and the apb_reset run of the design file
read -r period run < <(python3 - "$design" 2>/dev/null <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
[period] = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
[run] = [entry.split() for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=apb_reset"]
if not period > 0:
    sys.exit(1)
print(period, *run)
PY
)
[ -n "${period:-}" ] && [ -n "${run:-}" ] || fail "no core_clk period or apb_reset run in $design"

rm -rf "$WORK"
mkdir -p "$WORK"

# List a source tree's models, RTL, model and bench
sources() {
  local tree=$1
  ls "$tree"/rtl/models/*.sv
  sed "s|^|$tree/|" "$tree/rtl/files.f"
  echo "$tree/model/wge_model_pkg.sv" "$tree/tb/wge_tb_pkg.sv" "$tree/tb/dammam_wge_tb.sv"
}

# Run a bench run on a tree into a log, leaving the exit status in $status
simulate() {
  local label=$1 tree=$2 log=$3 plusargs=$4 start
  echo "apb_reset_crossing: $label: $plusargs +period_ns=$period on $tree"
  start=$EPOCHREALTIME
  timeout "$limit" $SIM_RUN --top dammam_wge_tb $(sources "$tree") $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$EPOCHREALTIME" 'BEGIN { printf "%.1f", stop - start }')
  echo "apb_reset_crossing: $label: exit status $status in $seconds s"
}

# Print the passed and checked points of the crossing sweeps in a log, or why they cannot be counted
sweep_points() {
  local log=$1 line sweeps=0 passed=0 points=0 total
  while read -r line; do
    if [[ $line =~ APB\ reset\ of\ [23]\ cycles\ across\ .*:\ ([0-9]+)\ of\ ([0-9]+)\ falls ]]; then
      sweeps=$((sweeps + 1))
      passed=$((passed + BASH_REMATCH[1]))
      points=$((points + BASH_REMATCH[2]))
    else
      echo "unread sweep line '$line'"
      return 1
    fi
  done < <(grep 'APB reset of [0-9]* cycles across' "$log")
  [ "$sweeps" -eq 4 ] || { echo "$sweeps crossing sweeps in the log, not 4"; return 1; }
  total=$(sed -n 's/.*APB reset crossing: \([0-9]*\) points checked.*/\1/p' "$log")
  [ -n "$total" ] || { echo "no crossing summary in the log"; return 1; }
  [ "$total" -eq "$points" ] && [ "$points" -gt 0 ] || { echo "$total points in the summary, $points in the sweeps"; return 1; }
  echo "$passed $points"
}

# Print the passed and checked trials of the burst sweeps in a log, or why they cannot be counted
burst_points() {
  local log=$1 line seen="" passed=0 points=0 total
  while read -r line; do
    if [[ $line =~ APB\ reset\ bursts,\ core_clk\ ([0-9.]+)\ ns:\ ([0-9]+)\ of\ ([0-9]+)\ trials\ passed ]]; then
      seen="$seen ${BASH_REMATCH[1]}"
      passed=$((passed + BASH_REMATCH[2]))
      points=$((points + BASH_REMATCH[3]))
    else
      echo "unread burst line '$line'"
      return 1
    fi
  done < <(grep 'APB reset bursts, ' "$log")
  [ "${seen# }" = "$burst_periods" ] || { echo "burst sweeps at core_clk '${seen# }' in the log, not '$burst_periods'"; return 1; }
  total=$(sed -n 's/.*APB reset bursts: \([0-9]*\) points checked.*/\1/p' "$log")
  [ -n "$total" ] || { echo "no burst summary in the log"; return 1; }
  [ "$total" -eq "$points" ] && [ "$points" -gt 0 ] || { echo "$total points in the summary, $points in the sweeps"; return 1; }
  echo "$passed $points"
}

# Match the failures of the crossing and burst sweeps, which name the core period and the resets
crossing_error='error: core_clk [0-9.]* ns, APB reset of [0-9]* cycles [0-9.]* ns into the'
burst_error='error: core_clk [0-9.]* ns, APB resets [0-9]* and [0-9]* apb_clk cycles apart'

# Run the mended RTL
log=$WORK/mended.log
simulate mended "$SRC" "$log" "$run"
[ "$status" -ne 124 ] || fail "the run on $SRC timed out after $limit s"
[ "$status" -eq 0 ] || fail "the run on $SRC ended with exit status $status, see $log"
verdict=$(grep '^BENCH ' "$log" | tail -1)
[ "$verdict" = "BENCH PASS" ] && ! grep -q 'error:' "$log" || fail "the run on $SRC failed, see $log: $(grep -m1 'error:' "$log")"
counts=$(sweep_points "$log") || fail "mended: $counts, see $log"
read -r passed points <<< "$counts"
[ "$passed" -eq "$points" ] || fail "mended: $passed of $points points passed, see $log"
counts=$(burst_points "$log") || fail "mended bursts: $counts, see $log"
read -r burst_passed burst_checked <<< "$counts"
[ "$burst_passed" -eq "$burst_checked" ] || fail "mended bursts: $burst_passed of $burst_checked trials passed, see $log"
echo "apb_reset_crossing: mended: pass, $points points in 4 sweeps and $burst_checked burst trials at core_clk ${burst_periods// / and } ns"

# Build revision 3 without the crossing mend
unmended=$WORK/unmended
mkdir -p "$unmended"
cp -r rtl model tb "$unmended/"
for patch in $UNMENDED_PATCHES; do
  patch -s -p1 -d "$unmended" --no-backup-if-mismatch < "$patch" || fail "$patch does not apply"
done
if diff -rq "$SRC/rtl" "$unmended/rtl" > /dev/null; then
  fail "the unmended RTL is the same as that of $SRC"
fi
cmp -s "$SRC/tb/dammam_wge_tb.sv" "$unmended/tb/dammam_wge_tb.sv" || fail "the unmended bench differs from that of $SRC"
echo "apb_reset_crossing: unmended: $(wc -w <<< "$UNMENDED_PATCHES") patches applied in $unmended"

# Run the unmended RTL
log=$WORK/unmended.log
simulate unmended "$unmended" "$log" "$run"
[ "$status" -ne 124 ] || fail "the run on the unmended RTL timed out after $limit s"
[ "$status" -le 1 ] || fail "the run on the unmended RTL crashed with exit status $status, see $log"
verdict=$(grep '^BENCH ' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from the run on the unmended RTL, see $log"
[ "$verdict" = "BENCH FAIL" ] || fail "the crossing sweep passes on the unmended RTL, see $log"
first=$(grep -m1 'error:' "$log" | sed 's/^\[[^]]*\] //')
grep -m1 'error:' "$log" | grep -q "$crossing_error" || fail "the unmended RTL fails outside the crossing sweep: $first"
echo "apb_reset_crossing: unmended: fails as expected with $(grep -c "$crossing_error" "$log") crossing errors, the first: $first"


# Build revision 3 with the first mend, whose flush is a level
first_mend=$WORK/first_mend
mkdir -p "$first_mend"
cp -r rtl model tb "$first_mend/"
for patch in $FIRST_MEND_PATCHES; do
  patch -s -p1 -d "$first_mend" --no-backup-if-mismatch < "$patch" || fail "$patch does not apply"
done
if diff -rq "$SRC/rtl" "$first_mend/rtl" > /dev/null; then
  fail "the first mend's RTL is the same as that of $SRC"
fi
if diff -rq "$unmended/rtl" "$first_mend/rtl" > /dev/null; then
  fail "the first mend's RTL is the same as the unmended RTL"
fi
cmp -s "$SRC/tb/dammam_wge_tb.sv" "$first_mend/tb/dammam_wge_tb.sv" || fail "the first mend's bench differs from that of $SRC"
echo "apb_reset_crossing: first mend: $(wc -w <<< "$FIRST_MEND_PATCHES") patches applied in $first_mend"

# Run the same run on the first mend, which must pass the crossing sweeps and fail in the burst sweeps
log=$WORK/first_mend.log
simulate "first mend" "$first_mend" "$log" "$run"
[ "$status" -ne 124 ] || fail "the run on the first mend timed out after $limit s"
[ "$status" -le 1 ] || fail "the run on the first mend crashed with exit status $status, see $log"
verdict=$(grep '^BENCH ' "$log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from the run on the first mend, see $log"
[ "$verdict" = "BENCH FAIL" ] || fail "the burst sweeps pass on the first mend, see $log"
counts=$(sweep_points "$log") || fail "first mend: $counts, see $log"
read -r first_passed first_points <<< "$counts"
[ "$first_passed" -eq "$first_points" ] || fail "first mend: $first_passed of $first_points crossing points passed, see $log"
first_burst=$(grep -m1 'error:' "$log" | sed 's/^\[[^]]*\] //')
grep -m1 'error:' "$log" | grep -q "$burst_error" || fail "the first mend fails outside the burst sweeps: $first_burst"
echo "apb_reset_crossing: first mend bursts: fails as expected with $(grep -c "$burst_error" "$log") burst errors, the first: $first_burst"

echo "apb_reset_crossing: PASS, $points crossing points and $burst_checked burst trials pass on $SRC, the unmended RTL fails: $first"
echo "apb_reset_crossing: the first mend fails: $first_burst"

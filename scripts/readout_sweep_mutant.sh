#!/usr/bin/env bash
# READOUT across the end of the drain
set -uo pipefail

fail() {
  echo "readout_sweep: FAIL, $*"
  exit 1
}

for name in SIM_RUN SIM_NO_ASSERTIONS SRC WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mutant=${READOUT_MUTANT:-tests/readout/pipeline_busy_low.patch}
limit=${READOUT_TIMEOUT:-600}
designs="eco/design.json design_950.json"
for file in "$SRC/rtl/files.f" "$SRC/tb/dammam_wge_tb.sv" "$mutant" $designs; do
  [ -f "$file" ] || fail "no $file"
done
name=$(basename "$mutant" .patch)

# Read the core clock period and the readout run of a design file, without its seed
read_design() {
  python3 - "$1" 2>/dev/null <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
[period] = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
[run] = [entry.split() for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=readout"]
if not period > 0:
    sys.exit(1)
print(period, *[word for word in run if not word.startswith("+seed=")])
PY
}

rm -rf "$WORK"
mkdir -p "$WORK"

# Copy the sources and apply the mutant
cp -r "$SRC" "$WORK/mutant"
patch -s -p1 -d "$WORK/mutant" --no-backup-if-mismatch < "$mutant" || fail "$mutant does not apply to $SRC"
if diff -rq "$SRC/rtl" "$WORK/mutant/rtl" > /dev/null; then
  fail "$mutant changes nothing in $SRC/rtl"
fi
echo "readout_sweep: mutant $name applied to a copy of $SRC"

# List a source tree's models, RTL, model and bench
sources() {
  local tree=$1
  ls "$tree"/rtl/models/*.sv
  sed "s|^|$tree/|" "$tree/rtl/files.f"
  echo "$tree/model/wge_model_pkg.sv" "$tree/tb/wge_tb_pkg.sv" "$tree/tb/dammam_wge_tb.sv"
}

# Run the readout test on a tree into a log, leaving the exit status in $status. Options after the
# log go to the simulator.
simulate() {
  local tree=$1 log=$2
  shift 2
  timeout "$limit" $SIM_RUN "$@" --top dammam_wge_tb $(sources "$tree") $run +seed="$seed" +period_ns="$period" \
    > "$log" 2>&1
  status=$?
}

# Describe the drain sweep of a log, or fail when it is missing or out of order
sweep_summary() {
  local log=$1 outcomes first
  first=$(sed -n 's/.*READOUT after a lone tile: first accepted \([0-9]*\) core cycles.*/\1/p' "$log")
  outcomes=$(sed -n 's/.*READOUT from [0-9]* to [0-9]* core cycles after the last beat of a tile: \([ar]*\)$/\1/p' "$log")
  [ -n "$first" ] && [ -n "$outcomes" ] || { echo "no drain sweep in the log"; return 1; }
  [[ $outcomes =~ ^r+a+$ ]] || { echo "outcomes out of order: $outcomes"; return 1; }
  refused=${outcomes%%a*}
  echo "first accepted $first cycles after the last beat, ${#refused} refused then $(( ${#outcomes} - ${#refused} )) accepted"
}

clean_passed=0
mutant_killed=0
runs=0
failures=""
for design in $designs; do
  period=""
  run=""
  read -r period run < <(read_design "$design")
  [ -n "${period:-}" ] && [ -n "${run:-}" ] || fail "no core_clk period or readout run in $design"
  for seed in 1 2; do
    runs=$((runs + 1))
    point="core_clk $period ns, seed $seed"

    # Unmutated RTL, with assertions
    log=$WORK/clean_${period}_seed$seed.log
    echo "readout_sweep: clean, $point: $run +seed=$seed"
    simulate "$SRC" "$log"
    if [ "$status" -eq 124 ]; then
      failures="$failures; clean $point timed out after $limit s"
    elif [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
      failures="$failures; clean $point failed (exit status $status, see $log)"
    elif verdict=$(sweep_summary "$log"); then
      clean_passed=$((clean_passed + 1))
      echo "readout_sweep: clean, $point: pass, $verdict"
    else
      failures="$failures; clean $point: $verdict"
    fi

    # Mutant, without assertions as the mutant runs of sign-off have none, so that the bench's own
    # checks must catch it
    log=$WORK/${name}_${period}_seed$seed.log
    echo "readout_sweep: mutant $name, $point, without assertions"
    simulate "$WORK/mutant" "$log" $SIM_NO_ASSERTIONS
    if [ "$status" -eq 124 ]; then
      failures="$failures; mutant $point timed out after $limit s"
    elif grep -q '^BENCH FAIL' "$log"; then
      mutant_killed=$((mutant_killed + 1))
      where="before the drain sweep"
      if grep -q 'READOUT after a lone tile: first accepted' "$log"; then where="in the drain sweep"; fi
      echo "readout_sweep: mutant $name, $point: killed $where, $(grep -m1 'error:' "$log" | sed 's/^\[[^]]*\] //')"
    elif grep -q '^BENCH PASS' "$log"; then
      failures="$failures; mutant $name survives at $point"
    else
      failures="$failures; mutant $point gave no verdict (exit status $status, see $log)"
    fi
  done
done

echo "readout_sweep: $clean_passed of $runs clean runs passed, mutant $name killed in $mutant_killed of $runs runs"
[ -z "$failures" ] || fail "${failures#; }"
echo "readout_sweep: PASS"

#!/usr/bin/env bash
# Saturation against CLEAR
set -uo pipefail

fail() {
  echo "clear_cover: FAIL, $*"
  exit 1
}

for name in SIM_RUN SIM_NO_ASSERTIONS SIM_ASSERTION_FAILED SRC DESIGN_FILE WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
probe=tests/clear_cover/clear_cover_probe.sv
mutant=tests/clear_cover/clear_wins.patch
for file in "$SRC/rtl/files.f" "$probe" "$mutant" "$DESIGN_FILE"; do
  [ -f "$file" ] || fail "no $file"
done

# Read the core clock period of the part's design file
period=$(python3 - "$DESIGN_FILE" 2>/dev/null <<'PY'
import json, sys
[period] = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"]
if not period > 0:
    sys.exit(1)
print(period)
PY
) || fail "no core_clk period in $DESIGN_FILE"
echo "clear_cover: core_clk $period ns from $DESIGN_FILE, sources in $SRC"
rm -rf "$WORK"
mkdir -p "$WORK"

# List a source tree's models, RTL, model and bench
sources() {
  local tree=$1
  ls "$tree"/rtl/models/*.sv
  sed "s|^|$tree/|" "$tree/rtl/files.f"
  echo "$tree/model/wge_model_pkg.sv" "$tree/tb/wge_tb_pkg.sv" "$tree/tb/dammam_wge_tb.sv" "$probe"
}

# Run one test of a tree into a log, and give the simulator's exit status
simulate() {
  local tree=$1 test=$2 log=$3
  shift 3
  echo "clear_cover: +test=$test on $tree$([ $# -gt 0 ] && echo ", without assertions")" >&2
  $SIM_RUN "$@" --top dammam_wge_tb $(sources "$tree") +test="$test" +period_ns="$period" > "$log" 2>&1
  echo $?
}

# Judge a run: the bench passes and the probe saw a saturation meet a CLEAR, with the bit set after each
judge() {
  local log=$1 status=$2 line meetings held
  [ "$status" -eq 0 ] || { echo "simulator exit status $status"; return 1; }
  grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" || { echo "no BENCH PASS"; return 1; }
  line=$(grep '^clear_cover: [0-9]* cycles' "$log") || { echo "no count from the probe"; return 1; }
  read -r meetings held < <(sed -n 's/^clear_cover: \([0-9]*\) cycles .* after \([0-9]*\)$/\1 \2/p' <<< "$line")
  [ -n "${meetings:-}" ] && [ -n "${held:-}" ] || { echo "unread count '$line'"; return 1; }
  [ "$meetings" -gt 0 ] || { echo "no cycle in which a saturation met a CLEAR"; return 1; }
  [ "$held" -eq "$meetings" ] || { echo "SATURATED clear after $((meetings - held)) of $meetings meetings"; return 1; }
  echo "$meetings cycles in which a saturation met a CLEAR, SATURATED set after each"
}

# Run the bench's CLEAR sweep with the probe
log=$WORK/registers.log
status=$(simulate "$SRC" registers "$log")
verdict=$(judge "$log" "$status") || fail "registers: $verdict (see $log)"
grep -h 'clear_cover: a saturation meets\|CLEAR after a saturating tile' "$log"
echo "clear_cover: registers: $verdict"

# Judge a run that never meets one, which must fail
log=$WORK/paces.log
status=$(simulate "$SRC" paces "$log")
if verdict=$(judge "$log" "$status"); then
  fail "paces, a run without a CLEAR sweep, passed the count: $verdict"
fi
echo "clear_cover: paces fails as it must: $verdict"

# Run the mutant that lets a CLEAR win, with and without assertions
cp -r "$SRC" "$WORK/mutant"
patch -s -p1 -d "$WORK/mutant" --no-backup-if-mismatch < "$mutant" || fail "$mutant does not apply"
log=$WORK/mutant.log
status=$(simulate "$WORK/mutant" registers "$log")
if [ "$status" -ne 0 ] && grep -q "$SIM_ASSERTION_FAILED" "$log" && grep -q '^BENCH PASS' "$log"; then
  echo "clear_cover: mutant $(basename "$mutant" .patch): killed by the assertion, and the bench's own checks pass"
elif [ "$status" -ne 0 ] && grep -q "$SIM_ASSERTION_FAILED" "$log"; then
  echo "clear_cover: mutant $(basename "$mutant" .patch): killed by the assertion and by the bench"
else
  fail "mutant $(basename "$mutant" .patch) survives with assertions (exit status $status, see $log)"
fi
log=$WORK/mutant_without_assertions.log
status=$(simulate "$WORK/mutant" registers "$log" $SIM_NO_ASSERTIONS)
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
  echo "clear_cover: mutant $(basename "$mutant" .patch) without assertions: survives, $(grep -o 'the last start .* cycles after the last beat' "$log")"
elif grep -q '^BENCH FAIL' "$log"; then
  echo "clear_cover: mutant $(basename "$mutant" .patch) without assertions: killed by the bench"
else
  fail "mutant without assertions: exit status $status and no verdict from the bench (see $log)"
fi
echo "clear_cover: PASS"

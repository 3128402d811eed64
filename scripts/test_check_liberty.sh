#!/usr/bin/env bash
# Liberty check on broken views
set -uo pipefail

views=$VIEW_DIR
work=$WORK
rm -rf "$work"
mkdir -p "$work"
passes=0
failures=0

# Stop when the views are missing
for file in dammam_wge.lef dammam_wge_ss.lib dammam_wge_scan_ss.lib; do
  if [ ! -f "$views/$file" ]; then
    echo "check_liberty selftest: FAIL, no $views/$file"
    exit 1
  fi
done

# Run the check at the slow corner in one mode on one set of views and expect a finding
expect_failure() {
  local name=$1 mode=$2 finding=$3 view_dir=$4 script=$5
  local log=$work/$name.log
  if MODE=$mode CORNER=slow VIEW_DIR=$view_dir OUT_DIR=$work/$name SIGNOFF_CONFIG=${SIGNOFF_CONFIG:-signoff/dammam_wge_common.toml} \
      $PNR "$script" > "$log" 2>&1; then
    echo "check_liberty selftest $name: FAIL, the check passed on a broken input"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL $mode slow: $finding" "$log"; then
    echo "check_liberty selftest $name: FAIL, the check failed without 'FAIL $mode slow: $finding'"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "check_liberty selftest $name: ok, $(grep -m1 "^FAIL $mode slow: $finding" "$log")"
    passes=$((passes + 1))
  fi
}

# Copy a Liberty view without the timing groups of one pin
remove_arcs() {
  python3 - "$1" "$2" "$3" <<'PY'
import sys
pin = sys.argv[3]
lines = open(sys.argv[1]).read().split('\n')
kept, removed, in_pin, depth = [], 0, False, 0
for line in lines:
    if line.strip() == f'pin("{pin}") {{':
        in_pin = True
    if depth:
        depth += line.count('{') - line.count('}')
        continue
    if in_pin and line.strip() == 'timing() {':
        depth = 1
        removed += 1
        continue
    if in_pin and line.strip() == '}':
        in_pin = False
    kept.append(line)
if removed == 0:
    sys.exit(f'no timing group of {pin} found')
open(sys.argv[2], 'w').write('\n'.join(kept))
print(f'check_liberty selftest: removed {removed} timing groups of {pin}')
PY
}

# Remove the arcs of act_tvalid from a copy of the slow functional Liberty
mkdir -p "$work/no_arcs"
ln -s "$(realpath "$views/dammam_wge.lef")" "$work/no_arcs/dammam_wge.lef"
remove_arcs "$views/dammam_wge_ss.lib" "$work/no_arcs/dammam_wge_ss.lib" act_tvalid
expect_failure no_arcs func "act_tvalid has no setup arc" "$work/no_arcs" scripts/check_block_liberty.tcl

# Remove the arcs of scan_en from a copy of the slow scan-mode Liberty
mkdir -p "$work/no_scan_en"
ln -s "$(realpath "$views/dammam_wge.lef")" "$work/no_scan_en/dammam_wge.lef"
remove_arcs "$views/dammam_wge_scan_ss.lib" "$work/no_scan_en/dammam_wge_scan_ss.lib" scan_en
expect_failure no_scan_en scan "scan_en has no setup arc" "$work/no_scan_en" scripts/check_block_liberty.tcl

# Tighten the activation budget to 1000 ps in a copy of the check
sed 's/^  act \[list core_clk 590 /  act [list core_clk 1000 /' scripts/check_block_liberty.tcl > "$work/tight.tcl"
if cmp -s scripts/check_block_liberty.tcl "$work/tight.tcl"; then
  echo "check_liberty selftest tight_budget: FAIL, the budget line was not found"
  failures=$((failures + 1))
else
  expect_failure tight_budget func "act: setup slack" "$views" "$work/tight.tcl"
fi

# Leave the LEF out
mkdir -p "$work/no_lef"
ln -s "$(realpath "$views/dammam_wge_ss.lib")" "$work/no_lef/dammam_wge_ss.lib"
expect_failure no_lef func "missing file" "$work/no_lef" scripts/check_block_liberty.tcl

echo "check_liberty: $passes passed, $failures failed"
[ $failures -eq 0 ]

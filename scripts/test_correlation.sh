#!/usr/bin/env bash
# Broken-input tests of the correlation summary
set -uo pipefail

work=build/correlation/selftest
rm -rf "$work"
mkdir -p "$work/clean"
failures=0

# Write a small clean set, 200 endpoints for each mode, corner and extraction
for label in func_ss scan_ss func_ff scan_ff; do
  for extraction in flow signoff; do
    awk -v offset=$([ $extraction = flow ] && echo 0 || echo 1.5) 'BEGIN {
      print "endpoint\tslack_ps"
      for (i = 0; i < 200; i++) printf "u_cell.register[%d]/D\t%.2f\n", i, 5 + i * 0.75 + offset * (i % 3 - 1)
      print "# end 200"
    }' > "$work/clean/${label}_$extraction.tsv"
    printf 'group\tslack_ps\tstartpoint\tendpoint\nmultiply\t%s\tu_a/QN\tu_cell.register[0]/D\nasynchronous\tnone\t\t\n# end 2\n' \
      $([ $extraction = flow ] && echo 5.00 || echo 5.50) > "$work/clean/${label}_${extraction}_groups.tsv"
  done
done

summary() {
  python3 scripts/correlation.py --dir "$1" --out "$1/summary.txt"
}

# Copy the clean set and break one file of it
broken_copy() {
  local name=$1
  rm -rf "$work/$name"
  cp -r "$work/clean" "$work/$name"
}

# Run the summary on a broken copy and expect it to fail with a finding
expect_failure() {
  local name=$1 finding=$2
  local log=$work/$name.log
  summary "$work/$name" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "selftest $name: FAIL, the summary passed on a broken input"
    failures=$((failures + 1))
  elif [ $status -ne 1 ] || ! grep -q "FAIL .*$finding" "$log"; then
    echo "selftest $name: FAIL, exit $status without 'FAIL ... $finding'"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "selftest $name: ok, $(grep -m1 FAIL "$log")"
  fi
}

# Check that the clean set passes first
if ! summary "$work/clean" > "$work/clean.log" 2>&1; then
  echo "selftest clean: FAIL, the summary fails on the clean set"
  tail -5 "$work/clean.log"
  exit 1
fi
echo "selftest clean: ok"

# Cut a file short, as a session that died while writing
broken_copy truncated
head -n 120 "$work/clean/func_ss_signoff.tsv" > "$work/truncated/func_ss_signoff.tsv"
expect_failure truncated "no end line"

# Leave a file out
broken_copy missing
rm "$work/missing/scan_ff_flow.tsv"
expect_failure missing "no file"

# Put in a line that is no endpoint and slack
broken_copy unparsed
sed -i '50s/.*/Warning: slack not found/' "$work/unparsed/func_ff_flow.tsv"
expect_failure unparsed "unparsed line"

# Spoil a slack
broken_copy slack
sed -i '60s/\t.*/\tINF/' "$work/slack/func_ss_flow.tsv"
expect_failure slack "is no slack"

# Rename most endpoints of one extraction, as from another netlist
broken_copy unpaired
sed -i '2,30s/register/other/' "$work/unpaired/scan_ss_signoff.tsv"
expect_failure unpaired "endpoints pair"

# Give one extraction a group that the other lacks
broken_copy groups
sed -i 's/^multiply/multiplier/' "$work/groups/func_ff_signoff_groups.tsv"
expect_failure groups "different path groups"

# Leave a loaded net out of a SPEF, which the timing session must refuse
# This case needs the routed layout and the layout tool ($PNR), as 'make correlation-selftest' gives them.
odb=${CORRELATION_ODB:-build/flow/eco/dammam_wge.odb}
spef=${SIGNOFF_SPEF:-build/signoff_full/parasitics/SS.spef}
if [ -z "${PNR:-}" ] || [ ! -f "$odb" ] || [ ! -f "$spef" ]; then
  echo "selftest spef: FAIL, needs PNR, $odb and $spef"
  failures=$((failures + 1))
else
  mkdir -p "$work/spef"
  awk '
    /^\*D_NET/ { block = $0 "\n"; inside = 1; loads = 0; next }
    inside { block = block $0 "\n"; if ($1 == "*I") loads++
             if ($1 == "*END") { inside = 0; if (loads >= 2 && !dropped) { dropped = $0; next } printf "%s", block }
             next }
    { print }
  ' "$spef" > "$work/spef/cut.spef"
  log=$work/spef.log
  STAGE_IN=$odb SDC=constraints/func.sdc MODE=func CORNER=slow EXTRACTION=signoff SPEF=$work/spef/cut.spef \
    OUT_DIR=$work/spef $PNR flow/correlate.tcl > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "FAIL .*lacks 1 loaded nets" "$log"; then
    echo "selftest spef: ok, $(grep -m1 FAIL "$log")"
  else
    echo "selftest spef: FAIL, exit $status without 'FAIL ... lacks 1 loaded nets'"
    tail -5 "$log"
    failures=$((failures + 1))
  fi
fi

if [ $failures -gt 0 ]; then
  echo "selftest: FAIL, $failures cases"
  exit 1
fi
echo "selftest: PASS"

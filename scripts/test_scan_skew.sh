#!/usr/bin/env bash
# Broken-input tests of the scan skew derivation
set -uo pipefail

work=build/scan_skew/selftest
rm -rf "$work"
mkdir -p "$work/clean"
failures=0

# Write a clean pair of corner tables, with 50 ps of late and 100 ps of early skew in the constraints
header='crossing\tcheck\tendpoints\tslack_ps\tuncertainty_ps\tsdc_slack_ps\tsdc_uncertainty_ps\tstartpoint\tendpoint'
for corner in ss ff; do
  into_core=$([ $corner = ff ] && echo '55.86\t8.00\t5.86' || echo '164.26\t8.00\t114.26')
  into_apb=$([ $corner = ff ] && echo '111.75\t8.00\t11.75' || echo '209.53\t8.00\t109.53')
  {
    printf "$header\n"
    printf 'apb_to_core\tsetup\t40\t9252.31\t35.00\t9152.31\t135.00\tu_a/QN\tu_b/D\n'
    printf "apb_to_core\thold\t40\t$into_core\t58.00\tu_c/QN\tu_d/D\n"
    printf 'core_to_apb\tsetup\t34\t9548.66\t35.00\t9498.66\t85.00\tu_e/QN\tu_f/D\n'
    printf "core_to_apb\thold\t34\t$into_apb\t108.00\tu_g/QN\tu_h/D\n"
    printf '# end 4\n'
  } > "$work/clean/scan_$corner.tsv"
done

derive() {
  python3 scripts/scan_skew.py --dir "$1" --out "$1/summary.txt"
}

# Copy the clean set and break one file of it
broken_copy() {
  local name=$1
  rm -rf "$work/$name"
  cp -r "$work/clean" "$work/$name"
}

# Check a log for a failure with the expected finding
expect_failure() {
  local name=$1 status=$2 finding=$3
  local log=$work/$name.log
  if [ "$status" -eq 0 ]; then
    echo "selftest $name: FAIL, passed on a broken input"
    failures=$((failures + 1))
  elif ! grep -q "FAIL .*$finding" "$log"; then
    echo "selftest $name: FAIL, exit $status without 'FAIL ... $finding'"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "selftest $name: ok, $(grep -m1 FAIL "$log")"
  fi
}

# Run the derivation on a broken copy and expect it to fail
expect_derive_failure() {
  local name=$1 finding=$2
  derive "$work/$name" > "$work/$name.log" 2>&1
  expect_failure "$name" $? "$finding"
}

# Check that the clean set passes first
if ! derive "$work/clean" > "$work/clean.log" 2>&1; then
  echo "selftest clean: FAIL, the derivation fails on the clean set"
  tail -5 "$work/clean.log"
  exit 1
fi
expected=(-e "late: bound 55.86 ps" -e "early: bound 111.75 ps" -e "constraints 50.00 ps" -e "constraints 100.00 ps")
if [ "$(grep -c "${expected[@]}" "$work/clean.log")" -ne 4 ]; then
  echo "selftest clean: FAIL, the clean set gives no bounds of 55.86 and 111.75 ps or allowances of 50 and 100 ps"
  failures=$((failures + 1))
else
  echo "selftest clean: ok"
fi

# Leave a corner out
broken_copy missing
rm "$work/missing/scan_ss.tsv"
expect_derive_failure missing "no file"

# Cut a table short, as a session that died while writing
broken_copy truncated
head -n 3 "$work/clean/scan_ff.tsv" > "$work/truncated/scan_ff.tsv"
expect_derive_failure truncated "no end line"

# Drop one crossing and fix the count, as a session that found no paths there
broken_copy section
sed -i -e '/^core_to_apb\thold/d' -e 's/^# end 4/# end 3/' "$work/section/scan_ff.tsv"
expect_derive_failure section "no row for core_to_apb hold"

# Put in a line that is no crossing
broken_copy unparsed
sed -i '3s/.*/Warning: no paths found/' "$work/unparsed/scan_ss.tsv"
expect_derive_failure unparsed "unparsed line"

# Make the slack and the uncertainty disagree
broken_copy disagree
sed -i 's/^\(apb_to_core\thold\t40\t55.86\t8.00\t\)5.86/\120.00/' "$work/disagree/scan_ff.tsv"
expect_derive_failure disagree "loses"

# Let the constraints allow more skew than the layout
broken_copy excess
sed -i 's/^apb_to_core\thold\t40\t55.86\t8.00\t5.86\t58.00/apb_to_core\thold\t40\t55.86\t8.00\t-4.14\t68.00/' \
  "$work/excess/scan_ff.tsv"
expect_derive_failure excess "misses by 4.14 ps"

# Cut one crossing out of the constraints, which the timing session must refuse
# This case needs the routed layout and the layout tool ($PNR), as 'make scan-skew-selftest' gives them.
odb=${SCAN_SKEW_ODB:-build/flow/eco/dammam_wge.odb}
spef=${SCAN_SKEW_SPEF:-build/flow/final/dammam_wge_ff.spef}
if [ -z "${PNR:-}" ] || [ ! -f "$odb" ] || [ ! -f "$spef" ]; then
  echo "selftest session: FAIL, needs PNR, $odb and $spef"
  failures=$((failures + 1))
else
  mkdir -p "$work/session"
  cp constraints/scan.sdc "$work/session/scan.sdc"
  echo 'set_false_path -from [get_clocks apb_clk] -to [get_clocks core_clk]' >> "$work/session/scan.sdc"
  STAGE_IN=$odb SPEF=$spef SDC=$work/session/scan.sdc CORNER=fast OUT_DIR=$work/session \
    $PNR flow/scan_skew.tcl > "$work/session.log" 2>&1
  expect_failure session $? "no setup paths from apb_clk to core_clk"
fi

if [ $failures -gt 0 ]; then
  echo "selftest: FAIL, $failures cases"
  exit 1
fi
echo "selftest: PASS"

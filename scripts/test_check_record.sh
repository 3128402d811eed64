#!/usr/bin/env bash
# Release record check on broken copies
set -uo pipefail

work=${WORK:?WORK is not set}
rm -rf "$work"
mkdir -p "$work/files/timing"

# Build a small record of one file and one report
printf 'spare 1\n' > "$work/files/spares.tsv"
printf 'Summary\n\nmode func\nsetup_ps 1.0\n' > "$work/files/timing/func_ss.rpt"
{
  echo "$(sha256sum < "$work/files/spares.tsv" | cut -d' ' -f1) file spares.tsv"
  echo "$(sha256sum < "$work/files/timing/func_ss.rpt" | cut -d' ' -f1) body timing/func_ss.rpt"
} > "$work/record.sha256"

# Run the check and expect a verdict
expect() {
  local want=$1 what=$2
  if python3 scripts/check_record.py --record "$work/record.sha256" --dir "$work/files" > "$work/last.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" != "$want" ]; then
    echo "test_check_record: FAIL, $what gave $got"
    cat "$work/last.log"
    exit 1
  fi
  echo "test_check_record: $what: $got as expected"
}

expect pass "the files as recorded"

# Add the new head lines to the report, which its body leaves out
sed -i 's/^mode func$/mode func\nperiod constraints\/period_950.sdc\nparasitics the flow'"'"'s extraction/' "$work/files/timing/func_ss.rpt"
expect pass "a report with the new head lines"

# Change one figure of the report
sed -i 's/^setup_ps 1.0$/setup_ps 2.0/' "$work/files/timing/func_ss.rpt"
expect fail "a report with a changed figure"
printf 'Summary\n\nmode func\nsetup_ps 1.0\n' > "$work/files/timing/func_ss.rpt"

# Change one byte of the file, then remove it
printf 'spare 2\n' > "$work/files/spares.tsv"
expect fail "a changed file"
rm "$work/files/spares.tsv"
expect fail "a missing file"
printf 'spare 1\n' > "$work/files/spares.tsv"

# Cut a line of the record
echo "0123 file spares.tsv" >> "$work/record.sha256"
expect fail "an unread record line"
echo "test_check_record: PASS"

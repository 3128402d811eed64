#!/usr/bin/env bash
# Broken-input tests of the rerouted-net check
set -euo pipefail

cd "$(dirname "$0")/.."
work=${WORK_DIR:-build/checks/rerouted_selftest}
before=build/flow/final/dammam_wge.def
after=build/eco/final/dammam_wge.def
plan=build/eco/plan/edits.tcl
mkdir -p "$work"
cases=0
failures=0

# Run the check on one set of inputs and print its exit status
run_check() {
  local name=$1
  shift
  local status=0
  python3 scripts/rerouted_nets.py --out "$work/$name.tsv" "$@" > "$work/$name.log" 2>&1 || status=$?
  echo "$status"
}

# Expect a FAIL verdict that names the finding
expect_failure() {
  local name=$1 finding=$2
  shift 2
  local status log=$work/$name.log
  cases=$((cases + 1))
  status=$(run_check "$name" "$@")
  if [ "$status" -eq 0 ]; then
    echo "  $name: NOT MET, passed on a broken input"
    failures=$((failures + 1))
  elif ! tail -1 "$log" | grep -q '^rerouted_nets: FAIL'; then
    echo "  $name: NOT MET, exit $status without a FAIL verdict"
    tail -3 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  elif ! grep -qF -- "$finding" "$log"; then
    echo "  $name: NOT MET, failed without '$finding'"
    tail -1 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  else
    echo "  $name: failed as expected, '$(grep -m1 -F -- "$finding" "$log" | sed 's/^error: //')'"
  fi
}

# Stop a case whose copy came out unbroken
check_broken() {
  if cmp -s "$1" "$2"; then
    echo "  $3: NOT MET, the copy is the same as its source"
    failures=$((failures + 1))
    return 1
  fi
}

# Check the real pair
echo "case clean: release 1.1 against revision 2, expecting PASS"
cases=$((cases + 1))
status=$(run_check clean --before "$before" --after "$after" --plan "$plan")
sed 's/^/    /' "$work/clean.log"
if [ "$status" -ne 0 ] || ! tail -1 "$work/clean.log" | grep -q '^rerouted_nets: PASS'; then
  echo "  clean: NOT MET, exit $status on the real pair"
  failures=$((failures + 1))
else
  echo "  clean: passed as expected"
fi

# Shift the first point of one clock net's routing by one track of its layer
echo "case clock_shift: one clock net's wiring point moved by one track"
copy=$work/clock_shift.def
awk -v chosen="$work/clock_shift.net" '
  $1 == "TRACKS" && $2 == "X" && !($9 in pitch) { pitch[$9] = $7 }
  $1 == "NETS" { inside = 1 }
  $1 == "END" && $2 == "NETS" { inside = 0 }
  inside && $1 == "-" { net = $2; clock = 0 }
  inside && / \+ USE CLOCK/ { clock = 1 }
  inside && clock && !done && $1 == "+" && $2 == "ROUTED" && $4 == "(" && $5 ~ /^[0-9]+$/ {
    step = ($3 in pitch) ? pitch[$3] : 1
    sub("\\( " $5 " ", "( " ($5 + step) " ")
    printf "%s %s %d\n", net, $3, step > chosen
    done = 1
  }
  { print }
' "$after" > "$copy"
if check_broken "$after" "$copy" clock_shift; then
  read -r net layer step < "$work/clock_shift.net"
  net=${net//\\/}
  echo "  moved the first point of $net by $step on $layer"
  expect_failure clock_shift "clock net $net changed" --before "$before" --after "$copy" --plan "$plan"
else
  cases=$((cases + 1))
fi
rm -f "$copy"

# Drop the closing bracket of one point well inside NETS
echo "case bad_point: one NETS line with an unclosed point"
copy=$work/bad_point.def
line=$(awk '$1 == "NETS" { inside = 1 } inside && $1 == "NEW" && $3 == "(" && $6 == ")" && ++seen == 5000 { print NR; exit }' "$after")
sed "${line}s/ ) / /" "$after" > "$copy"
if check_broken "$after" "$copy" bad_point; then
  echo "  broke line $line: $(sed -n "${line}p" "$copy" | sed 's/^ *//')"
  expect_failure bad_point "line $line:" --before "$before" --after "$copy" --plan "$plan"
else
  cases=$((cases + 1))
fi
rm -f "$copy"

# Replace one NETS line with text that is not DEF
echo "case bad_line: one NETS line replaced by stray text"
copy=$work/bad_line.def
line=$((line + 20))
sed "${line}s/.*/      stray text from an editor/" "$after" > "$copy"
if check_broken "$after" "$copy" bad_line; then
  expect_failure bad_line "line $line:" --before "$before" --after "$copy" --plan "$plan"
else
  cases=$((cases + 1))
fi
rm -f "$copy"

# Declare one net more than the NETS section holds
echo "case bad_count: NETS count one above the nets held"
copy=$work/bad_count.def
awk '$1 == "NETS" && $3 == ";" && !done { $2 = $2 + 1; done = 1 } { print }' "$after" > "$copy"
if check_broken "$after" "$copy" bad_count; then
  expect_failure bad_count "declares" --before "$before" --after "$copy" --plan "$plan"
else
  cases=$((cases + 1))
fi
rm -f "$copy"

# Name a net in the plan that no DEF holds
echo "case plan_missing: plan naming a net that does not exist"
sed 's/^\(set eco_nets {.*\)}$/\1 {no_such_net}}/' "$plan" > "$work/plan_missing.tcl"
if check_broken "$plan" "$work/plan_missing.tcl" plan_missing; then
  expect_failure plan_missing "planned net no_such_net is in neither DEF" \
    --before "$before" --after "$after" --plan "$work/plan_missing.tcl"
else
  cases=$((cases + 1))
fi

# Name a net in the plan that kept its wiring
echo "case plan_unrouted: plan naming a net that was not rerouted"
sed 's/^\(set eco_nets {.*\)}$/\1 {apb_clk}}/' "$plan" > "$work/plan_unrouted.tcl"
if check_broken "$plan" "$work/plan_unrouted.tcl" plan_unrouted; then
  expect_failure plan_unrouted "planned net apb_clk was not rerouted" \
    --before "$before" --after "$after" --plan "$work/plan_unrouted.tcl"
else
  cases=$((cases + 1))
fi

# Allow one net fewer than were rerouted
echo "case over_max: --max one below the rerouted count"
rerouted=$(tail -1 "$work/clean.log" | sed -n 's/^rerouted_nets: PASS, \([0-9]*\) nets rerouted.*/\1/p')
expect_failure over_max "more than the $((${rerouted:-1} - 1)) allowed" \
  --before "$before" --after "$after" --plan "$plan" --max $((${rerouted:-1} - 1))

# Point at an after DEF that is not there
echo "case missing_def: after DEF missing"
expect_failure missing_def "cannot read" --before "$before" --after "$work/no_such.def" --plan "$plan"

if [ "$failures" -ne 0 ]; then
  echo "test_rerouted_nets: FAIL, $failures of $cases cases not met"
  exit 1
fi
echo "test_rerouted_nets: PASS, $cases cases met"

#!/usr/bin/env bash
# Broken-copy tests of the own checks
set -uo pipefail

work=$WORK
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run a check on the real input and on a broken copy. The broken copy must fail with the
# finding, and the real input must not show that finding, whatever else it may fail on.
expect_failure() {
  local name=$1 finding=$2 good_args=$3 bad_args=$4
  eval "$CHECKS_MAKE $good_args CHECK_OUT=$work/$name/good" > "$work/$name.good.log" 2>&1
  if eval "$CHECKS_MAKE $bad_args CHECK_OUT=$work/$name/bad" > "$work/$name.log" 2>&1; then
    echo "selftest $name: FAIL, the check passed on a broken input"
    failures=$((failures + 1))
  elif ! grep -Eq "$finding" "$work/$name.log"; then
    echo "selftest $name: FAIL, the check failed without '$finding'"
    tail -5 "$work/$name.log"
    failures=$((failures + 1))
  elif grep -Eq "$finding" "$work/$name.good.log"; then
    echo "selftest $name: FAIL, the real input shows '$finding' too"
    failures=$((failures + 1))
  else
    echo "selftest $name: ok, $(grep -Em1 "$finding" "$work/$name.log")"
  fi
}

# Clock tree: eight buffers ahead of a register on the gradient stream, and two ahead of one
# accumulator in array cell 3,3
echo "selftest: breaking the clock tree of $CHECK_ODB"
if env CHECK_LAYOUT="$CHECK_ODB" OUT=$work/clock_tree.odb timeout 1800 $PNR scripts/break_clock_tree.tcl \
    > $work/break_clock_tree.log 2>&1; then
  expect_failure clock_tree 'FAIL port_register_offset' "check-clock-tree" \
    "check-clock-tree CHECK_ODB=$work/clock_tree.odb"
  expect_failure loop_skew 'FAIL loop_skew' "check-clock-tree" \
    "check-clock-tree CHECK_ODB=$work/clock_tree.odb"
else
  echo "selftest clock_tree: FAIL, could not write the broken database"
  tail -5 $work/break_clock_tree.log
  failures=$((failures + 1))
fi

# Threshold voltage: every third logic cell turned into its SLVT twin
python3 - "$CHECK_DEF" $work/slvt.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
count = 0
def swap(match):
    global count
    count += 1
    if count % 3 or re.match(r'(TAPCELL|FILLER|DECAP)', match.group(2)):
        return match.group(0)
    return f'{match.group(1)}{match.group(2)}_ASAP7_75t_SL'
head, rest = text.split('\nCOMPONENTS ', 1)
body, tail = rest.split('END COMPONENTS', 1)
body = re.sub(r'^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_(L|R|SL)\b', swap, body, flags=re.M)
open(sys.argv[2], 'w').write(f'{head}\nCOMPONENTS {body}END COMPONENTS{tail}')
PY
expect_failure vt_share 'FAIL, SLVT' "check-vt-share" "check-vt-share CHECK_DEF=$work/slvt.def"

# Utilization: a floorplan that lost a tenth of its cells
python3 - "$FLOORPLAN_DEF" $work/sparse.def <<'PY'
import sys
text = open(sys.argv[1]).read()
head, rest = text.split('\nCOMPONENTS ', 1)
count, rest = rest.split(' ;', 1)
body, tail = rest.split('END COMPONENTS', 1)
entries = [entry for entry in body.split(';') if entry.strip()]
kept = [entry for number, entry in enumerate(entries) if 'fake' in entry or number % 10]
open(sys.argv[2], 'w').write(f"{head}\nCOMPONENTS {len(kept)} ;{';'.join(kept)};\nEND COMPONENTS{tail}")
PY
expect_failure utilization 'FAIL starting_utilization' "check-utilization" \
  "check-utilization FLOORPLAN_DEF=$work/sparse.def"

# Scan chains: chain 3 cut in the middle, its shift input tied back to its own output
mkdir -p $work/trace
python3 scripts/check_scan_chains.py --netlist "$CHECK_NETLIST" --table $work/trace/chains.tsv \
  --order $work/trace/order.tsv > $work/trace.log 2>&1
if python3 scripts/break_netlist.py --netlist "$CHECK_NETLIST" --order $work/trace/order.tsv --chain 3 \
    --output $work/cut.v > $work/break_netlist.log 2>&1; then
  cat $work/break_netlist.log
  expect_failure scan_chains 'FAIL chain3:' "check-scan-chains" "check-scan-chains CHECK_NETLIST=$work/cut.v"

  # Shift: the cut netlist against the chains traced in the real one
  expect_failure scan_shift 'scan_shift: chain 3, [0-9]+ flops, [a-z ]+: [1-9][0-9]* samples wrong' \
    "check-scan-shift" "check-scan-shift CHECK_NETLIST=$work/cut.v SCAN_TABLE=$work/trace/chains.tsv"
else
  echo "selftest scan_chains: FAIL, could not cut a chain"
  cat $work/trace.log $work/break_netlist.log | tail -5
  failures=$((failures + 2))
fi

# Hold buffers: a limit below the count
expect_failure hold_buffers 'FAIL count: [0-9]+, limit 10$' "check-hold-buffers" "check-hold-buffers HOLD_BUFFER_LIMIT=10"

# Scan chains: the first flop of chain 3 renamed as a spare flop, which must stay off every chain
python3 - "$CHECK_NETLIST" $work/trace/order.tsv $work/spare.v <<'PY'
import re, sys
netlist, order, output = sys.argv[1:]
flop = next(line.split('\t')[2].strip() for line in open(order) if line.startswith('3\t0\t'))
text, count = re.subn(r'(SDF\w+\s+)\\?' + re.escape(flop) + r'(\s*\()', r'\1spare_selftest_0_flop_0\2', open(netlist).read())
if count != 1:
    sys.exit(f'found {count} declarations of {flop}')
open(output, 'w').write(text)
PY
expect_failure spares_off_chains 'FAIL spares_off_chains' "check-scan-chains" \
  "check-scan-chains CHECK_NETLIST=$work/spare.v"

# Scan chains: a spare flop that an ECO would put to use, left off every chain
spare_flop=$(grep -oE 'spare_[a-z]+_[0-9]+_flop_[0-9]+' "$CHECK_NETLIST" | head -1)
printf 'spare\tmaster\n%s\tSDFHx1_ASAP7_75t_R\n' "$spare_flop" > $work/spares_in_use.tsv
expect_failure spares_in_use 'FAIL every_flop_on_a_chain' "check-scan-chains" \
  "check-scan-chains SPARES_IN_USE=$work/spares_in_use.tsv"

# Four states: the RTL with the readout queue's valid flags left without reset
mkdir -p $work/rtl
rtl_files=""
for file in $RTL_FILES; do
  cp "$file" $work/rtl/
  rtl_files="$rtl_files $work/rtl/$(basename "$file")"
done
sed -i "s/entry_valid\[i\] <= 1'b0;/entry_valid[i] <= entry_valid[i];/" $work/rtl/wge_grad_out.sv
if cmp -s rtl/wge_grad_out.sv $work/rtl/wge_grad_out.sv; then
  echo "selftest xprop: FAIL, found no reset of entry_valid to remove"
  failures=$((failures + 1))
else
  expect_failure xprop 'xprop rtl: grad_tvalid first unknown' "check-xprop" "check-xprop XPROP_RTL='$rtl_files'"
fi

# Four states: a design file without the core clock's period
echo '{"clocks": [{"port": "apb_clk", "period_ns": 5.0}]}' > $work/no_core_period.json
expect_failure xprop_period 'check-xprop: FAIL, no core_clk period' "check-xprop" \
  "check-xprop XPROP_DESIGN=$work/no_core_period.json"

# Names: a register that keeps a dollar sign, and a component placed twice
python3 - "$CHECK_NETLIST" "$CHECK_DEF" $work <<'PY'
import re, sys
netlist, layout, work = sys.argv[1:]
text = open(netlist).read()
broken, count = re.subn(r'^(\s*SDF\w+\s+\\\S+?)(\s)', r'\1$1\2', text, count=1, flags=re.M)
if not count:
    sys.exit('no scan flop to rename')
open(f'{work}/dollar.v', 'w').write(broken)
text = open(layout).read()
head, rest = text.split('\nCOMPONENTS ', 1)
count, rest = rest.split(' ;', 1)
body, tail = rest.split('END COMPONENTS', 1)
entries = [entry for entry in body.split(';') if entry.strip()]
entries.append(entries[len(entries) // 2])
open(f'{work}/twice.def', 'w').write(f"{head}\nCOMPONENTS {len(entries)} ;{';'.join(entries)};\nEND COMPONENTS{tail}")
PY
expect_failure names_dollar 'FAIL netlist_dollar_name' "check-names" "check-names CHECK_NETLIST=$work/dollar.v"
expect_failure names_twice 'FAIL def_shared_name' "check-names" "check-names CHECK_DEF=$work/twice.def"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures checks did not catch their broken input"
  exit 1
fi
echo "selftest: PASS"

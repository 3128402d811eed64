#!/usr/bin/env bash
# Broken-copy tests of the flow checks
#
# Run by 'make check-selftest' after a detailed placement. Each case breaks one copy of a settings
# file, constraint file, netlist, DEF or database under build/flow/selftest, runs the check on it and
# passes only if the check fails with the expected finding. $PNR names the layout command, and
# $SYNTH_NAMES the step that gives the synthesized registers their RTL names.
set -uo pipefail

build=build/flow
work=$build/selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run one check on a broken input and expect it to fail with a finding
expect_failure() {
  local name=$1 finding=$2
  shift 2
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "selftest $name: FAIL, the check passed on a broken input"
    failures=$((failures + 1))
  elif ! grep -q "FAIL $finding" "$log"; then
    echo "selftest $name: FAIL, the check failed without 'FAIL $finding'"
    tail -5 "$log"
    failures=$((failures + 1))
  else
    echo "selftest $name: ok, $(grep -m1 "FAIL $finding" "$log")"
  fi
}

floorplan_check() {
  python3 scripts/check_floorplan.py --settings "$1" --floorplan "$2" --placed "$3"
}

settings=flow/settings.tcl
floorplan=$build/floorplan/dammam_wge.def
placed=$build/global_place/dammam_wge.def

# Check that the clean inputs pass first
if ! floorplan_check "$settings" "$floorplan" "$placed" > "$work/clean.log" 2>&1; then
  echo "selftest clean: FAIL, check_floorplan fails on the clean inputs"
  grep FAIL "$work/clean.log"
  exit 1
fi
echo "selftest clean: ok"

# Settings: seven chains, signals up to M8, another utilization
sed 's/^set scan_chain_count 8/set scan_chain_count 7/' $settings > $work/chains.tcl
expect_failure scan_chains setting_scan_chains floorplan_check $work/chains.tcl "$floorplan" "$placed"
sed 's/^set signal_layer_top M7/set signal_layer_top M8/' $settings > $work/layers.tcl
expect_failure signal_layers setting_signal_layers floorplan_check $work/layers.tcl "$floorplan" "$placed"
sed 's/^set core_utilization 54.0/set core_utilization 60.0/' $settings > $work/utilization.tcl
expect_failure utilization_setting setting_utilization floorplan_check $work/utilization.tcl "$floorplan" "$placed"

# Floorplan: a tenth of the cells gone, so the starting utilization falls
python3 - "$floorplan" $work/sparse.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split('\nCOMPONENTS ', 1)
count, rest = rest.split(' ;', 1)
body, tail = rest.split('END COMPONENTS', 1)
entries = [entry for entry in body.split(';') if entry.strip()]
kept = [entry for number, entry in enumerate(entries) if 'fake' in entry or number % 10]
open(sys.argv[2], 'w').write(f"{head}\nCOMPONENTS {len(kept)} ;{';'.join(kept)};\nEND COMPONENTS{tail}")
PY
expect_failure utilization_measured starting_utilization floorplan_check $settings $work/sparse.def "$placed"

# Placed design: a macro turned, a macro off the grid, a pin on the wrong edge, a plain flop,
# halos without their blockage, supply pins on M8
python3 - "$placed" $work <<'PY'
import re, sys
text = open(sys.argv[1]).read()
work = sys.argv[2]

def write(name, new):
    if new == text:
        sys.exit(f'{name}: nothing changed')
    open(f'{work}/{name}.def', 'w').write(new)

write('turned', re.sub(r'(- u_act_tile0\.u_macro fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )FN', r'\1N', text))
write('off_grid', re.sub(r'(- u_err_tile0\.u_macro fakeram_256x64 \+ \w+ \( )(-?\d+)',
                         lambda m: m.group(1) + str(int(m.group(2)) + 10), text))
write('pin_side', re.sub(r'(- act_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)', r'\g<1>149646', text, count=1, flags=re.S))
write('plain_flop', re.sub(r'SDFHx1_ASAP7_75t_(\w)', r'DFFHQNx1_ASAP7_75t_\1', text, count=1))
write('no_blockage', re.sub(r'\nBLOCKAGES \d+ ;.*?END BLOCKAGES', '', text, flags=re.S))
supply = text.split('\nPINS ', 1)
write('supply_layer', supply[0] + '\nPINS ' + supply[1].replace('+ LAYER M9', '+ LAYER M8', 3))
PY
expect_failure turned macro_pins_face_channel floorplan_check $settings "$floorplan" $work/turned.def
expect_failure off_grid macro_on_grid floorplan_check $settings "$floorplan" $work/off_grid.def
expect_failure pin_side pin_sides floorplan_check $settings "$floorplan" $work/pin_side.def
expect_failure plain_flop scan_flops floorplan_check $settings "$floorplan" $work/plain_flop.def
expect_failure no_blockage macro_keep_out floorplan_check $settings "$floorplan" $work/no_blockage.def
expect_failure supply_layer supply_pins floorplan_check $settings "$floorplan" $work/supply_layer.def

# Constraints: a name that matches nothing, and outputs left without a delay
sed 's/set_load 5 \[all_outputs\]/set_load 5 [get_ports {grad_tdata[*] grad_valid}]/' constraints/func.sdc > $work/unmatched.sdc
expect_failure unmatched_name sdc_clean env STAGE_IN=$build/global_place/dammam_wge.odb SDC=$work/unmatched.sdc \
  CHECK_ENDPOINTS=0 REPORT=$work/unmatched.rpt $PNR flow/check_sdc.tcl
grep -v 'set_output_delay .*\$grad_outputs' constraints/func.sdc > $work/unconstrained.sdc
expect_failure unconstrained unconstrained_endpoints env STAGE_IN=$build/global_place/dammam_wge.odb \
  SDC=$work/unconstrained.sdc CHECK_ENDPOINTS=1 REPORT=$work/unconstrained.rpt $PNR flow/check_sdc.tcl

# Constraints: the raw core reset reaching an output without a register
env STAGE_IN=$build/global_place/dammam_wge.odb OUT=$work/reset.odb $PNR scripts/break_reset.tcl > $work/break_reset.log 2>&1 \
  || { echo "selftest: could not write the broken reset database"; tail -5 $work/break_reset.log; exit 1; }
expect_failure reset_output input_to_output env STAGE_IN=$work/reset.odb SDC=constraints/func.sdc \
  CHECK_ENDPOINTS=1 REPORT=$work/reset.rpt $PNR flow/check_sdc.tcl

# Scan chains: the stage on the clean database, then with the APB reset cut from every register
detail_placed=${DETAIL_PLACE_ODB:-$build/detail_place/dammam_wge.odb}
mkdir -p $work/chains_clean $work/chain_end
if env STAGE_IN=$detail_placed STAGE_DIR=$work/chains_clean $PNR flow/scan_chains.tcl > $work/chains_clean.log 2>&1; then
  echo "selftest chains_clean: ok, $(grep -c '^scan chain [0-9]' $work/chains_clean.log) chains stitched"
else
  echo "selftest chains_clean: FAIL, the scan chain stage fails on the clean database"
  tail -5 $work/chains_clean.log
  failures=$((failures + 1))
fi
env STAGE_IN=$detail_placed OUT=$work/reset_cone.odb $PNR scripts/break_reset_cone.tcl > $work/break_reset_cone.log 2>&1 \
  || { echo "selftest: could not write the database without the APB reset"; tail -5 $work/break_reset_cone.log; exit 1; }
expect_failure chain_end chain_end env STAGE_IN=$work/reset_cone.odb STAGE_DIR=$work/chain_end $PNR flow/scan_chains.tcl

# Constraints: a macro hold derate kinder than the kit's corner ratio, in the FF arm and in the
# flow's one set for both corners
sed 's/^    set_timing_derate -early 1.00 -cell_check/    set_timing_derate -early 0.90 -cell_check/' constraints/func.sdc > $work/derate.sdc
expect_failure macro_derate "$work/derate.sdc FF: -early -cell_check" python3 scripts/macro_derate.py --check $work/derate.sdc
sed 's/^set_timing_derate -early 1.00 -cell_check/set_timing_derate -early 0.90 -cell_check/' constraints/flow.sdc > $work/derate_flow.sdc
expect_failure macro_derate_flow "$work/derate_flow.sdc one set: -early -cell_check" \
  python3 scripts/macro_derate.py --check $work/derate_flow.sdc

# Hand-off constraints: an SS view under an FF name, and an FF view with the SS early delay derate
cp views/dammam_wge_func_ss.sdc $work/dammam_wge_func_ff.sdc
expect_failure macro_derate_view_corner "$work/dammam_wge_func_ff.sdc: named for FF but written at SS" \
  python3 scripts/macro_derate.py --views $work/dammam_wge_func_ff.sdc
sed 's/^\(set_timing_derate -cell_delay -early\) 0.6500 /\1 0.9000 /' views/dammam_wge_func_ff.sdc > $work/view_early.sdc
expect_failure macro_derate_view "$work/view_early.sdc fakeram_256x64 FF: -early -cell_delay" \
  python3 scripts/macro_derate.py --views $work/view_early.sdc

# Path reports: hold dropped for every path that apb_clk captures, which leaves its groups without one
cp constraints/func.sdc $work/no_apb_hold.sdc
echo 'set_false_path -hold -to [get_clocks apb_clk]' >> $work/no_apb_hold.sdc
expect_failure paths_no_hold "group [a-z_]*: no hold path" env STAGE_IN=$detail_placed SDC=$work/no_apb_hold.sdc \
  MODE=func CORNER=slow REPORT=$work/no_apb_hold.rpt $PNR flow/report_paths.tcl

# Register names: two registers that would share a name, one named like another instance, one named
# like a net, and a dollar sign that is no synthesis tag
python3 - $build/synth/raw.v $work <<'PY'
import re, sys
text = open(sys.argv[1]).read()
work = sys.argv[2]
instances = [name for word, name in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', text, re.M) if word != 'module']
registers = [name for name in instances if '$' in name]
others = [name for name in instances if '$' not in name]
if not registers or not others:
    sys.exit('too few instances to break')
first, other = registers[0], others[-1]
base, suffix = first[:first.index('$')], first[first.index('$'):]
second = next((name for name in registers if not name.endswith(suffix)), None)
if second is None:
    sys.exit('every register ends alike')

def write(name, new):
    if new == text:
        sys.exit(f'{name}: nothing changed')
    open(f'{work}/{name}.v', 'w').write(new)

def rename(old, new):
    return re.sub(r'(^\s*\w+\s+)' + re.escape(old) + r'(\s)', lambda match: match.group(1) + new + match.group(2),
                  text, count=1, flags=re.M)

write('shared_name', rename(second, base + second[second.index('$'):]))
write('instance_clash', rename(other, base))
write('net_clash', re.sub(r'^(\s*wire\b)', lambda match: f'  wire {base} ;\n' + match.group(1), text, count=1, flags=re.M))
write('dollar_left', rename(other, other + '$1'))
PY
for finding in shared_name instance_clash net_clash dollar_left; do
  expect_failure $finding $finding $SYNTH_NAMES $work/$finding.v $work/$finding.out.v
done

# Register names in the proof's hints: a record in which two cells would share a name
python3 - $build/synth/stages/ladder.txt $work/record.txt <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines(keepends=True)
cells = [number for number, line in enumerate(lines)
         if not line.startswith('#') and len(line.split('\t')) > 2 and '$' in line.split('\t')[2]]
if len(cells) < 2:
    sys.exit('too few cells in the record')
first, second = (lines[number].split('\t') for number in cells[:2])
second[2] = first[2][:first[2].index('$')] + second[2][second[2].index('$'):]
lines[cells[1]] = '\t'.join(second)
open(sys.argv[2], 'w').writelines(lines)
PY
expect_failure record_shared_name shared_name $SYNTH_NAMES --record $work/record.txt $work/record.out.txt

# Layout: a macro moved off the grid and turned, and a cell's supply pin cut
env STAGE_IN=$build/global_place/dammam_wge.odb OUT=$work/broken.odb $PNR scripts/break_layout.tcl > $work/break.log 2>&1 \
  || { echo "selftest: could not write the broken database"; tail -5 $work/break.log; exit 1; }
expect_failure macro_grid macro_on_grid env STAGE_IN=$work/broken.odb LEGAL=0 REPORT=$work/layout.rpt $PNR flow/check_layout.tcl
grep -q "FAIL macro_orientation" $work/macro_grid.log && echo "selftest macro_orientation: ok" \
  || { echo "selftest macro_orientation: FAIL"; failures=$((failures + 1)); }
grep -q "FAIL supply_pins" $work/macro_grid.log && echo "selftest supply_pins: ok" \
  || { echo "selftest supply_pins: FAIL"; failures=$((failures + 1)); }

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures checks did not catch their broken input"
  exit 1
fi
echo "selftest: PASS"

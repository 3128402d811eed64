#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, by eqcheck
set -euo pipefail

# Arguments: netlist, work folder, stages folder, then the RTL files
netlist=$1
work=$2
stages=$3
shift 3
rtl_files=("$@")

# Run in the real folder, since eqcheck refuses paths through a link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# Read the cell libraries from the flow settings
mapfile -t libraries < <(tclsh <<'TCL'
source flow/settings.tcl
foreach file $liberty_files {
  if {![regexp {fake(ram|regfile)_} $file]} { puts $file }
}
TCL
)
mapfile -t macro_libraries < <(tclsh <<'TCL'
source flow/settings.tcl
foreach file $liberty_files {
  if {[regexp {fake(ram|regfile)_} $file]} { puts $file }
}
TCL
)
lib_args=()
for file in "${libraries[@]}" "${macro_libraries[@]}"; do
  lib_args+=(--lib "$file")
done

# Write the reference without the scan outputs
echo "equivalence: writing the reference"
gatesyn ref --top dammam_wge "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${rtl_files[@]}" \
  > "$work/out/reference.log" 2>&1 || { tail -20 "$work/out/reference.log"; exit 1; }

# Take the scan outputs off a copy of the netlist too
echo "equivalence: copying $netlist"
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body, count = re.subn(r'\boutput\s+\[7:0\]\s+scan_out\s*;', 'wire [7:0] scan_out;', body, count=1)
if count != 1:
    sys.exit('no scan_out output in the netlist')
open(sys.argv[2], 'w').write(head + ');' + body)
PY
cp -r "$stages" "$work/in/stages"

# Name the registers of the hints' register record as the netlist names them. Without it the record
# matches none of the netlist's registers, and eqcheck ran out of its budget pairing them by name.
python3 tools/register_names.py --record "$work/in/stages/ladder.txt" "$work/in/stages/ladder.txt"

# Let an x of the RTL take any value where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: 'dammam_wge'"
  echo "verilog_design2_top: 'dammam_wge'"
  printf "liberty_files: ["
  printf "'%s', " "${libraries[@]}" "${macro_libraries[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, apb_clk]"
  echo "reset: {core_rst_n: 0, apb_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: 'out/report.json'"
  echo "log_file: 'out/eqcheck.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equivalence: proving"
cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
tail -5 out/run.log
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, not equivalent"; exit 1 ;;
  2) echo "equivalence: FAIL, no answer"; exit 1 ;;
  *) echo "equivalence: FAIL, exit $status"; exit 1 ;;
esac

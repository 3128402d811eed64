#!/usr/bin/env bash
# Pin access of the block abstract
set -uo pipefail

lef=$BLOCK_LEF
work=$WORK_DIR
rm -rf "$work"
mkdir -p "$work"

# Route a parent round one abstract and report what failed
run_check() {
  local name=$1 block_lef=$2
  local log=$work/$name/check.log
  local start=$SECONDS status=0
  mkdir -p "$work/$name"
  if [ ! -f "$block_lef" ]; then
    echo "check_pin_access $name: FAIL, no $block_lef"
    return 1
  fi
  BLOCK_LEF=$block_lef WORK_DIR=$work/$name $PNR scripts/check_pin_access.tcl > "$log" 2>&1 || status=1
  grep -E '^(check_pin_access|check_pin_routes):|^FAIL|DRT-0073|\[ERROR' "$log" | sed "s/^/  /"
  if grep -qE 'DRT-0073|\[ERROR' "$log" || ! grep -q '^check_pin_access: PASS' "$log"; then
    status=1
  fi
  if [ $status = 0 ]; then
    echo "check_pin_access $name: PASS, $block_lef, $((SECONDS - start)) s"
  else
    echo "check_pin_access $name: FAIL, $block_lef, $((SECONDS - start)) s, see $log"
  fi
  return $status
}

echo "check_pin_access: $lef"
failures=0
run_check abstract "$lef" || failures=$((failures + 1))

# Expect a failure on a copy with one signal pin moved a micron into the block, under the obstruction
broken=$work/broken.lef
if [ -f "$lef" ] && python3 - "$lef" "$broken" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
width, height = (float(value) for value in re.search(r'SIZE (\S+) BY (\S+) ;', text).groups())
for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1$', text, re.M | re.S):
    rect = re.search(r'RECT\s+(\S+) (\S+) (\S+) (\S+) ;', match.group(2))
    if 'USE SIGNAL' not in match.group(2) or not rect:
        continue
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    step_x = 1.0 if x0 == 0 else -1.0 if x1 == width else 0.0
    step_y = 1.0 if y0 == 0 else -1.0 if y1 == height else 0.0
    if step_x or step_y:
        break
else:
    sys.exit('check_pin_access: no signal pin on an edge of the abstract')
moved = f'RECT  {x0 + step_x:.3f} {y0 + step_y:.3f} {x1 + step_x:.3f} {y1 + step_y:.3f} ;'
start = match.start(2)
text = text[:start + rect.start()] + moved + text[start + rect.end():]
open(sys.argv[2], 'w').write(text)
print(f'check_pin_access: broken copy with pin {match.group(1)} moved 1 um into the block')
PY
then
  if run_check broken "$broken" > "$work/broken.out"; then
    cat "$work/broken.out"
    echo "check_pin_access selftest: FAIL, the check passed on the broken copy"
    failures=$((failures + 1))
  elif ! grep -qE 'DRT-0073|^  FAIL pin access' "$work/broken.out"; then
    cat "$work/broken.out"
    echo "check_pin_access selftest: FAIL, the check failed on the broken copy without a pin access error"
    failures=$((failures + 1))
  else
    echo "check_pin_access selftest: ok, $(grep -m1 -E 'DRT-0073|FAIL pin access' "$work/broken.out" | sed 's/^ *//')"
  fi
else
  echo "check_pin_access selftest: FAIL, no broken copy made"
  failures=$((failures + 1))
fi

if [ $failures = 0 ]; then
  echo "check_pin_access: PASS"
else
  echo "check_pin_access: FAIL, $failures failures"
fi
[ $failures = 0 ]

#!/usr/bin/env bash
# Pin comparison selftest
set -euo pipefail

: "${REFERENCE:?}" "${LEF:?}" "${WORK:?}"
mkdir -p "$WORK"

# Expect a failure from each broken copy
expect_fail() {
  local name=$1 lef=$2
  if python3 scripts/compare_pins.py --reference "$REFERENCE" --lef "$lef" > "$WORK/$name.log" 2>&1; then
    echo "compare_pins selftest $name: FAIL, the comparison passed"
    exit 1
  fi
  echo "compare_pins selftest $name: ok, $(grep -m1 -E 'FAIL|differs|missing' "$WORK/$name.log")"
}

# Move one pin by one track
python3 - "$LEF" "$WORK/moved.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'(PIN scan_in\[0\]\n.*?RECT\s+)([\d.]+)(\s+[\d.]+\s+)([\d.]+)', text, re.S)
if not match:
    sys.exit('no scan_in[0] shape')
moved = f'{float(match.group(2)) + 0.048:.3f}', f'{float(match.group(4)) + 0.048:.3f}'
text = text[:match.start(2)] + moved[0] + match.group(3) + moved[1] + text[match.end(4):]
open(sys.argv[2], 'w').write(text)
PY
expect_fail moved "$WORK/moved.lef"

# Drop one pin
python3 - "$LEF" "$WORK/dropped.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'\s*PIN act_tvalid\n.*?END act_tvalid\n', '\n', text, count=1, flags=re.S)
if count != 1:
    sys.exit('no act_tvalid pin')
open(sys.argv[2], 'w').write(text)
PY
expect_fail dropped "$WORK/dropped.lef"

# Name a missing file
expect_fail missing "$WORK/none.lef"
echo "compare_pins selftest: PASS"

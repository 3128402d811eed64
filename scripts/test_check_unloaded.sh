#!/usr/bin/env bash
# Unloaded cell check on small netlists
set -uo pipefail

work=${WORK:?WORK is not set}
rm -rf "$work"
mkdir -p "$work"

# Write a netlist in which the second inverter drives the output, and give the first a load or none
write_netlist() {
  local load=$1
  cat > "$work/netlist.v" <<NETLIST
module top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_R first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R second (.A($load), .Y(y));
  INVx1_ASAP7_75t_R spare_inv (.A(a), .Y(n2));
endmodule
NETLIST
}

# Run the check and expect a verdict
expect() {
  local want=$1 what=$2 got
  if python3 scripts/check_unloaded.py --netlist "$work/netlist.v" > "$work/last.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" != "$want" ]; then
    echo "test_check_unloaded: FAIL, $what gave $got"
    cat "$work/last.log"
    exit 1
  fi
  echo "test_check_unloaded: $what: $got as expected"
}

write_netlist n1
expect pass "every cell loaded, an open spare"
write_netlist a
expect fail "an inverter that drives nothing"
: > "$work/netlist.v"
expect fail "an empty netlist"
echo "test_check_unloaded: PASS"

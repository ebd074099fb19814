#!/bin/bash
# the gate-level check must fail on a bad netlist: the synthesized chip with channel 4's reset pin
# tied high, so that the channel is never cleared: the workload from the check's starts and extra seeds,
# some of which may pass by chance where the random start suits the model. Run from the project's root
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${GATES_DESIGN:?GATES_DESIGN is not set}
netlist=${GATES_NETLIST:?GATES_NETLIST is not set}
work=build/gates-test
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "GATES TEST FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
pattern='.rst_n(\u_core.chan_rst_n[4] )'
grep -qF "$pattern" "$netlist" || fail "channel 4's reset pin not found in $netlist"
sed "s/\.rst_n(\\\\u_core\.chan_rst_n\[4\] )/.rst_n(1'b1)/" "$netlist" > "$work/tied.v"
[ "$(grep -cF "$pattern" "$work/tied.v")" -eq 0 ] || fail "the reset pin was not tied"
echo "+test=workload" > "$work/runs.txt"
GATES_NETLIST=$work/tied.v GATES_WORK=$work/run GATES_RUNS=$work/runs.txt \
  bash tests/gates/run.sh > "$work/run.log" 2>&1
status=$?
tail -n 4 "$work/run.log"
[ $status -ne 0 ] && grep -q "^GATES FAIL: [0-9]* runs failed" "$work/run.log" \
  || fail "the check did not fail on a channel whose reset pin is tied high"
echo "GATES TEST PASS: the check fails on a netlist with channel 4's reset pin tied high"

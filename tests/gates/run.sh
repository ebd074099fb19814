#!/bin/bash
# gate-level benches of a chip netlist, from random starts in which a reset held low from time 0 acts
#
# The chip's netlist (synthesized, or written from a final database) runs with its hardened channels
# from their RTL, as sign-off's gatesim runs them, and with every run of the design's bench. Verilator
# is a two-state simulator: a net that starts low gives no falling edge, so an asynchronous reset
# that is low from time 0 never acts on a flip-flop whose clock is gated off during reset. Silicon
# holds such a flip-flop by the reset's level. This check builds the bench with --x-initial-edge,
# which triggers edges on the initial values as a four-state start from X does, so that each run
# starts from a random state in which the resets act by level as in silicon.
#
# GATES_DESIGN   design file (bench files, channel RTL and the runs' plusargs)
# GATES_NETLIST  the chip's netlist, a Verilog file or a database (.odb)
# GATES_STARTS   starts of every run: seeds, and "ones" for all ones (default: 1 2 3 ones)
# GATES_EXTRA    more seeds for the workload run alone (default: 4 to 24)
# GATES_RUNS     the runs' plusargs, one a line (default: the design file's)
# GATES_WORK     work folder
# GATES_THREADS  runs side by side, and Verilator's build jobs (default 4)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${GATES_DESIGN:?GATES_DESIGN is not set}
netlist=${GATES_NETLIST:?GATES_NETLIST is not set}
work=${GATES_WORK:-build/gates/$(basename "$design" .json)}
threads=${GATES_THREADS:-4}
starts=${GATES_STARTS:-1 2 3 ones}
extra=${GATES_EXTRA-$(seq -s ' ' 4 24)}
period_ns=7.142
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "GATES FAIL: $*"
  exit 1
}

for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$design" ] || fail "no design file $design"
[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work"

# the netlist, written from a database where one is given
case $netlist in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/chip.v" > "$work/write_chip.tcl"
    timeout 600 openroad -no_init -exit -threads "$threads" "$work/write_chip.tcl" > "$work/write_chip.log" 2>&1 \
      || fail "write_verilog of $netlist"
    chip=$work/chip.v ;;
  *)
    chip=$netlist ;;
esac
grep -q "^module raindrop" "$chip" || fail "no module raindrop in $chip"
grep -q "^ *channel " "$chip" || fail "no channel instance in $chip"

# the channel's RTL (the modules below channel), the bench files and the runs, from the design file
python3 - "$design" "$work" << 'EOF' || fail "design file"
import json
import os
import re
import sys

design = json.load(open(sys.argv[1]))
work = sys.argv[2]
sources = {os.path.basename(path)[:-3]: path for path in design["files"] if path.endswith(".sv")}
needed = []
pending = ["channel"]
while pending:
    module = pending.pop()
    if module in needed:
        continue
    if module not in sources:
        continue
    needed.append(module)
    text = open(sources[module]).read()
    for name in re.findall(r"^\s*([a-z_0-9]+)\s+(?:#\s*\([^;]*?\)\s*)?u_[a-z_0-9]+\s*\(", text, re.M | re.S):
        pending.append(name)
if "channel" not in needed:
    sys.exit("no channel RTL in the design file")
with open(os.path.join(work, "channel_files.txt"), "w") as out:
    for module in needed:
        out.write(sources[module] + "\n")
with open(os.path.join(work, "bench_files.txt"), "w") as out:
    for path in design["bench"]["files"]:
        out.write(path + "\n")
with open(os.path.join(work, "runs.txt"), "w") as out:
    for plusargs in design["bench"]["plusargs"]:
        out.write(plusargs + "\n")
EOF
echo "channel RTL: $(xargs -n 1 basename < "$work/channel_files.txt" | tr '\n' ' ')"

# cell models from the typical Liberty; the clock gates and pads are in the scan check's models
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/liberty_cells.v" > "$work/yosys.log" 2>&1 || fail "read_liberty"
awk '/^module / { keep = ($2 !~ /^sg13g2_s?lgcp_1\(/) } keep { print }' "$work/liberty_cells.v" > "$work/cells.v"
grep -q "^module sg13g2_dfrbp_1" "$work/cells.v" || fail "no flip-flop model from read_liberty"

# two-state build with random starts, whose initial values trigger edges
# shellcheck disable=SC2046
timeout 1500 verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module raindrop_tb -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique --x-initial-edge -CFLAGS -O1 --Mdir "$work/obj" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  tests/scan/scan.vlt "$work/cells.v" tests/scan/cells.v "$chip" \
  $(cat "$work/channel_files.txt") $(cat "$work/bench_files.txt") > "$work/verilator.log" 2>&1 \
  || { tail -n 20 "$work/verilator.log"; fail "verilator"; }
[ -x "$work/obj/Vraindrop_tb" ] || fail "no bench binary"

# every run from every start, and the workload from the extra seeds
: > "$work/jobs.txt"
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  for start in $starts; do
    echo "$start $plusargs" >> "$work/jobs.txt"
  done
  case $plusargs in
    *test=workload*)
      for seed in $extra; do
        echo "$seed $plusargs" >> "$work/jobs.txt"
      done ;;
  esac
done < "${GATES_RUNS:-$work/runs.txt}"

run_one() {
  start=$1
  shift
  name=$(echo "$* $start" | tr -c 'A-Za-z0-9=_\n' '_')
  if [ "$start" = ones ]; then
    reset="+verilator+rand+reset+1"
  else
    reset="+verilator+rand+reset+2 +verilator+seed+$start"
  fi
  # shellcheck disable=SC2086
  timeout 300 "$GATES_BIN" "$@" +period_ns=$GATES_PERIOD $reset > "$GATES_LOGS/$name.log" 2>&1
  status=$?
  last=$(grep -v "^- \|^$" "$GATES_LOGS/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$GATES_LOGS/$name.log"; then
    echo "pass $start $*"
  else
    echo "FAIL $start $* (exit $status): $(grep -m 1 "ERROR\|%Error\|BENCH FAIL" "$GATES_LOGS/$name.log")"
  fi
}
export -f run_one
mkdir -p "$work/logs"
export GATES_BIN=$work/obj/Vraindrop_tb GATES_LOGS=$work/logs GATES_PERIOD=$period_ns
xargs -P "$threads" -L 1 bash -c 'run_one "$@"' _ < "$work/jobs.txt" > "$work/results.txt"
sort -k 3 "$work/results.txt" | sed 's/^/  /'
runs=$(wc -l < "$work/jobs.txt")
passed=$(grep -c "^pass " "$work/results.txt")
echo "gate-level runs of $(basename "$chip"): $passed of $runs passed"
[ "$runs" -gt 0 ] || fail "no runs"
[ "$passed" -eq "$runs" ] || fail "$((runs - passed)) runs failed"
echo "GATES PASS"

#!/bin/bash
# bench runs of the eight-channel derivative with one added bus stage at a time, given to the bench as a plusarg
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tree=build/derivative/tree
work=${DEPTH_WORK:-build/derivative/depth}
threads=${DEPTH_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
runs="registers contention track"

fail() {
  echo "DEPTH FAIL: $*"
  exit 1
}

make -s derivative-sources > /dev/null || fail "make derivative-sources"
mkdir -p "$work"

# kit cells in the rtl: the latch from the typical Liberty, pads and the clock gate from the scan simulation's models
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  select -module sg13g2_dllrq_1; write_verilog -noattr -selected $work/latch.v" > "$work/yosys.log" 2>&1 \
  || fail "read_liberty"
grep -q "^module sg13g2_dllrq_1" "$work/latch.v" || fail "no sg13g2_dllrq_1 model from the Liberty"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/raindrop8.json"))["files"]))') \
  || fail "file list of designs/raindrop8.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/raindrop8.json"))["bench"]["files"]))') \
  || fail "bench list of designs/raindrop8.json"

failures=0
for stage in bc cfg dmp; do
  parameter=${stage^^}_ADDED_STAGES
  variant=$work/$stage
  rm -rf "$variant"
  mkdir -p "$variant"
  cp -r "$tree/rtl" "$variant/rtl"

  # the core instance sets each depth on a line of its own
  line="    .$parameter (0),"
  [ "$(grep -cxF "$line" "$variant/rtl/raindrop.sv")" = 1 ] || fail "no line '$line' in $tree/rtl/raindrop.sv"
  sed -i "s/^    \.$parameter (0),\$/    .$parameter (1),/" "$variant/rtl/raindrop.sv"
  [ "$(grep -cxF "    .$parameter (1)," "$variant/rtl/raindrop.sv")" = 1 ] || fail "$parameter not raised"

  timeout 1800 verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module raindrop_tb --Mdir "$variant/obj" -o bench \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$work/latch.v" tests/scan/cells.v ${rtl_files//$tree\/rtl\//$variant\/rtl\/} $bench_files \
    > "$variant/verilator.log" 2>&1 || { tail -n 20 "$variant/verilator.log"; fail "verilator with $parameter 1"; }

  # runs side by side up to the thread count, each within the watchdog of the bench
  for run in $runs; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    timeout 600 "$variant/obj/bench" +verilator+seed+1 "+test=$run" "+${stage}_added=1" +period_ns=7.142 \
      > "$variant/$run.log" 2>&1 &
  done
  wait
  for run in $runs; do
    log=$variant/$run.log
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
      echo "PASS $parameter 1 +test=$run +${stage}_added=1"
    else
      echo "FAIL $parameter 1 +test=$run +${stage}_added=1: $(grep -m 1 "ERROR\|%Error\|BENCH FAIL" "$log")"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -gt 0 ]; then
  echo "DEPTH FAIL: $failures of 9 runs"
  exit 1
fi
echo "DEPTH PASS: 9 runs"

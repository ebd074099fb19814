#!/bin/sh
# scan shift simulation of a final netlist
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${SCAN_LEVEL:-channel}
work=${SCAN_WORK:-$root/build/scan/$level}
threads=${SCAN_THREADS:-2}
channel_netlist=${CHANNEL_NETLIST:-$root/build/channel/final.v}
raindrop_netlist=${RAINDROP_NETLIST:-$root/build/raindrop/final.v}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
cd "$root"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# netlists, written from a database where one is given
netlists=
add_netlist() {
  name=$1
  source=$2
  [ -f "$source" ] || fail "no $name netlist $source"
  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$work/$name.v" > "$work/write_$name.tcl"
      timeout 300 openroad -no_init -exit -threads "$threads" "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1 \
        || fail "write_verilog of $source"
      netlists="$netlists $work/$name.v" ;;
    *)
      netlists="$netlists $source" ;;
  esac
}

case $level in
  channel)
    add_netlist channel "$channel_netlist"
    define=-DLEVEL_CHANNEL ;;
  raindrop)
    add_netlist raindrop "$raindrop_netlist"
    add_netlist channel "$channel_netlist"
    define= ;;
  *)
    fail "unknown level $level" ;;
esac

# chains traced through the netlist, unless their lengths are given
# shellcheck disable=SC2086
python3 tests/scan/chains.py "$level" $netlists > "$work/chains.txt" || { cat "$work/chains.txt"; fail "chain trace"; }
cat "$work/chains.txt"
lengths=${SCAN_LENGTHS:-$(awk '/^chain / { print $5 }' "$work/chains.txt")}

# chains within the balance that the specification gives
balance=${SCAN_BALANCE_PCT:-10}
echo "$lengths" | tr ' ' '\n' | awk -v limit="$balance" '
  NF { if (n == 0 || $1 < low) low = $1; if ($1 > high) high = $1; n++ }
  END {
    spread = (low > 0) ? 100 * (high - low) / low : 100
    printf "chains %d to %d flops, %.1f%% apart (limit %s%%)\n", low, high, spread, limit
    exit !(n > 0 && spread <= limit)
  }' || fail "chains out of balance"
inversions=$(awk '/^chain / { print $9 }' "$work/chains.txt")
plusargs=
count=0
for length in $lengths; do
  plusargs="$plusargs +length$count=$length"
  count=$((count + 1))
done
count=0
for inverted in $inversions; do
  plusargs="$plusargs +inverted$count=$inverted"
  count=$((count + 1))
done
plusargs="+chains=$count$plusargs"

# cell models from the typical Liberty, with a monitor on every reset and set pin
# read_liberty skips the clock gates, whose models are in cells.v
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/liberty_cells.v" > "$work/yosys.log" 2>&1 || fail "read_liberty"
awk '
  /^module / { keep = ($2 !~ /^sg13g2_s?lgcp_1\(/); reset = 0; set = 0 }
  /^  input RESET_B;/ { reset = 1 }
  /^  input SET_B;/ { set = 1 }
  /^endmodule/ && keep && reset { print "  always @(RESET_B) if (scan_tb.watching && !RESET_B) scan_tb.resets = scan_tb.resets + 1;" }
  /^endmodule/ && keep && set { print "  always @(SET_B) if (scan_tb.watching && !SET_B) scan_tb.resets = scan_tb.resets + 1;" }
  keep { print }
' "$work/liberty_cells.v" > "$work/cells.v"
grep -q "scan_tb.resets" "$work/cells.v" || fail "no reset pin found in the cell models"

# two-state simulation with a random start state
# shellcheck disable=SC2086
timeout 900 verilator --binary --timing -j "$threads" --top-module scan_tb $define -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -CFLAGS -O0 --Mdir "$work/obj" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  tests/scan/scan.vlt "$work/cells.v" tests/scan/cells.v $netlists tests/scan/scan_tb.sv > "$work/verilator.log" 2>&1 \
  || { tail -n 20 "$work/verilator.log"; fail "verilator"; }
# shellcheck disable=SC2086
timeout 600 "$work/obj/Vscan_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+${SCAN_SEED:-1} > "$work/scan.log" 2>&1 \
  || { tail -n 20 "$work/scan.log"; fail "simulation did not finish"; }
grep -v "^- " "$work/scan.log"
grep -q "^SCAN PASS" "$work/scan.log"

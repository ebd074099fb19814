#!/bin/bash
# the bonding script must fail on a pinout table that disagrees with the die: the specification
# with the first two west positions swapped (pps_in and IOVDD). Run from the project's root after
# make floorplan-raindrop
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=build/bonding-test
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "BONDING TEST FAIL: $*"
  exit 1
}

[ -f build/raindrop/1_floorplan.odb ] || fail "no floorplan build/raindrop/1_floorplan.odb"
row0='^0    ``pps_in``      VDD           VSS            VSS$'
row1='^1    IOVDD           VSS           VDD            ``scan_en``$'
grep -q "$row0" doc/specification.rst || fail "row 0 of the pinout table not found"
grep -q "$row1" doc/specification.rst || fail "row 1 of the pinout table not found"
sed -e "s/$row0/0    IOVDD           VDD           VSS            VSS/" \
    -e "s/$row1/1    \`\`pps_in\`\`      VSS           VDD            \`\`scan_en\`\`/" \
    doc/specification.rst > "$work/specification.rst"
[ "$(diff doc/specification.rst "$work/specification.rst" | grep -c '^>')" -eq 2 ] || fail "the table was not changed in two rows"
PINOUT_SPEC=$work/specification.rst BONDING_CSV=$work/bonding.csv \
  openroad -no_init -exit -threads 1 flow/scripts/raindrop_bonding.tcl > "$work/bonding.log" 2>&1
status=$?
grep "^bonding list" "$work/bonding.log"
[ $status -ne 0 ] && grep -q "disagrees with the pinout table" "$work/bonding.log" && [ ! -e "$work/bonding.csv" ] \
  || fail "the bonding script did not fail on a table with two pins swapped"
echo "BONDING TEST PASS: the script fails on a table with pps_in and IOVDD swapped"

#!/bin/bash
# Usage: checks/xcheck.sh [RTL_DIRECTORY]
# Four-state simulation of mbr in Icarus: no control output may be unknown once the resets have
# acted. The RTL files are those of design.json, or of the file that DESIGN_JSON names, with rtl/
# taken from RTL_DIRECTORY when one is given. XCHECK_DIR names another output folder.
set -u
cd "$(dirname "$0")/.."
source_directory=${1:-rtl}
design=${DESIGN_JSON:-design.json}
build=${XCHECK_DIR:-build/tb/xcheck}
mkdir -p "$build"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "
import json, sys
for name in json.load(open(sys.argv[2]))['files']:
    print(sys.argv[1].rstrip('/') + name[3:] if name.startswith('rtl/') else name)
" "$source_directory" "$design") || exit 1

iverilog -g2012 -DFUNCTIONAL -o "$build/xcheck.vvp" -s xcheck_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $files checks/xcheck_tb.sv > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -n 30
  echo "XCHECK FAIL: the design did not compile"
  exit 1
fi

timeout 600 vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1
status=$?
grep "XCHECK" "$build/run.log"
if [ $status -ne 0 ] || ! tail -n 5 "$build/run.log" | grep -q "^XCHECK PASS" || grep -q "XCHECK FAIL" "$build/run.log"; then
  echo "xcheck failed, see $build/run.log"
  exit 1
fi

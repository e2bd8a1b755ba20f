#!/bin/bash
set -u
cd "$(dirname "$0")/.."
source_directory=${1:-rtl}
build=${SKIP_WAIT_STATES_DIR:-build/skip_wait_states}
mkdir -p "$build"

fail() {
  echo "SKIP WAIT STATES FAIL: $1"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$source_directory/mbr.sv" ] || fail "no mbr.sv in $source_directory"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(python3 -c "
import json, sys
for name in json.load(open('design.json'))['files']:
    print(sys.argv[1].rstrip('/') + name[3:] if name.startswith('rtl/') else name)
" "$source_directory") || fail "cannot read design.json"

iverilog -g2012 -DFUNCTIONAL -o "$build/skip_wait_states.vvp" -s skip_wait_states_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $files checks/skip_wait_states.sv > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$build/compile.log" | tail -n 30
  fail "the testbench did not compile, see $build/compile.log"
fi

timeout 300 vvp -n "$build/skip_wait_states.vvp" > "$build/run.log" 2>&1
status=$?
grep -v "\$finish called\|PASS$" "$build/run.log"
[ $status -eq 124 ] && fail "simulation timed out, see $build/run.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $build/run.log"
failures=$(grep -c "SKIP WAIT STATES FAIL" "$build/run.log")
[ "$failures" -eq 0 ] || fail "$failures checks failed on $source_directory, see $build/run.log"
tail -n 5 "$build/run.log" | grep -q "^SKIP WAIT STATES PASS" || fail "no result, see $build/run.log"
echo "SKIP WAIT STATES PASS on $source_directory"

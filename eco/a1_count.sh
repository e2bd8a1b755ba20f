#!/bin/bash
set -euo pipefail

build=$(realpath -m "${1:-build/a1_count}")
grant_patch=$(realpath "${GRANT_PATCH:-eco/a1_grant.patch}")
status_patch=$(realpath "${STATUS_PATCH:-eco/a1_status.patch}")
export STDCELL_SLOW_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export TMPDIR=${TMPDIR:-/tmp}

# TREES
# A0 is this tree as it stands, with its RTL unpatched.
rm -rf "$build/a0_tree" "$build/a1_tree"
mkdir -p "$build"
rsync -a --exclude build --exclude .git ./ "$build/a0_tree/"
rsync -a --exclude build --exclude .git ./ "$build/a1_tree/"
patch -d "$build/a1_tree" -p1 -s < "$grant_patch"
patch -d "$build/a1_tree" -p1 -s < "$status_patch"

# SYNTHESIS
# The project's synthesis of each stepping, as make synth runs it.
for stepping in a0 a1; do
  make -s -C "$build/${stepping}_tree" synth STAGE_DIR="$build/$stepping" WORK_DIR="$build/$stepping/flow" NUM_THREADS=2
done

# SPARE MAPPING
# The grant patch adds an inverter for each grant that this A0 netlist carries only inverted.
inverted_grants=$(python3 eco/a1_eco_check.py --liberty "$STDCELL_SLOW_LIB" --a0 "$build/a0/synth.v" --inverted-grants)
echo "eco_grant: INVERTED_GRANTS=$inverted_grants"
mkdir -p "$build/spare"
SPARE_TOP=eco_grant SPARE_PARAMETERS="INVERTED_GRANTS=$inverted_grants" SPARE_NETLIST="$build/spare/eco_grant.v" \
  yosys -q -l "$build/spare/eco_grant.log" -c eco/a1_spare_map.tcl
for top in eco_axi_error eco_error_core eco_status_read; do
  SPARE_TOP=$top SPARE_NETLIST="$build/spare/$top.v" yosys -q -l "$build/spare/$top.log" -c eco/a1_spare_map.tcl
done

# COUNTS
python3 eco/a1_count.py --liberty "$STDCELL_SLOW_LIB" --a0 "$build/a0/synth.v" --a1 "$build/a1/synth.v" \
  --spare "$build/spare" --out "$build/count"

# PATCHED A0 AGAINST A1
# Random simulation at every endpoint, then a SAT proof over the endpoints that the patch reaches.
python3 eco/a1_eco_check.py --liberty "$STDCELL_SLOW_LIB" --a0 "$build/a0/synth.v" --a1 "$build/a1/synth.v" \
  --patches "$build/spare" --out "$build/check"
yosys -q -l "$build/check/formal.log" -p "read_verilog $build/check/formal_a1.v $build/check/formal_patched.v;
  miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; sat -verify -prove-asserts miter"
echo "A0 with the spare-mapped patches is equivalent to A1 at the patched endpoints"

#!/bin/bash
# A1 ROUTE
# The touched nets are routed in a scratch session with every other net held as special wires (eco/a1_route.py).
# Where that leaves markers against held nets, those nets are released and routed again with the touched nets in
# a new scratch session, up to A1_RELEASE_ROUNDS times. The result is spliced into the edited DEF
# (eco/a1_splice.py) and read into the A1 database (eco/a1_finish.tcl). Antenna loading (eco/a1_antenna.tcl)
# may then change nets, which are routed in the same way, up to A1_ANTENNA_ROUNDS times. Each round keeps the
# markers of its last pass (reports/a1_drc_roundN.rpt) for eco/a1_cleanup.tcl. Environment as the make
# file exports it (eco/a1.mk).
set -euo pipefail
openroad_run() { openroad -no_init -no_splash -exit -threads "$NUM_THREADS" "$@"; }
dir=$(dirname "$A1_ROUTE_DB")
edit=$A1_EDIT_DEF
touched=$A1_TOUCHED
cp "$touched" "$dir/touched_all.txt"
rm -f "$A1_REPORTS_DIR/a1_antenna_loading.txt" "$A1_REPORTS_DIR"/a1_drc_round*.rpt
for round in $(seq 0 "$A1_ANTENNA_ROUNDS"); do
  release=$dir/release_${round}_0.txt
  : > "$release"
  for pass in $(seq 0 "$A1_RELEASE_ROUNDS"); do
    # Few passes while the markers only serve to name the nets to release, the full count after
    iterations=$DROUTE_END_ITER
    if [ "$pass" -eq 0 ] && [ "$A1_RELEASE_ROUNDS" -gt 0 ]; then iterations=$A1_FIRST_ITERATIONS; fi
    echo "a1_route.sh: round $round pass $pass: $(wc -l < "$touched") touched and $(wc -l < "$release") released nets, $iterations passes"
    routed=$dir/routed_${round}.def
    named=$dir/named_${round}_${pass}.txt
    A1_EDIT_DEF=$edit A1_TOUCHED=$touched A1_RELEASE_IN=$release A1_RELEASE_OUT=$named A1_ROUTED_DEF=$routed \
      A1_ITERATIONS=$iterations openroad_run -python eco/a1_route.py
    markers=$(grep -c "violation type:" "$A1_REPORTS_DIR/a1_drc.rpt" 2>/dev/null || true)
    new=$(sort -u "$release" | comm -13 - <(sort -u "$named") | wc -l)
    echo "a1_route.sh: round $round pass $pass: ${markers:-0} markers, $new more held nets named"
    if [ "${markers:-0}" -eq 0 ] || [ "$pass" -eq "$A1_RELEASE_ROUNDS" ]; then break; fi
    if [ "$new" -eq 0 ] && [ "$pass" -gt 0 ]; then break; fi
    next=$dir/release_${round}_$((pass + 1)).txt
    sort -u "$release" "$named" > "$next"
    release=$next
  done
  cp "$A1_REPORTS_DIR/a1_drc.rpt" "$A1_REPORTS_DIR/a1_drc_round$round.rpt" 2>/dev/null || : > "$A1_REPORTS_DIR/a1_drc_round$round.rpt"
  python3 eco/a1_splice.py "$edit" "$routed" "$touched" "$release" "$dir/spliced_$round.def"
  cat "$release" >> "$dir/touched_all.txt"
  A1_SPLICED_DEF=$dir/spliced_$round.def openroad_run eco/a1_finish.tcl
  next_def=$dir/edit_$((round + 1)).def
  next_touched=$dir/touched_$((round + 1)).txt
  A1_TOUCHED_ALL=$dir/touched_all.txt A1_NEXT_DEF=$next_def A1_NEXT_TOUCHED=$next_touched openroad_run eco/a1_antenna.tcl
  if [ ! -e "$next_def" ]; then
    echo "a1_route.sh: done after round $round"
    exit 0
  fi
  cat "$next_touched" >> "$dir/touched_all.txt"
  edit=$next_def
  touched=$next_touched
done
echo "a1_route.sh: nets still over the antenna limit after $A1_ANTENNA_ROUNDS loading rounds" >&2
exit 1

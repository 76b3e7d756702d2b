#!/bin/bash
# The kit's layout rules that sign-off does not run on a chip GDS of this size, run on the whole GDS:
# - the kit's extra deck (sg13g2_maximal.drc), filler and recommended rules included, which sign-off runs
#   only with extra_rules (off here for time, signoff/almere_dei.toml) and in no release over 10,000 cells;
# - TopMetal2's space beside wide lines (TM2.bR, scripts/tm2_wide_space.drc), which the kit's main deck
#   states but does not find.
# Usage: scripts/kit_drc.sh GDS TOPCELL OUTDIR [THREADS]
# Exit 0 with no marker, 1 with any marker, 2 when a deck did not run to its end or left no report.
set -uo pipefail
gds=$1; top=$2; out=$3; threads=${4:-4}
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
[ -f "$gds" ] || { echo "KIT_DRC ERROR no GDS: $gds"; exit 2; }
[ -f "$deck" ] || { echo "KIT_DRC ERROR no kit deck: $deck"; exit 2; }
mkdir -p "$out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out"/*.lyrdb "$out"/*.log "$out/summary.txt"

start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/maximal.lyrdb" \
  -rd log="$out/maximal.log" -rd threads="$threads" -rd run_mode=deep > "$out/maximal.out" 2>&1 &
maximal=$!
klayout -b -r scripts/tm2_wide_space.drc -rd input="$gds" -rd topcell="$top" -rd report="$out/tm2_wide_space.lyrdb" \
  -rd threads=1 > "$out/tm2_wide_space.out" 2>&1
tm2_status=$?
wait $maximal
maximal_status=$?
echo "klayout: $(( ($(date +%s) - start) / 60 )) minutes" > "$out/time.txt"

status=0
# each deck's own last line shows that it ran to its end
if [ $maximal_status -ne 0 ] || ! grep -q "KLayout DRC run for maximum ruleSet completed" "$out/maximal.out"; then
  echo "KIT_DRC ERROR sg13g2_maximal.drc did not run to its end (exit $maximal_status, see $out/maximal.out)"; status=2
fi
if [ $tm2_status -ne 0 ] || ! grep -q "^TM2.bR: [0-9]* marker" "$out/tm2_wide_space.out"; then
  echo "KIT_DRC ERROR tm2_wide_space.drc did not run to its end (exit $tm2_status, see $out/tm2_wide_space.out)"; status=2
fi
[ $status -eq 0 ] || exit $status
python3 scripts/kit_drc_summary.py "$top" "$out/maximal.lyrdb" "$out/tm2_wide_space.lyrdb" | tee "$out/summary.txt"
exit ${PIPESTATUS[0]}

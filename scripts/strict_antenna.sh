#!/bin/bash
# The kit's antenna deck made stricter, on a chip GDS: a diode protects a gate only on the layers where it
# is already joined to the gate's net. Sign-off's antenna check and the kit's deck as shipped both miss
# nets across the partition's edge and into the output pads, whose views carry no antenna values.
# Usage: scripts/strict_antenna.sh GDS TOPCELL OUTDIR   (deep mode, one thread; about three hours a chip)
set -euo pipefail
gds=$1; top=$2; out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "STRICT_ANTENNA ERROR no GDS: $gds"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "STRICT_ANTENNA ERROR no kit deck: $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"
# The deck writes its report relative to the GDS's folder, so both paths go in whole.
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/summary.txt"
# The run-time copy of the deck lies in the build folder, outside the repository.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the copy is the kit's deck as shipped
grep -q '"d" => diode' "$out/strict.drc" || { echo "STRICT_ANTENNA ERROR the deck's edit did not apply"; exit 1; }
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads=1 \
  > "$out/klayout.log" 2>&1 || { echo "STRICT_ANTENNA ERROR klayout failed (see $out/klayout.log)"; exit 1; }
echo "klayout: $(( ($(date +%s) - start) / 60 )) minutes" > "$out/time.txt"
python3 scripts/strict_antenna_summary.py "$out/antenna.lyrdb" | tee "$out/summary.txt"

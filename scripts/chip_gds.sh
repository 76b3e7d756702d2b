#!/bin/bash
# Chip GDS: cells and macros merged under the routed DEF, the kit's seal ring, then metal fill
set -euo pipefail
chip_dir=$1
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
edi_gds=build/dei_edi/6_final.gds
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
work=$chip_dir/gds
mkdir -p "$work"

# The layer file finds its LEFs relative to the DEF's folder, so it is written for that folder.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output "$work/klayout.lyt" \
  --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef \
    $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef build/dei_edi/dei_edi.lef \
  --reference-dir "$chip_dir" --map-files $platform/sg13g2.map

# Only the listed LEFs are read. The DEF's folder holds the flow's copy of the partition's abstract, which
# KLayout would read a second time by default and then stop on a duplicate macro.
sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' "$work/klayout.lyt"
grep -q '<read-lef-with-def>false</read-lef-with-def>' "$work/klayout.lyt" || { echo "klayout.lyt still reads the LEFs beside the DEF"; exit 1; }

# seal ring over the whole die, whose size the DEF gives
read die_width die_height < <(awk '/^DIEAREA/ {dbu = 1000; printf "%.3f %.3f\n", ($7 - $3) / dbu, ($8 - $4) / dbu; exit}' "$chip_dir/6_final.def")
test -n "$die_height" || { echo "no DIEAREA in $chip_dir/6_final.def"; exit 1; }
export PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
klayout -n sg13g2 -zz -r $scripts/sealring.py -rd width=$die_width -rd height=$die_height -rd output="$work/sealring.gds"

# The SRAMs' bit-cell kit holds cells with no layout of their own. Until the partition's routed GDS
# exists its cell stays empty too, which the merge would otherwise report as an error.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
gds_files="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds \
  $sram/gds/RM_IHPSG13_1P_2048x64_c2_bm_bist.gds $sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds"
if [ -f $edi_gds ]; then
  gds_files="$gds_files $edi_gds"
else
  echo "warning: $edi_gds not found; the partition's cell in the chip GDS is empty"
  export GDS_ALLOW_EMPTY="$GDS_ALLOW_EMPTY|dei_edi"
fi
klayout -zz -rd design_name=almere_dei -rd in_def="$chip_dir/6_final.def" -rd in_files="$gds_files" \
  -rd seal_file="$work/sealring.gds" -rd out_file="$work/merged.gds" -rd tech_file="$work/klayout.lyt" \
  -rd layer_map=$platform/sg13g2.map -r $FLOW_HOME/util/def2stream.py

# Metal fill from the kit's script. Its Activ and poly step does not end in reasonable time on this die,
# so that fill is our own, outside every cell.
klayout -n sg13g2 -zz -r $scripts/filler.py -rd output_file="$work/metal_fill.gds" -rd no_activ "$work/merged.gds"

# The kit's squares sit on one grid and miss most gaps between routes; ours fill what they leave.
klayout -b -r scripts/fill_metal.py -rd input="$work/metal_fill.gds" -rd output="$work/metal_fill2.gds" -rd threads=4
klayout -b -r scripts/chip_fill_feol.py -rd input="$work/metal_fill2.gds" -rd output="$chip_dir/6_final.gds" -rd threads=4

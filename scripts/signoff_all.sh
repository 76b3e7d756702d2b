#!/bin/bash
# Rebuild both levels to GDS, then run sign-off at each level and the project's own checks.
# Branches that share no file run side by side: the partition's sign-off beside the chip's stages, and,
# once the chip's routed database is final, the chip's GDS and sign-off beside the late change; the kit's
# rules that sign-off leaves out (make kit-drc, kit-drc-eco) run beside each level's sign-off. Every step
# runs even after another has failed, and the exit status is 1 if any failed. Each branch's output goes to
# build/signoff_all/BRANCH.log, and each step's start, end and status to build/signoff_all/steps.log.
# With RELEASE=1 each level's sign-off is its release run (--release), on the same build.
set -u
threads=${THREADS:-4}
edi_threads=${EDI_THREADS:-$threads}
release=()
if [ "${RELEASE:-0}" = 1 ]; then
  release=(--release)
fi
out=build/signoff_all
rm -rf $out
mkdir -p $out
: > $out/failed

step() {
  echo "$(date -u +%FT%TZ) start $*" >> $out/steps.log
  echo "== $*"
  if "$@"; then
    echo "$(date -u +%FT%TZ) pass  $*" >> $out/steps.log
  else
    echo "$(date -u +%FT%TZ) FAIL  $*" >> $out/steps.log
    echo "$*" >> $out/failed
  fi
}

# the partition, and its views for the chip
step make edi-gds EDI_THREADS=$edi_threads
step make edi-abstract EDI_ABSTRACT_SOURCE=6_final EDI_THREADS=$edi_threads

# the partition's sign-off and the RTL's four-state reset check, beside the chip's stages
(
  step signoff run signoff/dei_edi.toml "${release[@]}"
  step make reset-x
) > $out/edi.log 2>&1 &
edi_branch=$!

step make build/almere_dei/6_final.odb EDI_ABSTRACT_SOURCE=6_final THREADS=$threads

# the chip's GDS and sign-off, beside the late change on its routed database with its sign-off and checks
# (the late change's scan shift has a build folder of its own)
(
  step make chip-final EDI_ABSTRACT_SOURCE=6_final THREADS=$threads
  step make kit-drc THREADS=4 > $out/kit_drc.log 2>&1 &
  step signoff run signoff/almere_dei.toml "${release[@]}"
  wait
) > $out/chip.log 2>&1 &
chip_branch=$!
(
  step make eco-rtl
  step make eco-final THREADS=$threads
  step make kit-drc-eco THREADS=4 > $out/kit_drc_eco.log 2>&1 &
  step make eco-moved
  step signoff run signoff/almere_dei_eco.toml "${release[@]}"
  step make eco-checks
  wait
) > $out/eco.log 2>&1 &
eco_branch=$!

# the chip's checks read both levels' sign-off parasitics
wait $edi_branch
wait $chip_branch
step make flat-timing
step make flat-timing-kit
step make clock-insertion
step make reset-arrival
step make net-shares
step make em
step make scan-shift
step make utilisation UTIL_EDI_ODB=build/dei_edi/6_final.odb UTIL_CHIP_ODB=build/almere_dei/6_final.odb
step make spare-list
wait $eco_branch

cat $out/steps.log
if [ -s $out/failed ]; then
  echo "== failed:"
  sed 's/^/   /' $out/failed
  exit 1
fi
echo "== every step passed"

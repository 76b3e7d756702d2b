#!/bin/bash
# Rebuild both levels to GDS, then run sign-off at each level and the project's own checks. Every step runs
# even after another has failed, and the exit status is 1 if any failed.
set -u
threads=${THREADS:-4}
failed=()

step() {
  echo "== $*"
  "$@" || failed+=("$*")
}

step make edi-gds EDI_THREADS=$threads
step make edi-abstract EDI_ABSTRACT_SOURCE=6_final EDI_THREADS=$threads
step make chip-final EDI_ABSTRACT_SOURCE=6_final THREADS=$threads
step signoff run signoff/dei_edi.toml
step signoff run signoff/almere_dei.toml
step make flat-timing
step make clock-insertion
step make scan-shift
step make reset-x
step make utilisation UTIL_EDI_ODB=build/dei_edi/6_final.odb UTIL_CHIP_ODB=build/almere_dei/6_final.odb

# the late change, on the frozen chip's routed database
step make eco-rtl
step make eco-final THREADS=$threads
step make eco-moved
step signoff run signoff/almere_dei_eco.toml
step make eco-checks

if [ ${#failed[@]} -gt 0 ]; then
  echo "== failed:"
  printf '   %s\n' "${failed[@]}"
  exit 1
fi
echo "== every step passed"

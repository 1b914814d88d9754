#!/usr/bin/env bash
# Partition views for the top: LEF abstract and one Liberty model a corner
# Usage: write_views.sh LEVEL STAGE OUTDIR, STAGE 3_place or 6_final
# VIEW_RESULTS and VIEW_SDC_FILE name another results folder and SDC, for an ECO's level
set -euo pipefail
level=$1
stage=$2
out=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
base=$root/build/flow/$level
vars=$base/objects/asap7/$level/base/vars.sh
results=${VIEW_RESULTS:-$base/results/asap7/$level/base}
source "$vars"

export VIEW_DESIGN=$level
export VIEW_ODB=$results/$stage.odb
export VIEW_SDC=${VIEW_SDC_FILE:-$root/flow/sdc/$level.sdc}
export VIEW_DIR=$out
export VIEW_SPEF=""
if [[ $stage == 6_final ]]; then
  export VIEW_SPEF=$results/6_final.spef
fi
for file in "$VIEW_ODB" "$VIEW_SDC" ${VIEW_SPEF:+"$VIEW_SPEF"}; do
  if [[ ! -f $file ]]; then
    echo "write_views: no $file" >&2
    exit 1
  fi
done
mkdir -p "$out"

for corner in slow fast typ; do
  case $corner in
    slow) export VIEW_LIBS=$SLOW_LIB_FILES ;;
    fast) export VIEW_LIBS=$FAST_LIB_FILES ;;
    typ) export VIEW_LIBS=$TYP_LIB_FILES ;;
  esac
  export VIEW_CORNER=$corner
  openroad -no_init -exit -threads 4 "$root/scripts/flow/write_views.tcl" > "$out/$corner.log" 2>&1 || {
    tail -n 20 "$out/$corner.log" >&2
    exit 1
  }
  if grep -q '^\[ERROR' "$out/$corner.log"; then
    grep '^\[ERROR' "$out/$corner.log" >&2
    exit 1
  fi
done

# The abstract has no SYMMETRY, and banks 2 and 3 stand mirrored at the top
grep -q SYMMETRY "$out/$level.lef" || sed -i 's/^  CLASS BLOCK ;$/&\n  SYMMETRY X Y ;/' "$out/$level.lef"
echo "$level views from $stage in $out"

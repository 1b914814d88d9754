#!/usr/bin/env bash
# Hand-off views of one level of one revision, from its routed database
# Usage: handoff.sh REVISION LEVEL RESULTS CONFIG SIGNOFF VARS OUT
set -euo pipefail
revision=$1
level=$2
results=$3
config=$4
signoff=$5
vars=$6
out=$7
root=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$root/scripts/handoff
threads=${HANDOFF_THREADS:-2}
corners=(SS TT FF)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$root"

fail() {
  echo "handoff $revision $level: $*" >&2
  exit 1
}

# Inputs
odb=$results/6_final.odb
gds=$results/6_final.gds
report=$signoff/report.json
[[ -f $odb ]] || fail "no routed database $odb"
[[ -f $gds ]] || fail "no GDS $gds"
[[ -f $vars ]] || fail "no flow settings $vars"
[[ -f $config ]] || fail "no sign-off configuration $config"
[[ -f $report ]] || fail "no sign-off record $report: run signoff on this revision first"
for corner in "${corners[@]}"; do
  [[ -f $signoff/parasitics/$corner.spef ]] || fail "no $corner parasitics $signoff/parasitics/$corner.spef"
done
partitions=()
if [[ $level == oit_resolver ]]; then
  partitions=(oit_bank oit_sort)
  for partition in "${partitions[@]}"; do
    for corner in "${corners[@]}"; do
      lib=$out/$partition/${partition}_$corner.lib
      [[ -f $lib ]] || fail "no $corner timing model of $partition at $lib: hand off the partitions first"
    done
  done
fi

# The sign-off run must have read this database, GDS and SDC
record=$(python3 "$scripts/signoff_record.py" "$config" "$report" "$odb" "$gds") || fail "sign-off record does not match"
verdict=$(awk '$1 == "verdict" {print $2}' <<< "$record")
source "$vars"

# Written beside the last hand-off, which is replaced only once every view is written
target=$out/$level
work=$out/.$level.partial
rm -rf "$work"
mkdir -p "$work/logs" "$work/sdc"

cp "$gds" "$work/$level.gds"

export HANDOFF_LEVEL=$level HANDOFF_DIR=$work HANDOFF_ODB=$odb
openroad -no_init -exit -threads "$threads" "$scripts/views.tcl" > "$work/logs/views.log" 2>&1 \
  || { tail -n 5 "$work/logs/views.log" >&2; fail "abstract or netlist not written"; }

# The abstract has no SYMMETRY, and banks 2 and 3 stand mirrored at the top
grep -q SYMMETRY "$work/$level.lef" || sed -i 's/^  CLASS BLOCK ;$/&\n  SYMMETRY X Y ;/' "$work/$level.lef"
grep -q '^  SYMMETRY X Y ;$' "$work/$level.lef" || fail "no SYMMETRY line in $level.lef"

# Timing models, one corner a session, each on its own parasitics.
# The top's corner lists hold the flow's slow partition views even at TT,
# so the partitions' models come from this hand-off instead.
for corner in "${corners[@]}"; do
  case $corner in
    SS) list=$SLOW_LIB_FILES ;;
    TT) list=$TYP_LIB_FILES ;;
    FF) list=$FAST_LIB_FILES ;;
  esac
  libs=()
  for lib in $list; do
    case $(basename "$lib") in
      oit_bank_*.lib | oit_sort_*.lib) ;;
      *) libs+=("$lib") ;;
    esac
  done
  for partition in "${partitions[@]}"; do
    libs+=("$out/$partition/${partition}_$corner.lib")
  done

  export HANDOFF_CORNER=$corner HANDOFF_LIBS="${libs[*]}"
  export HANDOFF_SPEF=$signoff/parasitics/$corner.spef HANDOFF_SDC=$root/flow/sdc/$level.sdc
  openroad -no_init -exit -threads "$threads" "$scripts/liberty.tcl" > "$work/logs/liberty_$corner.log" 2>&1 \
    || { tail -n 5 "$work/logs/liberty_$corner.log" >&2; fail "$corner timing model not written"; }
  if grep -q '^\[ERROR' "$work/logs/liberty_$corner.log"; then
    grep '^\[ERROR' "$work/logs/liberty_$corner.log" >&2
    fail "$corner timing model session reported errors"
  fi
  grep -q "cell (\"$level\")" "$work/${level}_$corner.lib" || fail "${level}_$corner.lib has no cell $level"

  cp "$signoff/parasitics/$corner.spef" "$work/${level}_$corner.spef"
done

# Mean clock arrival of each corner, one file
for corner in "${corners[@]}"; do
  cat "$work/clocks_$corner.txt"
  rm "$work/clocks_$corner.txt"
done > "$work/${level}_clocks.txt"

# Constraints by mode, as sign-off reads them
modes=()
constraints=()
while read -r kind mode files; do
  [[ $kind == mode ]] || continue
  mkdir -p "$work/sdc/$mode"
  for file in $files; do
    cp "$file" "$work/sdc/$mode/"
    constraints+=("sdc/$mode/$(basename "$file") $file")
  done
  modes+=("$mode: $(for file in $files; do basename "$file"; done | paste -s -d " ")")
done <<< "$record"

python3 "$scripts/pins.py" "$level" "$work/$level.lef" "$work/$level.v" "$work"/${level}_{SS,TT,FF}.lib \
  > "$work/logs/pins.log" || { cat "$work/logs/pins.log" >&2; fail "views disagree on the pins"; }

# Manifest
commit=$(git rev-parse HEAD)
if [[ -n $(git --no-optional-locks status --porcelain --untracked-files=no) ]]; then
  commit="$commit, with uncommitted changes in the working tree"
fi
{
  echo "Hand-off views of $level, revision ${revision^^}"
  echo "Written $(date -u '+%Y-%m-%d %H:%M UTC') from commit $commit"
  echo "Routed database $odb (sha256 $(sha256sum "$odb" | cut -d ' ' -f 1))"
  echo "Sign-off run $signoff, verdict $verdict, read this database, its GDS and every SDC below"
  for partition in "${partitions[@]}"; do
    echo "Partition models from $out/$partition"
  done
  echo
  printf '%-34s %12s  %s\n' view bytes from
  row() {
    printf '%-34s %12s  %s\n' "$1" "$(stat -c %s "$work/$1")" "$2"
  }
  row "$level.gds" "$gds"
  row "$level.lef" "$odb, write_abstract_lef"
  row "$level.v" "$odb, write_verilog"
  row "$level.pg.v" "$odb, write_verilog -include_pwr_gnd"
  for corner in "${corners[@]}"; do
    row "${level}_$corner.lib" "$odb with ${level}_$corner.spef, write_timing_model"
  done
  for corner in "${corners[@]}"; do
    row "${level}_$corner.spef" "$signoff/parasitics/$corner.spef"
  done
  row "${level}_clocks.txt" "the timing model sessions"
  for entry in "${constraints[@]}"; do
    row $entry
  done
  echo
  echo "SDC files of each mode, in reading order"
  printf '  %s\n' "${modes[@]}"
} > "$work/MANIFEST.txt"

rm -rf "$target"
mv "$work" "$target"
echo "handoff $revision $level: views in $target (sign-off $verdict)"

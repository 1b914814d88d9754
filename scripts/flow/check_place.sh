#!/usr/bin/env bash
# Placed-database check of one level for CI, once for each of its SDC files
set -euo pipefail
level=$1
odb=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
vars=$root/build/flow/$level/objects/asap7/$level/base/vars.sh
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if [[ ! -f $odb ]]; then
  echo "FAIL no database $odb"
  exit 1
fi
if [[ ! -f $vars ]]; then
  echo "FAIL no flow settings $vars"
  exit 1
fi
source "$vars"

status=0
for sdc in "$SDC_FILE" "$root/flow/sdc/${level}_shift.sdc"; do
  if [[ ! -f $sdc ]]; then
    echo "FAIL no constraints $sdc"
    status=1
    continue
  fi
  endpoints=0
  if [[ $sdc == "$SDC_FILE" ]]; then
    endpoints=1
  fi
  echo "== $level with $(basename "$sdc")"
  if ! ODB_FILE=$odb CHECK_SDC=$sdc CHECK_ENDPOINTS=$endpoints \
      openroad -no_init -exit -threads 4 "$root/scripts/flow/check_place.tcl"; then
    status=1
  fi
done
exit $status

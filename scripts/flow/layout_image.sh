#!/usr/bin/env bash
# Picture of one level's database: write its DEF, then draw it with klayout
set -euo pipefail
level=$1
odb=$2
image=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
# The top is built in a flow variant named after its partition views
vars=$root/build/flow/$level/objects/asap7/$level/base/vars.sh
[[ -f $vars ]] || vars=$root/build/flow/$level/objects/asap7/$level/${PARTITION_VIEWS:-6_final}/vars.sh
source "$vars"

definition=$root/build/flow/$level/$(basename "${image%.png}").def
ODB_FILE=$odb DEF_FILE=$definition openroad -no_init -exit \
  <(printf 'read_db $::env(ODB_FILE)\nwrite_def $::env(DEF_FILE)\n') > /dev/null
"${PYTHON_EXE:-python3}" "$root/scripts/flow/layout_image.py" "$definition" "$image" \
  $TECH_LEF $SC_LEF $ADDITIONAL_LEFS
echo "wrote $image"

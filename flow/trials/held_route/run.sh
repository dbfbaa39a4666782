#!/bin/bash
# Usage: flow/trials/held_route/run.sh SOURCE_BUILD TRIAL_DIR, on the last fixes (5_4_fix) of a
# build whose reports hold the stage's edited database and state
set -eo pipefail
source_build=$(realpath "$1")
mkdir -p "$2"
trial=$(realpath "$2")
here=$(dirname "$(realpath "$0")")
export DSE_ROOT=$(realpath "$here/../../..") TRIAL_DIR=$trial TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
cp "$source_build/reports/5_4_fix_edited.odb" "$source_build/reports/5_4_fix_state.tcl" \
  "$source_build/reports/5_4_fix_rerouted.txt" "$trial/"
cd "$trial"

step() {
  local name=$1
  shift
  /usr/bin/time -f "%e s, %M kB" -o "$name.time" "$@" > "$name.log" 2>&1
  echo "$name: $(cat "$name.time")"
}

step hold openroad -no_init -no_splash -exit -python "$DSE_ROOT/scripts/hold_nets.py" 5_4_fix_edited.odb held.odb route_nets.txt
step route openroad -no_init -no_splash -threads 6 -exit "$here/route_held.tcl"
grep "^route:" route.log
step splice openroad -no_init -no_splash -exit -python "$DSE_ROOT/scripts/splice_nets.py" \
  5_4_fix_edited.odb held_routed.odb route_nets.txt 5_4_fix_spliced.odb
step finish openroad -no_init -no_splash -threads 6 -exit "$here/finish_spliced.tcl"

cd "$DSE_ROOT"
openroad -no_init -no_splash -exit -python scripts/wire_diff.py "$source_build/5_3_fill.odb" \
  "$trial/5_4_fix_trial.odb" --touched "$trial/5_4_fix_rerouted.txt" > "$trial/wire_diff.log" 2>&1 || true
grep "^wire_diff: [0-9PF]" "$trial/wire_diff.log"
openroad -no_init -no_splash -exit -python "$here/touched_length.py" "$trial/5_4_fix_rerouted.txt" \
  "$source_build/5_4_fix.odb" "$trial/5_4_fix_trial.odb" > "$trial/touched_length.log" 2>&1
grep -v "^\[" "$trial/touched_length.log" | tail -n 4

#!/bin/bash
# Usage: flow/trials/parser_boxes/run.sh SOURCE_BUILD TRIAL_DIR [boxes|none]
set -eo pipefail
source_build=$(realpath "$1")
mkdir -p "$2/logs"
trial=$(realpath "$2")
variant=${3:-boxes}
here=$(dirname "$(realpath "$0")")
export DSE_ROOT=$(realpath "$here/../../..") BUILD_DIR=$trial TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
openroad="openroad -no_init -no_splash -threads 3 -exit"
cp "$source_build/1_synth.odb" "$source_build/2_6_scan.odb" "$trial/"
cd "$trial"

step() {
  /usr/bin/time -f "%e s, %M kB" -o "logs/$1.time" $openroad "$2" > "logs/$1.log" 2>&1
  echo "$1: $(cat "logs/$1.time")"
}

if [ "$variant" = boxes ]; then
  step 2_7_preplace "$here/preplace.tcl"
fi
step 3_1_global "$DSE_ROOT/flow/global_place.tcl"
if [ "$variant" = boxes ]; then
  step 3_1_hold "$here/hold.tcl"
fi
step 3_2_stitch "$DSE_ROOT/flow/scan_stitch.tcl"
step 3_3_place "$DSE_ROOT/flow/detail_place.tcl"
step 3_4_report "$DSE_ROOT/flow/report.tcl"
step measure "$here/measure.tcl"
grep "^measure:" logs/measure.log

cd "$DSE_ROOT"
openroad -no_init -no_splash -exit -python scripts/check_plan.py --parser-span "$trial/3_3_place.odb" \
  > "$trial/logs/check_plan.log" 2>&1 || true
grep -E "PLAN|plan:" "$trial/logs/check_plan.log"

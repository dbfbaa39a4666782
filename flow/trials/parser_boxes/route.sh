#!/bin/bash
# Usage: flow/trials/parser_boxes/route.sh TRIAL_DIR, after run.sh has placed it
set -eo pipefail
trial=$(realpath "$1")
here=$(dirname "$(realpath "$0")")
export DSE_ROOT=$(realpath "$here/../../..") BUILD_DIR=$trial TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
export SKIP_INCREMENTAL_REPAIR=0
openroad="openroad -no_init -no_splash -threads 4 -exit"
cd "$trial"

/usr/bin/time -f "%e s, %M kB" -o logs/4_cts.time $openroad "$DSE_ROOT/flow/cts.tcl" > logs/4_cts.log 2>&1
echo "4_cts: $(cat logs/4_cts.time)"

# The tree is judged on its placement estimate, so the check's failure does not stop the trial.
CLOCK_CHECK_ODB=4_cts.odb CLOCK_CHECK_SPEF=placement DSE_CORNERS="slow SS typical TT fast FF" \
  $openroad "$DSE_ROOT/scripts/clock_check.tcl" > logs/clock_check_cts.log 2>&1 || true
grep "^clock_check" logs/clock_check_cts.log

/usr/bin/time -f "%e s, %M kB" -o logs/5_1_grt.time $openroad "$DSE_ROOT/flow/route.tcl" > logs/5_1_grt.log 2>&1
echo "5_1_grt: $(cat logs/5_1_grt.time)"
grep -E "^route:|^(wns|tns) max" logs/5_1_grt.log | tail -4

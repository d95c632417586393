#!/usr/bin/env bash
# Clock-path slew at every corner and mode
set -uo pipefail

say() { echo "clock_slew: $*"; }

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export OWN_OUT=${OWN_BUILD:-build/own}/clock_slew
export OWN_DB=${OWN_DB:-build/flow/final.odb}
export OWN_SRAM_NAMES=${OWN_SRAM_NAMES:-$(jq -r '.macros[]' design.json | tr '\n' ' ')}
corners=${OWN_CORNERS:-slow typ fast}
modes=${OWN_MODES:-func:flow/constraints/doline_jd_func.sdc shift:flow/constraints/doline_jd_shift.sdc}
threads=${OWN_THREADS:-4}
mkdir -p "$OWN_OUT"

# Check inputs
command -v openroad > /dev/null || { say "openroad not found"; say "FAIL"; exit 1; }
[ -f "$OWN_DB" ] || { say "database missing: $OWN_DB"; say "FAIL"; exit 1; }

# One session for each mode and corner
failed=0
for entry in $modes; do
  export OWN_MODE=${entry%%:*}
  export OWN_SDC=${entry#*:}
  for corner in $corners; do
    export OWN_CORNER=$corner
    log=$OWN_OUT/${OWN_MODE}_$corner.log
    openroad -threads "$threads" -no_init -no_splash -exit scripts/own/clock_slew.tcl > "$log" 2>&1
    status=$?
    grep "^clock_slew:" "$log" | grep -v "^clock_slew: over:" | tail -n +2
    grep "^clock_slew: over:" "$log" | head -3
    if [ $status -ne 0 ] || ! grep -q "^clock_slew: $OWN_MODE $corner PASS" "$log"; then
      say "$OWN_MODE $corner failed, see $log"
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  say "FAIL"
  exit 1
fi
say "PASS"

#!/bin/sh
# Core bench against the reference model
set -e
lanes=${1:-5}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/core/lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
cd "$root"

# Core RTL and the kit models of its macros and clock gates
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f.split('/')[-1] not in ('doline_jd.sv', 'jd_ingest.sv', 'jd_regs.sv', 'jd_core_port.sv', 'jd_tap_input.sv')))")
kit="-v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v -v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
 -v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v -v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
 -v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v"

echo "core bench: building with LANE_COUNT=$lanes"
verilator --binary --timing --timescale 1ns/1ps -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL -GLANE_COUNT="$lanes" --top-module core_tb -Mdir "$build/obj" \
  $rtl tb/unit/core_tb.sv $kit > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run every case slot that has model dumps, then two slots back to back with back-pressure
failed=0
run() {
  name=$1
  shift
  "$build/obj/Vcore_tb" "$@" > "$build/$name.log" 2>&1 || true
  result=$(grep -h "^core_tb: \(PASS\|FAIL\)" "$build/$name.log" || echo "core_tb: FAIL, no result")
  grep -h "slot . done" "$build/$name.log" | tail -n 1
  echo "core bench: $name $result"
  case "$result" in
    *PASS*) ;;
    *) failed=1 ;;
  esac
}

for dir in build/model/*/slot*; do
  case_name=$(basename "$(dirname "$dir")")
  slot=${dir##*slot}
  run "${case_name}_slot$slot" +case=tests/cases/$case_name +dump=$dir +slot=$slot
done
run full16_back_to_back +case=tests/cases/full16 +dump=build/model/full16/slot0 +slot=0 +slots=2 +backpressure=30
exit $failed

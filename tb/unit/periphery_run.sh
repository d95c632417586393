#!/bin/sh
# Periphery unit benches
set -e
bench=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/periphery
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Kit models the wrappers need
kit="-v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
 -v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
 -v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
 -v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
 -v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 -v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
 -v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 -v $cells/sg13g2_stdcell.v
 -v $cells/sg13g2_udp.v"

# Periphery RTL, or the files given in RTL
rtl=${RTL:-$(for name in jd_pkg jd_sync jd_reset_sync jd_clock_gate jd_sram_2p_512x32 jd_sram_512x64 \
  jd_sram_512x32 jd_sram_256x32 jd_sram_256x64 jd_ingest jd_regs jd_core_port jd_tap_input jd_slot_control; do
  test -f "$root/rtl/$name.sv" && echo "$root/rtl/$name.sv"
done)}

# The top bench uses the core model in place of the processing core
benches=$(ls "$root"/tb/unit/periphery_*.sv | grep -v periphery_core_model.sv)
if [ "$bench" = periphery_top_tb ]; then
  case "$rtl" in
    *doline_jd.sv*) ;;
    *) rtl="$rtl $root/rtl/doline_jd.sv" ;;
  esac
  benches="$benches $root/tb/unit/periphery_core_model.sv"
fi

# Icarus run, with a time scale for the files that have none
if [ "${SIM:-verilator}" = icarus ]; then
  echo "building $bench with Icarus"
  echo '`timescale 1ns/1ps' > "$build/timescale.v"
  iverilog -g2012 -gsupported-assertions -gno-specify -DFUNCTIONAL -o "$build/$bench.vvp" -s "$bench" "$build/timescale.v" \
    $rtl $benches $(echo $kit | sed 's/-v /-l /g') \
    > "$build/$bench.icarus.log" 2>&1 || { tail -40 "$build/$bench.icarus.log"; exit 1; }
  echo "running $bench with Icarus"
  vvp -n "$build/$bench.vvp" | tee "$build/$bench.icarus.run.log" || true
  grep -q "^PASS $bench" "$build/$bench.icarus.run.log"
  exit
fi

# Build the bench. Verilator 5.046 splits a long initial block with forks into
# functions that lose the fork state, so the split is turned off.
echo "building $bench"
verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-INITIALDLY -Wno-SPECIFYIGN -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --output-split-cfuncs 0 \
  --top-module "$bench" --Mdir "$build/obj_$bench" \
  "$root/tb/unit/periphery_kit.vlt" \
  $rtl $benches \
  $kit > "$build/$bench.build.log" 2>&1 || { tail -40 "$build/$bench.build.log"; exit 1; }

# Run it and pass only on its own verdict line
echo "running $bench"
"$build/obj_$bench/V$bench" $PLUSARGS | tee "$build/$bench.log" || true
grep -q "^PASS $bench" "$build/$bench.log"

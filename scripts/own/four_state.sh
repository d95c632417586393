#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

say() { echo "four_state: $*"; }
fail() { say "$*"; say "FAIL"; exit 1; }

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${OWN_DESIGN_JSON:-$root/design.json}
out=${OWN_BUILD:-$root/build/own}/four_state
mutation=${1:-}
mkdir -p "$out"
cd "$root"

# Check tools and inputs
for tool in yosys iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "file list missing: $design"
mapfile -t rtl < <(jq -r '.files[]' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in $design"
for file in "${rtl[@]}"; do
  [ -f "$file" ] || fail "RTL file missing: $file"
done
if [ -n "$mutation" ]; then
  [ -f "$mutation" ] || fail "mutation missing: $mutation"
  say "mutation $mutation"
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell
srams=$kit/sg13g2_sram
models=("$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v"
        "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$srams/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
libs=("$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for name in $(jq -r '.macros[]' "$design"); do
  models+=("$srams/verilog/$name.v")
  libs+=("$srams/lib/${name}_typ_1p20V_25C.lib")
done
for file in "${models[@]}" "${libs[@]}"; do
  [ -f "$file" ] || fail "kit file missing: $file"
done

# Elaborate the RTL into plain Verilog
# Icarus 13 rejects some of the RTL's SystemVerilog (members of unpacked struct
# arrays, assertions on struct members), so Yosys elaborates it first. Flops
# without a reset keep no initial value, so their X still reaches the outputs.
say "elaborating ${#rtl[@]} RTL files with yosys"
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  blackboxes=$( (jq -r '.macros[]' "$design"; grep -ho "sg13g2_[a-z0-9_]*" "${rtl[@]}") | sort -u | sed 's/^/--blackboxed-module /')
  echo "read_slang -D SYNTHESIS --top doline_jd --ignore-assertions" $blackboxes "${rtl[*]}"
  echo "hierarchy -check -top doline_jd"
  echo "proc"
  echo "chformal -remove"
  echo "bwmuxmap"
  echo "demuxmap"
  echo "opt_clean"
  [ -n "$mutation" ] && cat "$mutation"
  echo "write_verilog -noattr $out/rtl_model.v"
} > "$out/elaborate.ys"
yosys -q -s "$out/elaborate.ys" > "$out/yosys.log" 2>&1 || fail "yosys failed, see $out/yosys.log"

# Build with the kit's cell and SRAM models
say "building with iverilog"
iverilog -g2012 -gno-specify -o "$out/four_state.vvp" -s four_state_tb \
  scripts/own/four_state_tb.sv "$out/rtl_model.v" "${models[@]}" > "$out/build.log" 2>&1 \
  || { grep -v "ifnone" "$out/build.log" | head -20; fail "iverilog build failed, see $out/build.log"; }

# Run the reset sequence
say "simulating"
start=$(date +%s)
timeout 1800 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^four_state:" "$out/sim.log"
say "simulated in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/sim.log"
result=$(grep "^RESULT" "$out/sim.log") || fail "no result line in $out/sim.log"
read -r _ _ samples _ unknown _ data_unknown _ rdata_unknown <<< "$result"
say "$samples samples of tap_ready, sym_valid, bus_ack and scan_out, $unknown unknown"
say "$data_unknown samples with unknown sym_re, sym_im, sym_code or sym_index, $rdata_unknown with unknown bus_rdata (not judged)"
[ "$samples" -gt 0 ] || fail "no samples taken"
[ "$unknown" -eq 0 ] || fail "control outputs unknown after reset"
say "PASS"

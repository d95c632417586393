#!/usr/bin/env bash
# Idle-to-full standard-cell power ratio
set -uo pipefail

say() { echo "idle_power: $*"; }
fail() { say "$*"; say "FAIL"; exit 1; }

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OWN_BUILD:-build/own}/idle_power
design=${OWN_DESIGN_JSON:-design.json}
export OWN_DB=${OWN_DB:-build/flow/final.odb}
netlist=${OWN_POWER_NETLIST:-$out/netlist.v}
limit=${OWN_POWER_LIMIT:-15}
threads=${OWN_THREADS:-4}
defines=${OWN_BENCH_DEFINES:-}
mkdir -p "$out"
export OWN_OUT=$out

# Check tools and inputs
for tool in openroad verilator yosys jq python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "file list missing: $design"
[ -f "$OWN_DB" ] || fail "database missing: $OWN_DB"
mapfile -t rtl < <(jq -r '.files[]' "$design")
mapfile -t bench < <(jq -r '.bench.files[]' "$design")
for file in "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "file missing: $file"
done
export OWN_SRAM_NAMES=$(jq -r '.macros[]' "$design" | tr '\n' ' ')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=("-v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "-v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for name in $OWN_SRAM_NAMES; do
  srams+=("-v" "$kit/sg13g2_sram/verilog/$name.v")
done
flags=(--binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN $defines)

# Take the power windows from the bench on the RTL
say "building the bench on the RTL"
verilator "${flags[@]}" --top-module doline_jd_tb --Mdir "$out/rtl" -o bench "${rtl[@]}" "${bench[@]}" \
  "${srams[@]}" -v scripts/own/clock_gate_models.v > "$out/rtl_build.log" 2>&1 || fail "RTL bench build failed, see $out/rtl_build.log"
for run in workload idle; do
  say "RTL run $run"
  "$out/rtl/bench" +test=$run > "$out/rtl_$run.log" 2>&1
  grep -q "^BENCH PASS" "$out/rtl_$run.log" || fail "RTL run $run did not pass, see $out/rtl_$run.log"
done
figure() { grep -h "^FIGURE $1 " "$2" | awk '{print $3}'; }
load_start=$(figure load_start_ns "$out/rtl_workload.log")
load_end=$(figure load_end_ns "$out/rtl_workload.log")
idle_start=$(figure idle_start_ns "$out/rtl_idle.log")
idle_end=$(figure idle_end_ns "$out/rtl_idle.log")
[ -n "$load_start" ] && [ -n "$load_end" ] || fail "no FIGURE load_start_ns and load_end_ns in $out/rtl_workload.log"
[ -n "$idle_start" ] && [ -n "$idle_end" ] || fail "no FIGURE idle_start_ns and idle_end_ns in $out/rtl_idle.log"
say "full-load window $load_start to $load_end ns, idle window $idle_start to $idle_end ns"

# Write the netlist from the database
if [ ! -f "$netlist" ] || [ "$OWN_DB" -nt "$netlist" ]; then
  OWN_NETLIST=$netlist openroad -no_init -no_splash -exit scripts/own/write_netlist.tcl > "$out/write_netlist.log" 2>&1 \
    || fail "could not write the netlist, see $out/write_netlist.log"
fi

# Derive cell models from Liberty
# Verilator does not run the kit's sequential primitives, and Liberty gives
# no function for the clock gates, which have a model file of their own.
echo "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" > "$out/cells.ys"
yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "yosys could not model the cells, see $out/cells.log"

# Keep the bench's processes out of the activity tracing
# Verilator 5.046 sets the trace activity flag of a process with delays at the
# wrong place, and outside its function where the process starts with a delay,
# as the bench's clock generators do. So the bench is traced only at the block's
# instance, and the block's ports are kept as signals of their own.
top=$(jq -r '.top' "$design")
bench_file=${bench[0]}
instance_first=$(grep -n "^\s*$top \+[a-z_]\+ *(" "$bench_file" | head -1 | cut -d: -f1)
instance_last=$(awk -v first="$instance_first" 'NR > first && /^[ \t]*\);/ {print NR; exit}' "$bench_file")
[ -n "$instance_first" ] && [ -n "$instance_last" ] || fail "no instance of $top found in $bench_file"
instance=$(sed -n "${instance_first}p" "$bench_file" | awk '{print $2}')
mapfile -t ports < <(sed -n "/^module $top /,/^ *wire /p" "$netlist" | grep -E '^ *(input|output|inout) ' | awk '{print $NF}' | tr -d ';')
[ ${#ports[@]} -gt 0 ] || fail "no ports of $top found in $netlist"
{
  echo '`verilator_config'
  echo "tracing_off -file \"$bench_file\" -lines 1-$(( instance_first - 1 ))"
  echo "tracing_off -file \"$bench_file\" -lines $(( instance_last + 1 ))-$(( $(wc -l < "$bench_file") + 1 ))"
  for port in "${ports[@]}"; do
    echo "public_flat_rw -module \"$top\" -var \"$port\""
  done
} > "$out/power_trace.vlt"
say "bench traced at lines $instance_first to $instance_last only, ${#ports[@]} ports of $top kept apart"

# Build the bench on the netlist with the activity wrapper
# Names that start with an underscore are traced too, since most nets of a
# synthesized netlist have such names.
case_flags=()
if [ -n "${OWN_POWER_CASE:-}" ]; then
  [ -f "$OWN_POWER_CASE" ] || fail "case missing: $OWN_POWER_CASE"
  cp "$OWN_POWER_CASE" "$out/power_case.svh"
  case_flags=(-DOWN_POWER_CASE "-I$out")
  say "bad case $OWN_POWER_CASE added to the wrapper"
fi
say "building the bench on the netlist $netlist"
start=$(date +%s)
verilator "${flags[@]}" "${case_flags[@]}" --trace-saif --trace-underscore --top-module power_top --Mdir "$out/netlist" -o bench \
  "$out/power_trace.vlt" scripts/own/power_top.sv "${bench[@]}" "$netlist" "$out/cells.v" scripts/own/clock_gate_models.v "${srams[@]}" \
  > "$out/netlist_build.log" 2>&1 || fail "netlist bench build failed, see $out/netlist_build.log"
say "built in $(( $(date +%s) - start )) s"

# Record each window's activity
declare -A window=([workload]="$load_start $load_end" [idle]="$idle_start $idle_end")
for run in workload idle; do
  read -r first last <<< "${window[$run]}"
  say "netlist run $run"
  start=$(date +%s)
  "$out/netlist/bench" +test=$run +dump_start_ns=$first +dump_end_ns=$last +dump_file="$out/$run.saif" \
    > "$out/netlist_$run.log" 2>&1
  grep "^power_top:" "$out/netlist_$run.log"
  grep -h "^BENCH FAIL" "$out/netlist_$run.log"
  grep -q "^power_top: activity to" "$out/netlist_$run.log" \
    || fail "the $run run on the netlist stopped before its window ended, see $out/netlist_$run.log"
  [ -f "$out/$run.saif" ] || fail "no activity written for $run, see $out/netlist_$run.log"
  say "simulated in $(( $(date +%s) - start )) s"

  # Count the activity over the window only, and check it on the clock ports
  python3 - "$out/$run.saif" "$first" "$last" "$(jq -c '.clocks' "$design")" "$instance" <<'PYTHON' || fail "activity of $out/$run.saif not usable"
import json
import re
import sys
path, first, last, clocks, instance = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), json.loads(sys.argv[4]), sys.argv[5]
text = open(path).read()
scale = {"1fs": 1e-6, "1ps": 1e-3, "1ns": 1.0}[re.search(r"\(TIMESCALE (\S+)\)", text).group(1)]
duration = int(round((last - first) / scale))
text = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
open(path, "w").write(text)

# Compare each clock port's toggles with its period
block = text.index(f"(INSTANCE {instance}\n")
failed = False
for clock in clocks:
    expected = 2.0 * (last - first) / clock["period_ns"]
    match = re.compile(r"\(%s \(T0 \d+\) \(T1 \d+\).*?\(TC (\d+)\)\)" % re.escape(clock["port"])).search(text, block)
    toggles = int(match.group(1)) if match else 0
    print(f"idle_power: {clock['port']} toggled {toggles} times in the window, {expected:.0f} expected")
    failed |= abs(toggles - expected) > 0.01 * expected + 2
sys.exit(1 if failed else 0)
PYTHON
done

# Standard-cell power of each window
export OWN_SDC=${OWN_SDC:-flow/constraints/doline_jd_func.sdc}
export OWN_SCOPE=power_top/bench/dut
declare -A power
for run in workload idle; do
  export OWN_RUN=$run OWN_SAIF=$out/$run.saif
  openroad -threads "$threads" -no_init -no_splash -exit scripts/own/idle_power.tcl > "$out/power_$run.log" 2>&1
  grep "^idle_power:" "$out/power_$run.log"
  result=$(grep "^RESULT $run " "$out/power_$run.log") || fail "no power result for $run, see $out/power_$run.log"
  read -r _ _ _ cells _ clock _ macro <<< "$result"
  power[$run]=$cells
  say "$run: standard cells $cells W, of which clock $clock W; macros $macro W left out"
done

# Judge the ratio
ratio=$(python3 -c "print(f'{100 * ${power[idle]} / ${power[workload]}:.2f}')")
say "idle is $ratio% of full load, limit $limit%"
python3 -c "import sys; sys.exit(0 if ${power[workload]} > 0 and 100 * ${power[idle]} / ${power[workload]} <= $limit else 1)" \
  || fail "idle-to-full ratio over the limit"
say "PASS"

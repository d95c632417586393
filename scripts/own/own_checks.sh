#!/usr/bin/env bash
# Project's own sign-off checks
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export OWN_BUILD=${OWN_BUILD:-build/own}
export OWN_THREADS=${OWN_THREADS:-4}
export OWN_DB=${OWN_DB:-build/flow/final.odb}
mkdir -p "$OWN_BUILD"

# Write a netlist from the database unless one is given
scan_netlist() {
  if [ -n "${OWN_SCAN_NETLIST:-}" ]; then
    echo "$OWN_SCAN_NETLIST"
    return
  fi
  local netlist=$OWN_BUILD/netlist.v
  if [ ! -f "$netlist" ] || [ "$OWN_DB" -nt "$netlist" ]; then
    OWN_NETLIST=$netlist openroad -no_init -no_splash -exit scripts/own/write_netlist.tcl > "$OWN_BUILD/write_netlist.log" 2>&1 \
      || echo "own_checks: could not write a netlist from $OWN_DB" >&2
  fi
  echo "$netlist"
}

run_check() {
  case $1 in
    scan)
      if [ ! -f "$OWN_DB" ] && [ -z "${OWN_SCAN_NETLIST:-}" ]; then
        echo "scan_shift: database missing: $OWN_DB"
        echo "scan_shift: FAIL"
        return 1
      fi
      python3 scripts/own/scan_shift.py --netlist "$(scan_netlist)" --out "$OWN_BUILD/scan_shift" --threads "$OWN_THREADS" ;;
    four_state)
      scripts/own/four_state.sh ;;
    utilization)
      if [ ! -f "${OWN_UTIL_DB:-}" ]; then
        echo "utilization: database missing: ${OWN_UTIL_DB:-unset}"
        echo "utilization: FAIL"
        return 1
      fi
      OWN_DB=$OWN_UTIL_DB openroad -threads 1 -no_init -no_splash -exit scripts/own/utilization.tcl ;;
    clock_slew)
      scripts/own/clock_slew.sh ;;
    topmetal2)
      "${PYTHON_EXE:-python3}" scripts/own/topmetal2.py --gds "${OWN_GDS:-build/flow/final.gds}" ;;
    idle_power)
      scripts/own/idle_power.sh ;;
    *)
      echo "own_checks: unknown check $1"
      return 1 ;;
  esac
}

# Run each check and keep its log
checks=("$@")
[ ${#checks[@]} -gt 0 ] || checks=(scan four_state utilization clock_slew topmetal2 idle_power)
declare -A verdict
for check in "${checks[@]}"; do
  echo "own_checks: $check"
  start=$(date +%s)
  run_check "$check" 2>&1 | tee "$OWN_BUILD/$check.log" | grep -v "^\[WARNING\|^\[INFO"
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && tail -n 1 "$OWN_BUILD/$check.log" | grep -q "PASS$"; then
    verdict[$check]=PASS
  else
    verdict[$check]=FAIL
  fi
  echo "own_checks: $check ${verdict[$check]} in $(( $(date +%s) - start )) s"
done

# Summarize
failed=0
for check in "${checks[@]}"; do
  printf "own_checks: %-12s %s\n" "$check" "${verdict[$check]}"
  [ "${verdict[$check]}" = PASS ] || failed=1
done
if [ $failed -ne 0 ]; then
  echo "own_checks: FAIL"
  exit 1
fi
echo "own_checks: PASS"

#!/usr/bin/env bash
# Resource meter cases
set -uo pipefail

meter=$(cd "$(dirname "$0")/../../.." && pwd)/scripts/meter.py
work=${1:?usage: meter_cases.sh WORK_FOLDER}
rm -rf "$work"
mkdir -p "$work"
table=$work/resources.tsv
failed=0

miss() {
  echo "meter_cases: MISS $1"
  failed=1
}

# Fill 300 MiB in each of two children of a shell
echo "meter_cases: two children of 300 MiB each"
fill='import time; block = bytearray(300 << 20); block[::4096] = b"x" * (len(block) // 4096); time.sleep(5)'
"$meter" --label two_children --table "$table" -- bash -c "python3 -c '$fill' & python3 -c '$fill'; wait" \
  || miss "two children: meter exited with $?"
awk -F'\t' '$1 == "two_children" && $4 >= 0.55 && $4 < 1.0 && $5 == 0 { found = 1 } END { exit !found }' "$table" \
  || miss "two children: no row with a peak of 0.55 to 1 GiB and exit 0"

# Pass on the command's exit code and take the label from its log name
echo "meter_cases: exit code and label from -log"
"$meter" --table "$table" -- bash -c 'exit 3' -log "$work/logs/6_cts.log"
status=$?
[ $status -eq 3 ] || miss "exit code: meter exited with $status, not 3"
grep -qP '^6_cts\t\S+\t\d+\t[0-9.]+\t3$' "$table" || miss "exit code: no row 6_cts with exit 3"

# Pass a termination on to the whole group
echo "meter_cases: termination passed on"
"$meter" --label stopped --table "$table" -- bash -c "sleep 60 & wait" &
meter_pid=$!
sleep 3
kill -TERM $meter_pid
wait $meter_pid
status=$?
[ $status -eq 143 ] || miss "termination: meter exited with $status, not 143"
grep -qP '^stopped\t\S+\t[0-9]\t[0-9.]+\t143$' "$table" || miss "termination: no row stopped with exit 143 within 10 s"

# Leave no row for a make -n above
echo "meter_cases: no row under make -n"
MAKEFLAGS="kn -j2" "$meter" --label dry_run --table "$table" -- bash -c 'exit 4'
status=$?
[ $status -eq 4 ] || miss "make -n: meter exited with $status, not 4"
! grep -q "^dry_run" "$table" || miss "make -n: a row was written"

# Fail before the command runs when the table cannot be written
echo "meter_cases: table that cannot be written"
mkdir -p "$work/table_folder"
"$meter" --label unwritable --table "$work/table_folder" -- touch "$work/ran" > "$work/unwritable.log" 2>&1
status=$?
cat "$work/unwritable.log"
[ $status -ne 0 ] || miss "unwritable table: meter exited with 0"
grep -q "meter: cannot write the table $work/table_folder" "$work/unwritable.log" || miss "unwritable table: no message"
[ ! -e "$work/ran" ] || miss "unwritable table: the command ran"

# Fail on a missing command
echo "meter_cases: no command"
"$meter" --label empty --table "$table" > "$work/empty.log" 2>&1 && miss "no command: meter exited with 0"
grep -q "meter: no command given" "$work/empty.log" || miss "no command: no message"

cat "$table"
if [ $failed -ne 0 ]; then
  echo "meter_cases: FAIL"
  exit 1
fi
echo "meter_cases: PASS"

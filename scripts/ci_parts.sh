#!/usr/bin/env bash
# Make targets side by side, one log each

set -uo pipefail
logs=$1
shift
mkdir -p "$logs"

# Start each part, given as a target and its make settings
declare -A names
for part in "$@"; do
  name=${part%% *}
  # shellcheck disable=SC2086
  ${MAKE:-make} --no-print-directory $part > "$logs/$name.log" 2>&1 &
  names[$!]=$name
  echo "ci: $name started ($part), log in $logs/$name.log"
done

# Report each part as it ends, and wait for all before failing
failed=0
while [ ${#names[@]} -gt 0 ]; do
  wait -n -p pid
  status=$?
  name=${names[$pid]}
  unset "names[$pid]"
  minutes=$(awk -v s="$SECONDS" 'BEGIN { printf "%.1f", s / 60 }')
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed at $minutes min"
    grep -E "^(PASS|FAIL|N/A|SIGNOFF) |passed, [0-9]+ failed|^constraints: .* mode is" "$logs/$name.log" | sed 's/^/  /'
  else
    echo "ci: $name FAILED with exit status $status at $minutes min, last lines of $logs/$name.log:"
    tail -n 40 "$logs/$name.log" | sed 's/^/  /'
    failed=1
  fi
done
exit $failed

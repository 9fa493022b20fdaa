#!/usr/bin/env bash
# Testbench run loop
# Usage: tb/run_bench.sh LOG_FOLDER "PLUSARGS;PLUSARGS;..." PERIOD_NS COMMAND...
set -u

logs=$1
runs=$2
period=$3
shift 3
mkdir -p "$logs"

pending_file=signoff/pending
unexpected=0
total_start=$(date +%s.%N)

IFS=';' read -r -a run_list <<< "$runs"
for plusargs in "${run_list[@]}"; do

  # Name the run as sign-off does
  name=$(echo "$plusargs" | sed -e 's/^ *+//' -e 's/ *$//' -e 's/ \{1,\}+/,/g')
  log="$logs/$name.log"

  # Run it from the project root
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$@" $plusargs +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(awk -v from="$start" -v to="$(date +%s.%N)" 'BEGIN { printf "%.1f", to - from }')

  # Judge the last line the bench printed
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi

  # Compare with the pending list
  listed=no
  if [ -f "$pending_file" ] && grep -q "^griffon_csd:bench:$name[[:space:]]" "$pending_file"; then
    listed=yes
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-6s %-28s %6s s  %s\n' "$verdict" "$name" "$seconds" "$figures"
  if [ "$verdict" = FAIL ]; then
    grep -m 3 -e '^ERROR' "$log" | sed 's/^/         /'
    [ "$listed" = yes ] && echo "         listed in $pending_file" || unexpected=1
  elif [ "$listed" = yes ]; then
    echo "         passes but is listed in $pending_file"
    unexpected=1
  fi
done

awk -v from="$total_start" -v to="$(date +%s.%N)" 'BEGIN { printf "all runs took %.1f s\n", to - from }'
exit "$unexpected"

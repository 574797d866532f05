#!/bin/sh
set -u
build=$1 name=$2 scenario=$3 bug=$4 expect=$5
source=$(dirname "$0")/link_messages.m
work=$build/$name
mkdir -p "$build"

for tool in rumur cc timeout; do
  command -v $tool >/dev/null || { echo "FAIL $name: $tool not found"; exit 1; }
done

sed -e "s/^  SCENARIO : 0;/  SCENARIO : $scenario;/" -e "s/^  BUG : 0;/  BUG : $bug;/" \
  "$source" > "$work.m"
grep -q "^  SCENARIO : $scenario;" "$work.m" && grep -q "^  BUG : $bug;" "$work.m" \
  || { echo "FAIL $name: could not set scenario and bug"; exit 1; }

# a planted bug can break more than one property, and with several threads the one reported first
# changes from run to run, so bug runs search with one thread
threads=3
[ "$expect" = pass ] || threads=1
rumur --quiet --deadlock-detection stuck --threads $threads --counterexample-trace diff \
  "$work.m" --output "$work.c" || { echo "FAIL $name: rumur"; exit 1; }
cc -std=gnu11 -O2 -mcx16 "$work.c" -o "$work" -lpthread || { echo "FAIL $name: cc"; exit 1; }

timeout 300 "$work" > "$work.log" 2>&1
rc=$?
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work.log" | tail -n 1)
[ $rc -eq 124 ] && { echo "FAIL $name: stopped after 300 s"; exit 1; }

# anything other than pass is a fragment of the error that a planted bug must stop on
if [ "$expect" = pass ]; then
  if [ $rc -eq 0 ] && grep -q 'No error found' "$work.log" && [ -n "$states" ]; then
    echo "pass $name: scenario $scenario, $states states, no error, liveness proved, every cover reached"
    exit 0
  fi
  reason=$(grep -m1 -A2 'error trace for' "$work.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  [ -n "$reason" ] || reason=$(grep -m1 'not hit$' "$work.log" | sed 's/^[[:space:]]*//')
  echo "FAIL $name: ${reason:-exit $rc, see $work.log}"
  exit 1
fi

if [ $rc -ne 0 ] && grep -A2 'error trace for' "$work.log" | grep -q -- "$expect"; then
  echo "pass $name: planted bug $bug caught in scenario $scenario ($expect)"
  exit 0
fi
echo "FAIL $name: planted bug $bug not caught as \"$expect\" (exit $rc)"
exit 1

#!/usr/bin/env bash
# run make targets side by side, keep going past failures, tally at the end
set -u
jobs=${CHECK_JOBS:-4}
limit=${CHECK_TIMEOUT:-3600}
logdir="${BUILD:-build}/checks"
mkdir -p "$logdir"
rm -f "$logdir"/*.status

run_one() {
    target=$1
    start=$(date +%s)
    timeout "$limit" make --no-print-directory "$target" >"$logdir/$target.log" 2>&1
    code=$?
    echo "$code $(( $(date +%s) - start ))" >"$logdir/$target.status"
}
export -f run_one
export logdir limit

# groups separated by -- run one after another, targets inside a group side by side
targets=()
group=()
for word in "$@" --; do
    if [ "$word" = -- ]; then
        [ ${#group[@]} -gt 0 ] && printf '%s\n' "${group[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}'
        group=()
    else
        group+=("$word")
        targets+=("$word")
    fi
done

passed=0
failed=0
for target in "${targets[@]}"; do
    if [ ! -f "$logdir/$target.status" ]; then
        echo "FAIL  $target (did not run)"
        failed=$((failed + 1))
        continue
    fi
    read -r code seconds <"$logdir/$target.status"
    if [ "$code" = 0 ]; then
        echo "pass  $target (${seconds} s)"
        passed=$((passed + 1))
    else
        [ "$code" = 124 ] && why="timed out" || why="exit $code"
        echo "FAIL  $target ($why, ${seconds} s), last lines of $logdir/$target.log:"
        tail -n 40 "$logdir/$target.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

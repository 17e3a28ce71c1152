#!/usr/bin/env bash
# make ci: the placement chain and the checks that need no placement, side by side
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

readers=(early ci-place check-floorplan test-check-floorplan)
no_placement=(function bench-threads test-bench-threads test-rate-window xcheck test-xcheck test-gds-layers
              test-gds-keepout test-drc-tiles)

# One target with its own log and exit status
run() {
    local target=$1 start=$SECONDS status=0
    shift
    echo "start $target"
    make --no-print-directory "$@" "$target" > "$logs/$target.log" 2>&1 || status=$?
    echo "exit $status" > "$logs/$target.status"
    echo "$target: exit $status, $((SECONDS - start)) s" | tee -a "$logs/$target.log"
}

# Placement chain, then its readers
# The readers are called with -o global_place so that none of them walks the chain again.
# Every walk copies build/flow/synth.v anew, which would race with the others reading it.
# The floorplan check and its test run one after another, because together they still end
# well before early and the readers then ask for no more than the machine's 15 cores.
placement() {
    run global_place
    if [ "$(cat "$logs/global_place.status")" != "exit 0" ]; then
        for target in "${readers[@]}"; do
            echo "not run, because the placement chain failed" > "$logs/$target.log"
            echo "not run" > "$logs/$target.status"
        done
        return
    fi
    run early -o global_place &
    run ci-place -o global_place &
    { run check-floorplan -o global_place; run test-check-floorplan -o global_place; } &
    wait
}

placement &
for target in "${no_placement[@]}"; do
    run "$target"
done &
wait

# Verdict
failed=()
for target in global_place "${readers[@]}" "${no_placement[@]}"; do
    status=$(cat "$logs/$target.status" 2>/dev/null || echo "no exit status")
    if [ "$status" != "exit 0" ]; then
        echo
        echo "== $target failed ($status), last lines of $logs/$target.log"
        tail -n 40 "$logs/$target.log"
        failed+=("$target")
    fi
done

echo
if [ ${#failed[@]} -gt 0 ]; then
    echo "CI FAIL: ${failed[*]}"
    exit 1
fi
echo "CI PASS"

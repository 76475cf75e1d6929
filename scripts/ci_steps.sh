#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh  Runs the landing checks and counts them
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci

# A caller's tally file counts this list alone, not the lists that its
# steps run in turn.
tally=${CI_TALLY:-}
unset CI_TALLY

mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - started)) s; last lines of $log_dir/$name.log:"
        tail -n 40 "$log_dir/$name.log"
    fi
}

for step in "$@"; do
    run_step "${step%%=*}" bash -c "${step#*=}"
done

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"

# Counts for a caller that runs several step lists
if [ -n "$tally" ]; then
    echo "$passed $failed" >> "$tally"
fi
[ "$failed" -eq 0 ]

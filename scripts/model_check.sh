#!/usr/bin/env bash
# =============================================================================
# model_check.sh  Bench traces replayed into the reference model
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The bench binary is the one that the sign-off bench check built. Its
# traces name the revision and bank count that it was built for, and the
# model replays them at those.
bench=${1:?usage: model_check.sh BENCH_BINARY [OUT_DIR]}
out=${2:-build/model_check}
mkdir -p "$out"
if [ ! -x "$bench" ]; then
    echo "model_check: no bench binary at $bench"
    echo "model_check: FAIL"
    exit 1
fi

status=0
for run in "workload +seed=1" "config +seed=2" "buckets +seed=3" "signed +seed=12"; do
    name=${run%% *}
    log=$out/$name.log
    # shellcheck disable=SC2086
    "$bench" +test=$run +trace +period_ns=6.4 > "$log" 2>&1
    if ! grep -q "^BENCH PASS" "$log"; then
        echo "model_check: run $name did not pass; see $log"
        status=1
        continue
    fi
    revision=$(sed -n 's/^TRACE 0 REVISION //p' "$log")
    banks=$(sed -n 's/^TRACE 0 BANKS //p' "$log")
    echo "model_check: run $name at revision ${revision:-1}, ${banks:-4} banks"
    if ! python3 model/check_trace.py "$log" | tail -n 5; then
        status=1
    fi
done

if [ "$status" -eq 0 ]; then
    echo "model_check: PASS"
else
    echo "model_check: FAIL"
fi
exit "$status"

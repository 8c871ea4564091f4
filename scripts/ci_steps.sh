#!/usr/bin/env bash
# Runs the continuous-integration steps, logs each under build/ci, and ends with a count.
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -20 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

# The verdict of a sign-off run is its last line; PARTIAL is the best that --only or --early can give.
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" && tail -1 "$0" | grep -q "SIGNOFF PARTIAL"' "$logs/$name.log" "$@"
}

# FUNCTION RUNS
# The partition's and the top's function runs read the RTL and benches alone, so they run one after the other
# beside the layout steps and report at the end. The partition's takes 6 cores next to the layout's 8; the top's
# starts about when the layout steps end, and takes them all.
function_log=$logs/function.out
function_counts=$logs/function.counts
rm -f "$function_counts"
(
    signoff_step quad-function signoff/lumi_quad.toml --only lock,design,bench,coverage,mutants -j 6 \
        --out build/ci/so-quad-function
    signoff_step top-function signoff/lumi_top.toml --only lock,design,bench,coverage,mutants \
        --out build/ci/so-top-function
    echo "$passed $failed ${failures[*]:-}" > "$function_counts"
) > "$function_log" 2>&1 &
function_runs=$!

# LAYOUT AND CHECKS
step quad-place make place-quad
step quad-equiv make equiv-quad
signoff_step quad-early signoff/lumi_quad.toml --early build/lumi_quad/results/3_3_place_gp.def
step quad-views make views-quad
step top-place make place-top
signoff_step top-early signoff/lumi_top.toml --early build/lumi_top/results/3_3_place_gp.def
# The spare and revision tie checks stop at the placed DEFs here, since the top is not routed in CI.
step eco-placed make ECO_STAGE=placement check-spares-quad check-spares-top check-revision-ties
step check-bad-inputs make ECO_STAGE=placement test-checks test-checks-top test-project-checks test-fill-timing-check \
    test-spares-check test-revision-ties-check test-spare-coverage-top test-power-analysis

# A function run that ends without its counts has failed as a whole.
wait "$function_runs"
cat "$function_log"
if read -r function_passed function_failed function_failures < "$function_counts"; then
    passed=$((passed + function_passed))
    failed=$((failed + function_failed))
    [ -n "$function_failures" ] && failures+=($function_failures)
else
    failed=$((failed + 1))
    failures+=(function-runs)
fi

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

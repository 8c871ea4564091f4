#!/usr/bin/env bash
# Runs the continuous-integration steps one after another, logs each under build/ci, and ends with a count.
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

signoff_step quad-function signoff/lumi_quad.toml --only lock,design,bench,coverage,mutants --out build/ci/so-quad-function
step quad-place make place-quad
step quad-equiv make equiv-quad
signoff_step quad-early signoff/lumi_quad.toml --early build/lumi_quad/results/3_3_place_gp.def
step quad-views make views-quad
step top-place make place-top
signoff_step top-function signoff/lumi_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so-top-function
signoff_step top-early signoff/lumi_top.toml --early build/lumi_top/results/3_3_place_gp.def
# Metal-only change 1: the patched copy's RTL and bench.
step eco1-source make eco1-source
signoff_step eco1-function signoff/lumi_top_eco1.toml --only lock,design,bench --out build/ci/so-eco1-function
# The spare and revision tie checks stop at the placed DEFs here, since the top is not routed in CI.
step eco-placed make ECO_STAGE=placement check-spares-quad check-spares-top check-revision-ties
step check-bad-inputs make ECO_STAGE=placement test-checks test-checks-top test-project-checks test-fill-timing-check \
    test-spares-check test-revision-ties-check test-spare-coverage-top test-power-analysis

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

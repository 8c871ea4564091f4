#!/usr/bin/env bash
set -uo pipefail

logs=${SIGNOFF_LOGS:?}
threads=${THREADS:?}
signoff_args=${SIGNOFF_ARGS:-}
quad_out=${SIGNOFF_OUT_QUAD:?}
top_out=${SIGNOFF_OUT_TOP:?}
selected=${SIGNOFF_STEPS:-}

cd "${LUMI_ROOT:?}"
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs/steps.csv" "$logs/summary.txt"

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | wc -l)
tree="clean"
[[ $changed -eq 0 ]] || tree="dirty, $changed changed or untracked paths"
git status --porcelain > "$logs/tree_status.txt"

# STEPS
# Each row is a step, its level and what it does. The checks read the sign-off runs' own output folders,
# so a trial with --out of its own keeps them apart from a release run's.
checks_after_signoff="SIGNOFF_QUAD=$quad_out SIGNOFF_TOP=$top_out \
IR_CHECK_QUAD_REPORT=$quad_out/report.json IR_CHECK_TOP_REPORT=$top_out/report.json"

steps=(
    "clean                      |all       |build folders removed"
    "build-quad                 |lumi_quad |RTL to GDS and views (make views-quad)"
    "build-top                  |lumi_top  |RTL to filled GDS (make fill-top)"
    "signoff-quad               |lumi_quad |signoff run signoff/lumi_quad.toml"
    "signoff-top                |lumi_top  |signoff run signoff/lumi_top.toml"
    "check-floorplan-quad       |lumi_quad |utilization at placement"
    "check-floorplan-top        |lumi_top  |channels between partitions and SRAMs"
    "check-cells-quad           |lumi_quad |withdrawn cells at every stage"
    "check-cells-top            |lumi_top  |withdrawn cells at every stage"
    "check-tm2-spacing          |lumi_top  |TopMetal2 spacing of wide lines"
    "check-fill-density         |lumi_top  |fill density of the filled GDS"
    "check-fill-keepout         |lumi_top  |no top fill inside a partition below TopMetal1"
    "check-fill-timing-quad     |lumi_quad |partition slack with its fill grounded"
    "check-fill-timing-top      |lumi_top  |top slack with its own fill grounded"
    "check-placement-top        |lumi_top  |legal placement, router's own check"
    "check-clock-nets-quad      |lumi_quad |cells on clock nets"
    "check-clock-nets-top       |lumi_top  |cells on clock nets"
    "check-spares-quad          |lumi_quad |spare clusters, tie-offs, coverage and area"
    "check-spares-top           |lumi_top  |spare clusters, tie-offs and coverage"
    "check-revision-ties        |lumi_top  |metal revision tie pairs at revision 0"
    "test-spares-check          |all       |spare check on removed, connected and moved spares"
    "test-revision-ties-check   |lumi_top  |revision tie check on a pair without its tie-lo"
    "test-fill-timing-top-check |lumi_top  |top fill bound on bad and missing inputs"
    "test-hold-kit-check        |lumi_top  |kit Liberty hold: final top, raised target, missing LEF"
    "clock-report-top           |lumi_top  |clk_core trunk, partition clock pins within 0.1 ns"
    "check-reset-state          |all       |outputs known after reset, RTL"
    "check-reset-state-netlist  |all       |outputs known after reset, netlists"
    "check-readout-time         |all       |readout of one period"
    "check-period-wrap          |all       |period number over 65,535, RTL"
    "scan-sim-quad              |lumi_quad |scan shift through both chains"
    "scan-sim-top               |lumi_top  |scan shift through all eight chains"
    "equiv-quad-routed          |lumi_quad |routed netlist equal to the RTL"
    "equiv-top-routed           |lumi_top  |routed netlist equal to the RTL"
    "flat-timing                |all       |flat timing and clock pin slew of both levels"
    "check-ir-levels            |all       |IR drop of both levels summed"
)

declare -A verdicts seconds
failed=""
status=0
total_start=$SECONDS

# $1 step, then its command
run_step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    status=0
    echo "== $name"
    echo "$*" > "$log"
    "$@" >> "$log" 2>&1 || status=$?
    seconds[$name]=$((SECONDS - start))
    if [[ $status -eq 0 ]]; then
        verdicts[$name]="PASS"
    else
        verdicts[$name]="FAIL (exit $status)"
        failed=$name
        tail -20 "$log" | sed 's/^/   | /'
    fi
}

# The verdict of a sign-off run is its own last line, whatever its exit status.
run_signoff() {
    local name=$1
    run_step "$@"
    local last
    last=$(grep -v '^[[:space:]]*$' "$logs/$name.log" | tail -1)
    if [[ -n $failed ]]; then
        verdicts[$name]="${last:-no output} (exit $status)"
    else
        verdicts[$name]=${last:-no output}
    fi
}

clean_build() {
    rm -rf "$BUILD/cells" "$BUILD/lumi_quad" "$BUILD/lumi_top" "$BUILD/checks" "$BUILD/flat" \
        "$BUILD/handoff"
}

for row in "${steps[@]}"; do
    IFS='|' read -r name level what <<< "$row"
    name=${name// /}
    if [[ -n $selected && " $selected " != *" $name "* ]]; then
        verdicts[$name]="skipped"
        continue
    fi
    if [[ -n $failed ]]; then
        verdicts[$name]="NOT RUN"
        continue
    fi
    case $name in
        clean)
            if [[ ${SIGNOFF_CLEAN:-yes} == yes ]]; then
                run_step clean clean_build
            else
                verdicts[$name]="skipped (SIGNOFF_CLEAN=no)"
            fi
            ;;
        build-quad)
            run_step "$name" make --no-print-directory THREADS="$threads" views-quad ;;
        build-top)
            run_step "$name" make --no-print-directory THREADS="$threads" fill-top ;;
        signoff-quad)
            run_signoff "$name" signoff run signoff/lumi_quad.toml -j "$threads" --out "$quad_out" $signoff_args ;;
        signoff-top)
            run_signoff "$name" signoff run signoff/lumi_top.toml -j "$threads" --out "$top_out" $signoff_args ;;
        *)
            run_step "$name" make --no-print-directory THREADS="$threads" $checks_after_signoff "$name" ;;
    esac
done

# SUMMARY
{
    echo
    echo "signoff summary: commit $commit, tree $tree, THREADS=$threads (flat timing, fill and simulator at 4)"
    [[ -z $signoff_args ]] || echo "sign-off arguments: $signoff_args"
    echo "sign-off folders: $quad_out, $top_out"
    printf '%-27s %-10s %-52s %7s  %s\n' step level "what" seconds verdict
    echo "step,level,seconds,verdict,log" > "$logs/steps.csv"
    for row in "${steps[@]}"; do
        IFS='|' read -r name level what <<< "$row"
        name=${name// /}
        level=${level// /}
        time=${seconds[$name]:--}
        printf '%-27s %-10s %-52s %7s  %s\n' "$name" "$level" "$what" "$time" "${verdicts[$name]}"
        echo "$name,$level,$time,\"${verdicts[$name]}\",$logs/$name.log" >> "$logs/steps.csv"
    done
    echo "total $((SECONDS - total_start)) s"
    if [[ -n $failed ]]; then
        echo "signoff: stopped at $failed, see $logs/$failed.log"
    else
        echo "signoff: every step ran to the end"
    fi
} | tee "$logs/summary.txt"

[[ -z $failed ]]

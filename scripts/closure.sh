#!/bin/bash
# closure run from an empty build folder: both levels to GDS, the ECO on the routed top,
# sign-off of the lane, the top and the ECO'd top, the project's own checks on every
# routed layout, and one summary
set -u

build=$1
signoff_flags=$2
lane_threads=$3
top_threads=$4
own_threads=$5
closure=$build/closure
make_flags=(--no-print-directory "BUILD=$build")

for level in prc_lane prc_top eco signoff; do
    if [ -e "$build/$level" ]; then
        echo "closure: $build/$level exists; the closure run starts from an empty build folder" >&2
        exit 1
    fi
done
mkdir -p "$closure"
steps=$closure/steps.txt
: > "$steps"

# one step, its output in a log of its own and its status and wall time in steps.txt
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "closure: $name started $(date -u +%H:%M:%S)"
    "$@" > "$closure/$name.log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    if [ $status -eq 0 ]; then
        echo "$name pass $seconds" >> "$steps"
        echo "closure: $name passed in $seconds s"
    else
        echo "$name fail $seconds" >> "$steps"
        echo "closure: $name failed with status $status after $seconds s, see $closure/$name.log" >&2
    fi
    return $status
}

stop() {
    echo "closure: stopped at step $1" >&2
    exit 1
}

# steps that run side by side; every one is waited for before the first failure stops the run
side_by_side() {
    local pids=() names=() failed=""
    while [ $# -gt 0 ]; do
        names+=("$1")
        $1 &
        pids+=($!)
        shift
    done
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            failed="$failed ${names[$index]}"
        fi
    done
    if [ -n "$failed" ]; then
        stop "${failed# }"
    fi
}

signoff_lane() {
    step signoff-lane signoff run signoff/prc_lane.toml $signoff_flags --out "$build/signoff/prc_lane"
}

signoff_top() {
    step signoff-top signoff run signoff/prc_top.toml $signoff_flags --out "$build/signoff/prc_top"
}

signoff_eco() {
    step signoff-eco signoff run signoff/prc_top_eco.toml -D build="$build" $signoff_flags \
        --out "$build/signoff/prc_top_eco"
}

# the top's layout, then the project's checks on both routed layouts
top_and_checks() {
    step layout-top make "${make_flags[@]}" final-top THREADS="$top_threads" || return 1
    local failed=0
    local checks=(
        "flat-timing flat-timing"
        "clock-report clock-report"
        "clock-pairs clock-pairs"
        "lane-edge lane-edge"
        "floorplan-lane check-floorplan-lane-final"
        "floorplan-top check-floorplan-top-final"
        "scan-shift-lane scan-shift-lane SCAN_LANE_STAGE=final"
        "scan-shift-top scan-shift-top SCAN_LANE_STAGE=final SCAN_TOP_STAGE=final"
        "xcheck xcheck"
        "latency latency"
        "mutant-probe mutant-probe"
        "divider-phase divider-phase"
        "divider-phase-netlist divider-phase-netlist"
    )
    for check in "${checks[@]}"; do
        set -- $check
        local name=$1
        shift
        step "$name" make -k "${make_flags[@]}" "$@" THREADS="$own_threads" SIM_THREADS="$own_threads" || failed=1
    done

    # the ECO on the routed top, and the same checks on its layout
    step eco-layout make "${make_flags[@]}" eco-final THREADS="$top_threads" || return 1
    local eco_checks=(
        "eco-equivalence eco-equivalence-final"
        "eco-flat-timing eco-flat-timing"
        "eco-clock-report eco-clock-report"
        "eco-clock-pairs eco-clock-pairs"
        "eco-lane-edge eco-lane-edge"
        "eco-paths eco-paths"
        "eco-floorplan eco-check-floorplan-final"
        "eco-scan-shift eco-scan-shift-final"
        "eco-divider-phase-netlist eco-divider-phase-netlist"
    )
    for check in "${eco_checks[@]}"; do
        set -- $check
        local name=$1
        shift
        step "$name" make -k "${make_flags[@]}" "$@" THREADS="$own_threads" SIM_THREADS="$own_threads" || failed=1
    done
    return $failed
}

step layout-lane make "${make_flags[@]}" final-lane views-lane THREADS="$lane_threads" || stop layout-lane
side_by_side signoff_lane top_and_checks
# The two top sign-offs run one after the other: a whole sign-off of the top takes most of
# the machine's memory, and run side by side one of them lost a mutant's verdict.
# Both run even if the first fails, so that the summary has both verdicts.
top_failed=""
signoff_top || top_failed="$top_failed signoff-top"
signoff_eco || top_failed="$top_failed signoff-eco"
if [ -n "$top_failed" ]; then
    stop "${top_failed# }"
fi
step summary python3 scripts/closure_summary.py "$build" "$closure/summary.md" --eco || stop summary
cat "$closure/summary.md"

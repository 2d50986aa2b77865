#!/bin/bash
# closure run from an empty build folder: both levels to GDS, sign-off of the lane and
# the top, the project's own checks on both routed layouts, the power tables, and one
# summary
set -u

build=$1
signoff_flags=$2
lane_threads=$3
top_threads=$4
own_threads=$5
closure=$build/closure
make_flags=(--no-print-directory "BUILD=$build")

for level in prc_lane prc_top signoff; do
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

# The top's whole sign-off leaves the kit's extra DRC rules out at its size and reads the
# lanes as black boxes, so both run on their own beside it.
drc_extra_top() {
    step drc-extra-top signoff run signoff/prc_top_extra_rules.toml --only drc --out "$build/signoff/prc_top.extra"
}

antenna_top() {
    step antenna-top make "${make_flags[@]}" antenna-top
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
    return $failed
}

step layout-lane make "${make_flags[@]}" final-lane views-lane THREADS="$lane_threads" || stop layout-lane
side_by_side signoff_lane top_and_checks
side_by_side signoff_top drc_extra_top antenna_top
step power-tables make "${make_flags[@]}" power-tables SIM_THREADS="$own_threads" || stop power-tables
step summary python3 scripts/closure_summary.py "$build" "$closure/summary.md" || stop summary
cat "$closure/summary.md"

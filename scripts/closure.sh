#!/bin/bash
# closure run from an empty build folder: for each speed grade, both levels to GDS,
# sign-off of the lane and the top, the project's own checks on both routed layouts, the
# power tables, and one summary. Grade 170 builds in BUILD, grade 200 in BUILD/g200; each
# grade's steps and summary go to its own closure folder, and a step of grade 200 is
# named with the suffix -200.
set -u

build=$1
signoff_flags=$2
lane_threads=$3
top_threads=$4
own_threads=$5
grades=${6:-170 200}
# With tops_together=1 both grades' top sign-offs run side by side, each beside its extra
# DRC rules and antenna check; else the top sign-offs run one after the other, beside the
# extra DRC rules and antenna checks of both grades.
tops_together=${7:-0}

grade_build() {
    if [ "$1" = 170 ]; then echo "$build"; else echo "$build/g$1"; fi
}
grade_suffix() {
    if [ "$1" = 170 ]; then echo ""; else echo "_$1"; fi
}

for grade in $grades; do
    gbuild=$(grade_build "$grade")
    for level in prc_lane prc_top signoff; do
        if [ -e "$gbuild/$level" ]; then
            echo "closure: $gbuild/$level exists; the closure run starts from an empty build folder" >&2
            exit 1
        fi
    done
    mkdir -p "$gbuild/closure"
    : > "$gbuild/closure/steps.txt"
done

# one step of grade $1, its output in a log of its own and its status and wall time in
# the grade's steps.txt
step() {
    local grade=$1 name=$2
    shift 2
    local closure label start
    closure=$(grade_build "$grade")/closure
    label=$name$( [ "$grade" = 170 ] || echo "-$grade" )
    start=$(date +%s)
    echo "closure: $label started $(date -u +%H:%M:%S)"
    "$@" > "$closure/$name.log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    if [ $status -eq 0 ]; then
        echo "$name pass $seconds" >> "$closure/steps.txt"
        echo "closure: $label passed in $seconds s"
    else
        echo "$name fail $seconds" >> "$closure/steps.txt"
        echo "closure: $label failed with status $status after $seconds s, see $closure/$name.log" >&2
    fi
    return $status
}

stop() {
    echo "closure: stopped at step $1" >&2
    exit 1
}

# steps that run side by side, each a command with its words in one argument; every one
# is waited for before the first failure stops the run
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

make_flags() {
    echo --no-print-directory "BUILD=$(grade_build "$1")" "GRADE=$1"
}

signoff_lane() {
    local grade=$1 suffix
    suffix=$(grade_suffix "$grade")
    step "$grade" signoff-lane signoff run "signoff/prc_lane$suffix.toml" $signoff_flags \
        --out "$(grade_build "$grade")/signoff/prc_lane$suffix"
}

top_config() {
    echo "prc_top$(grade_suffix "$1")"
}

signoff_top() {
    local grade=$1 config
    config=$(top_config "$grade")
    step "$grade" signoff-top signoff run "signoff/$config.toml" $signoff_flags \
        --out "$(grade_build "$grade")/signoff/$config"
}

# The top's whole sign-off leaves the kit's extra DRC rules out at its size and reads the
# lanes as black boxes, so both run on their own beside it.
drc_extra_top() {
    local grade=$1 config
    config=$(top_config "$grade")
    step "$grade" drc-extra-top signoff run "signoff/${config}_extra_rules.toml" --only drc \
        --out "$(grade_build "$grade")/signoff/$config.extra"
}

antenna_top() {
    step "$1" antenna-top make $(make_flags "$1") antenna-top
}

# a grade's lane to GDS and its views
layout_lane() {
    step "$1" layout-lane make $(make_flags "$1") final-lane views-lane THREADS="$lane_threads"
}

# the top's layout, then the project's checks on both routed layouts
top_and_checks() {
    local grade=$1
    step "$grade" layout-top make $(make_flags "$grade") final-top THREADS="$top_threads" || return 1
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
        "functional-paths functional-paths"
    )
    for check in "${checks[@]}"; do
        set -- $check
        local name=$1
        shift
        step "$grade" "$name" make -k $(make_flags "$grade") "$@" THREADS="$own_threads" SIM_THREADS="$own_threads" \
            || failed=1
    done
    return $failed
}

# a grade's lane sign-off beside its top's layout and checks
lane_signoff_and_top() {
    local grade=$1
    side_by_side "signoff_lane $grade" "top_and_checks $grade"
}

# a grade's top sign-off beside its extra DRC rules and antenna check
top_signoff() {
    local grade=$1
    side_by_side "signoff_top $grade" "drc_extra_top $grade" "antenna_top $grade"
}

# every grade's top sign-off in turn; each runs even if an earlier one failed
tops_in_turn() {
    local failed=0 grade
    for grade in $grades; do
        signoff_top "$grade" || failed=1
    done
    return $failed
}

power_tables() {
    step "$1" power-tables make $(make_flags "$1") power-tables SIM_THREADS="$own_threads"
}

summary() {
    local grade=$1 gbuild
    gbuild=$(grade_build "$grade")
    step "$grade" summary python3 scripts/closure_summary.py "$gbuild" "$gbuild/closure/summary.md" \
        --grade="$grade"
}

# The lanes are laid out one after the other at their pinned thread count.
for grade in $grades; do
    layout_lane "$grade" || stop "layout-lane of grade $grade"
done
jobs=()
for grade in $grades; do
    jobs+=("lane_signoff_and_top $grade")
done
side_by_side "${jobs[@]}"
# Every grade's lane must have release 1.4's synthesized netlist and release 1.5's layout.
step 170 release14-identity make $(make_flags 170) release14-identity IDENTITY_GRADES="$grades" \
    || stop release14-identity
step 170 release15-identity make $(make_flags 170) release15-identity IDENTITY_GRADES="$grades" \
    || stop release15-identity
if [ "$tops_together" = 1 ]; then
    jobs=()
    for grade in $grades; do
        jobs+=("top_signoff $grade")
    done
    side_by_side "${jobs[@]}"
else
    jobs=("tops_in_turn")
    for grade in $grades; do
        jobs+=("drc_extra_top $grade" "antenna_top $grade")
    done
    side_by_side "${jobs[@]}"
fi
for grade in $grades; do
    power_tables "$grade" || stop "power-tables of grade $grade"
done
for grade in $grades; do
    summary "$grade" || stop "summary of grade $grade"
    cat "$(grade_build "$grade")/closure/summary.md"
done

#!/usr/bin/env bash
# ============================================================================
# run_lines.sh
# Printed lines of the benches against a reference commit
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
reference=${LINES_REFERENCE:-9836d4d}
work=$(realpath -m "${LINES_WORK:-$root/build/bench_lines}")
run_limit=${LINES_RUN_SECONDS:-120}
jobs_limit=${LINES_JOBS:-4}
periods=${LINES_PERIODS:-7.35 6.25}
benches=$(realpath -m "${1:-$root}")

script_name=run_lines
source "$root/tests/lib/bench_runs.sh"

# ============================================================================
# Tools and inputs
# ============================================================================

# The RTL of each bench and the runs of the project's own benches come from
# make.
check_tools
read -r -a rtl <<< "${LINES_RTL:-}"
read -r -a resets_rtl <<< "${LINES_RESETS_RTL:-}"
read -r -a frames_runs <<< "${LINES_FRAMES_RUNS:-}"
read -r -a resets_runs <<< "${LINES_RESETS_RUNS:-}"
[ ${#rtl[@]} -gt 0 ] || fail "LINES_RTL is empty"
[ ${#resets_rtl[@]} -gt 0 ] || fail "LINES_RESETS_RTL is empty"
[ ${#frames_runs[@]} -gt 0 ] || fail "LINES_FRAMES_RUNS is empty"
[ ${#resets_runs[@]} -gt 0 ] || fail "LINES_RESETS_RUNS is empty"
for file in "${rtl[@]}" "${resets_rtl[@]}"; do
    [ -f "$file" ] || fail "no file $file"
done
mapfile -t rtl < <(realpath "${rtl[@]}")
mapfile -t resets_rtl < <(realpath "${resets_rtl[@]}")
commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}") || fail "no commit $reference"

# Each bench is its top, its files and its runs. The testbench takes its runs
# from design.json, the others from make.
bench_top=$(jq -r '.bench.top' "$root/design.json")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$root/design.json")
mapfile -t plusargs < <(jq -r '.bench.plusargs[]' "$root/design.json")
[ ${#plusargs[@]} -gt 0 ] || fail "no bench runs in design.json"
frames_files=(tb/acq_model.sv tests/frames/acq_bank_frames_tb.sv)
resets_files=(tests/resets/acq_bank_resets_tb.sv)

# The working benches include their defaults from the bench's include
# folders, which the reference benches do not read.
mapfile -t bench_inc < <(jq -r '.bench.inc[]' "$root/design.json")
include_files=()
for dir in "${bench_inc[@]}"; do
    for file in "$benches/$dir"/*.svh; do
        if [ -f "$file" ]; then
            include_files+=("$dir/$(basename "$file")")
        fi
    done
done
[ ${#include_files[@]} -gt 0 ] || fail "no include file in the bench's include folders"

# ============================================================================
# Copies
# ============================================================================

# The reference copy takes the bench files of the reference commit, the
# working copy those of the given folder. Both build against the same RTL
# and without defines, so at the default of six hypotheses.
rm -rf "$work/reference" "$work/working"
for file in "${bench_files[@]}" "${frames_files[@]}" "${resets_files[@]}"; do
    mkdir -p "$work/reference/$(dirname "$file")" "$work/working/$(dirname "$file")"
    git -C "$root" show "$commit:$file" > "$work/reference/$file" || fail "no $file in $reference"
    [ -f "$benches/$file" ] || fail "no $file in $benches"
    cp "$benches/$file" "$work/working/$file"
done
for file in "${include_files[@]}"; do
    cp "$benches/$file" "$work/working/$file"
done

# $1 the copy, $2 the bench's name, $3 its top, then its design and bench
# files after a --
build_bench() {
    local copy=$1
    local name=$2
    local top=$3
    shift 4
    (
        cd "$copy"
        "${sim_compile[@]}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            "${bench_inc[@]/#/-I}" --timescale 1ns/1ps -j "$jobs_limit" --top-module "$top" -Mdir "obj_$name" \
            "${kit_models[@]}" "$@" > "build_$name.log" 2>&1
    ) || { grep -E '%Error' "$copy/build_$name.log" | head -20; return 1; }
    [ -x "$copy/obj_$name/V$top" ]
}

start=$(date +%s)
for copy in reference working; do
    build_bench "$work/$copy" bench "$bench_top" -- "${rtl[@]}" "${bench_files[@]}" \
        || fail "the $copy testbench does not build, see $work/$copy/build_bench.log"
    build_bench "$work/$copy" frames acq_bank_frames_tb -- "${rtl[@]}" "${frames_files[@]}" \
        || fail "the $copy frame spacing bench does not build, see $work/$copy/build_frames.log"
    build_bench "$work/$copy" resets acq_bank_resets_tb -- "${resets_rtl[@]}" "${resets_files[@]}" \
        || fail "the $copy compute reset bench does not build, see $work/$copy/build_resets.log"
done
build_seconds=$(( $(date +%s) - start ))

# ============================================================================
# Runs
# ============================================================================

# A run is a bench, its plusargs and a clk period. Its printed lines are its
# log less the simulator's own report, whose lines start with "- " and hold
# the wall time. Every other line is compared as printed, time stamps
# included: the benches draw their stimulus from fixed seeds, so a line that
# moves by one picosecond is a change of the bench.
runs=()
for period in $periods; do
    for arguments in "${plusargs[@]}"; do
        runs+=("bench|$bench_top|$arguments|$period")
    done
    for run in "${frames_runs[@]}"; do
        runs+=("frames|acq_bank_frames_tb|+test=$run|$period")
    done
    for run in "${resets_runs[@]}"; do
        runs+=("resets|acq_bank_resets_tb|+test=$run|$period")
    done
done

run_name() {
    local bench top arguments period
    IFS='|' read -r bench top arguments period <<< "$1"
    echo "$bench,$(echo "$arguments" | sed 's/^+//; s/ +/,/g'),$period" | tr -c 'A-Za-z0-9_.,=\n' '_'
}

run_one() {
    local copy=$1
    local bench top arguments period name status
    IFS='|' read -r bench top arguments period <<< "$2"
    name=$(run_name "$2")
    status=0
    (cd "$copy" && timeout "$run_limit" "obj_$bench/V$top" $arguments "+period_ns=$period") \
        > "$copy/runs/$name.log" 2>&1 || status=$?
    grep -v '^- ' "$copy/runs/$name.log" > "$copy/runs/$name.lines" || true
    run_result "$copy/runs/$name.log" "$status" > "$copy/runs/$name.result"
}

start=$(date +%s)
for copy in reference working; do
    mkdir -p "$work/$copy/runs"
    for run in "${runs[@]}"; do
        start_job run_one "$work/$copy" "$run"
    done
done
wait
run_seconds=$(( $(date +%s) - start ))

# ============================================================================
# Comparison
# ============================================================================

summary=$work/summary.txt
: > "$summary"
failed=()
printf '%-40s %-12s %-12s %s\n' run reference working lines | tee -a "$summary"

for run in "${runs[@]}"; do
    name=$(run_name "$run")
    judge_run "$name" lines
    printf '%-40s %-12s %-12s %s\n' "$name" "$reference_result" "$working_result" "$verdict" | tee -a "$summary"
    [ -z "$line" ] || show_difference "$reference_file" "$working_file"
done

finish_comparison "${#runs[@]} runs of $benches print exactly the lines of $reference" "${#runs[@]}" \
    "builds $build_seconds s, runs $run_seconds s on $jobs_limit jobs"

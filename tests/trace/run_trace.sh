#!/usr/bin/env bash
# ============================================================================
# run_trace.sh
# Port traces of the RTL against a reference commit
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
trace_dir=$root/tests/trace
reference=${TRACE_REFERENCE:-849180a}
work=$(realpath -m "${TRACE_WORK:-$root/build/trace}")
run_limit=${TRACE_RUN_SECONDS:-120}
jobs_limit=${TRACE_JOBS:-4}
rtl=$(realpath -m "${1:-$root/rtl}")

script_name=run_trace
source "$root/tests/lib/bench_runs.sh"

# ============================================================================
# Tools and inputs
# ============================================================================

check_tools tar
[ -d "$rtl" ] || fail "no RTL folder $rtl"
commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}") || fail "no commit $reference"

bench_top=$(jq -r '.bench.top' "$root/design.json")
period=$(jq -r '.clocks[0].period_ns' "$root/design.json")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$root/design.json")
mapfile -t bench_inc < <(jq -r '.bench.inc[]' "$root/design.json")
mapfile -t plusargs < <(jq -r '.bench.plusargs[]' "$root/design.json")
[ ${#plusargs[@]} -gt 0 ] || fail "no bench runs in design.json"

# ============================================================================
# Copies
# ============================================================================

# Both copies take the testbench and its runs from the working tree. Each
# takes its RTL file list from its own design.json, so that a unit may be
# added or split in the working RTL.
rm -rf "$work/reference" "$work/working"
mkdir -p "$work/reference" "$work/working"

git -C "$root" archive "$commit" rtl design.json | tar -x -C "$work/reference" \
    || fail "cannot extract rtl/ of $reference"
cp -r "$rtl" "$work/working/rtl"
cp "$root/design.json" "$work/working/design.json"
for copy in reference working; do
    cp -r "$root/tb" "$work/$copy/tb"
done

# The kit's SRAM model needs FUNCTIONAL for its behavioral core. The probe
# enters through its bind file, so the testbench stays as it is.
build_copy() {
    local copy=$1
    local sources
    mapfile -t sources < <(jq -r '.files[]' "$copy/design.json")
    (
        cd "$copy"
        "${sim_compile[@]}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${bench_inc[@]/#/-I}" \
            --timescale "$(jq -r '.bench.timescale' "$root/design.json")" -j "$jobs_limit" \
            --top-module "$bench_top" -Mdir obj \
            "${kit_models[@]}" "${sources[@]}" "${bench_files[@]}" \
            "$trace_dir/acq_bank_trace_probe.sv" "$trace_dir/acq_bank_trace_bind.sv" > build.log 2>&1
    ) || { grep -E '%Error' "$copy/build.log" | head -20; return 1; }
    [ -x "$copy/obj/V$bench_top" ]
}

start=$(date +%s)
for copy in reference working; do
    build_copy "$work/$copy" || fail "the $copy build failed, see $work/$copy/build.log"
done
build_seconds=$(( $(date +%s) - start ))

# ============================================================================
# Runs
# ============================================================================

run_one() {
    local copy=$1
    local arguments=$2
    local name=$3
    local status=0
    (cd "$copy" && timeout "$run_limit" "obj/V$bench_top" $arguments "+period_ns=$period" \
        "+trace_file=$copy/runs/$name.trace") > "$copy/runs/$name.log" 2>&1 || status=$?
    run_result "$copy/runs/$name.log" "$status" > "$copy/runs/$name.result"
}

names=()
for arguments in "${plusargs[@]}"; do
    name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
    names+=("${name//[^A-Za-z0-9_]/_}")
done

start=$(date +%s)
for copy in reference working; do
    mkdir -p "$work/$copy/runs"
    for i in "${!plusargs[@]}"; do
        start_job run_one "$work/$copy" "${plusargs[$i]}" "${names[$i]}"
    done
done
wait
run_seconds=$(( $(date +%s) - start ))

# ============================================================================
# Comparison
# ============================================================================

# A trace holds a header line and one line per clock edge. The first
# differing line is where the two versions part, since the testbench only
# reacts to what the ports show.
summary=$work/summary.txt
: > "$summary"
failed=()
header_shown=
printf '%-24s %-12s %-12s %s\n' run reference working trace | tee -a "$summary"

for name in "${names[@]}"; do
    judge_run "$name" trace 2
    printf '%-24s %-12s %-12s %s\n' "$name" "$reference_result" "$working_result" "$verdict" | tee -a "$summary"
    if [ -n "$line" ]; then
        [ -n "$header_shown" ] || echo "  columns:   $(head -1 "$reference_file")"
        header_shown=1
        show_difference "$reference_file" "$working_file"
    fi
done

finish_comparison "${#names[@]} runs of $rtl trace exactly as at $reference" "${#names[@]}" \
    "builds $build_seconds s, runs $run_seconds s"

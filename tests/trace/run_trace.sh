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

# An early stop of the script is a failure, whatever stopped it.
finished=0
trap '[ $finished -eq 1 ] || echo "run_trace: FAIL, stopped before the comparison ended"' EXIT

fail() {
    echo "run_trace: FAIL, $1"
    finished=1
    exit 1
}

# ============================================================================
# Tools and inputs
# ============================================================================

# The simulator's compile command, Verilator's options, comes from make
[ -n "${SIM_COMPILE:-}" ] || fail "SIM_COMPILE is not set"
read -r -a sim_compile <<< "$SIM_COMPILE"
for tool in git tar jq "${sim_compile[0]}" timeout cmp; do
    command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
            "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for model in "${kit_models[@]}"; do
    [ -f "$model" ] || fail "no kit model $model"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"
commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}") || fail "no commit $reference"

bench_top=$(jq -r '.bench.top' "$root/design.json")
period=$(jq -r '.clocks[0].period_ns' "$root/design.json")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$root/design.json")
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
        "${sim_compile[@]}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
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

# A run passes when it exits cleanly, its last bench line is BENCH PASS and
# it prints no BENCH FAIL or error. The simulator's own report lines start
# with "- " and are not bench lines.
run_one() {
    local copy=$1
    local arguments=$2
    local name=$3
    local log=$copy/runs/$name.log
    local trace=$copy/runs/$name.trace
    local status=0
    (cd "$copy" && timeout "$run_limit" "obj/V$bench_top" $arguments "+period_ns=$period" "+trace_file=$trace") \
        > "$log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "timeout after $run_limit s" > "$copy/runs/$name.result"
    elif [ "$status" -ne 0 ]; then
        echo "exit status $status" > "$copy/runs/$name.result"
    elif [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] ||
         grep -qE 'BENCH FAIL|%Error|\$error' "$log"; then
        echo "no BENCH PASS" > "$copy/runs/$name.result"
    else
        echo "pass" > "$copy/runs/$name.result"
    fi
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
        while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
            wait -n || true
        done
        run_one "$work/$copy" "${plusargs[$i]}" "${names[$i]}" &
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
    reference_trace=$work/reference/runs/$name.trace
    working_trace=$work/working/runs/$name.trace
    reference_result=$(cat "$work/reference/runs/$name.result" 2>/dev/null || echo "no result")
    working_result=$(cat "$work/working/runs/$name.result" 2>/dev/null || echo "no result")
    reference_lines=$(wc -l 2>/dev/null < "$reference_trace" || echo 0)
    working_lines=$(wc -l 2>/dev/null < "$working_trace" || echo 0)

    if [ "$reference_lines" -le 1 ] || [ "$working_lines" -le 1 ]; then
        verdict="empty trace ($reference_lines and $working_lines lines)"
    elif cmp -s "$reference_trace" "$working_trace"; then
        verdict="identical, $reference_lines lines"
    else
        difference=$(cmp "$reference_trace" "$working_trace" 2>&1 || true)
        if [[ $difference =~ line\ ([0-9]+) ]] && [[ $difference != *EOF* ]]; then
            line=${BASH_REMATCH[1]}
        else
            line=$(( (reference_lines < working_lines ? reference_lines : working_lines) + 1 ))
        fi
        verdict="differs from line $line ($reference_lines and $working_lines lines)"
    fi

    printf '%-24s %-12s %-12s %s\n' "$name" "$reference_result" "$working_result" "$verdict" | tee -a "$summary"
    if [[ $verdict == differs* ]]; then
        [ -n "$header_shown" ] || echo "  columns:   $(head -1 "$reference_trace")"
        header_shown=1
        echo "  reference: $(sed -n "${line}p" "$reference_trace" | grep . || echo '(end of trace)')"
        echo "  working:   $(sed -n "${line}p" "$working_trace" | grep . || echo '(end of trace)')"
    fi
    if [ "$reference_result" != pass ] || [ "$working_result" != pass ] || [[ $verdict != identical* ]]; then
        failed+=("$name")
    fi
done

finished=1
timing="builds $build_seconds s, runs $run_seconds s"
if [ ${#failed[@]} -eq 0 ]; then
    echo "run_trace: PASS, ${#names[@]} runs of $rtl trace exactly as at $reference ($timing)"
    exit 0
fi
echo "run_trace: FAIL, ${#failed[@]} of ${#names[@]} runs fail or differ: ${failed[*]} ($timing)"
exit 1

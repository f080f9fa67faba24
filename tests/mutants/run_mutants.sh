#!/usr/bin/env bash
# ============================================================================
# run_mutants.sh
# Mutants of the gap flag logic against the testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
mutant_dir=$root/tests/mutants/gap_flag
work=$(realpath -m "${MUTANT_WORK:-$root/build/gap_flag_mutants}")
run_limit=${MUTANT_RUN_SECONDS:-120}

# The simulator's compile command, Verilator's options, comes from make
if [ -z "${SIM_COMPILE:-}" ]; then
    echo "run_mutants: FAIL, SIM_COMPILE is not set"
    exit 1
fi
read -r -a sim_compile <<< "$SIM_COMPILE"
command -v "${sim_compile[0]}" > /dev/null || { echo "run_mutants: FAIL, no ${sim_compile[0]} on the path"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ $# -gt 0 ]; then
    mutants=("$@")
else
    mutants=("$mutant_dir"/*.patch)
fi
for i in "${!mutants[@]}"; do
    [ -f "${mutants[$i]}" ] || { echo "run_mutants: no mutant ${mutants[$i]}"; exit 1; }
    mutants[$i]=$(realpath "${mutants[$i]}")
done

# ============================================================================
# Copies
# ============================================================================

# A copy holds the sources, with a mutant on top where one is given.
make_copy() {
    local copy=$1
    local mutant=${2:-}
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$root/tb" "$root/design.json" "$copy/"
    if [ -n "$mutant" ]; then
        patch -d "$copy" -p1 --quiet --forward --no-backup-if-mismatch < "$mutant" || return 1
    fi
}

# The kit's SRAM model needs FUNCTIONAL for its behavioral core.
build_copy() {
    local copy=$1
    local sources
    sources=$(jq -r '.files[], .bench.files[]' "$copy/design.json")
    (
        cd "$copy"
        "${sim_compile[@]}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            $(jq -r '.bench.inc[] | "-I" + .' design.json) \
            --timescale "$(jq -r '.bench.timescale' design.json)" -j 4 \
            --top-module "$(jq -r '.bench.top' design.json)" -Mdir obj \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            $sources > build.log 2>&1
    ) || { grep -E '%Error' "$copy/build.log" | head -20; return 1; }
}

# ============================================================================
# Runs
# ============================================================================

# Every bench entry runs from the copy's root with the first clock's period
# last. A run passes when it exits cleanly, its last bench line is BENCH PASS
# and it prints no BENCH FAIL or error. The simulator's own report lines,
# which start with "- ", are not bench lines.
run_copy() {
    local copy=$1
    local binary
    local period
    local name
    local log
    local status
    binary=$copy/obj/V$(jq -r '.bench.top' "$copy/design.json")
    period=$(jq -r '.clocks[0].period_ns' "$copy/design.json")
    failed=()
    while IFS= read -r plusargs; do
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        log=$copy/run_${name//[^A-Za-z0-9_]/_}.log
        status=0
        (cd "$copy" && timeout "$run_limit" "$binary" $plusargs "+period_ns=$period") > "$log" 2>&1 || status=$?
        if [ "$status" -ne 0 ] ||
           [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] ||
           grep -qE 'BENCH FAIL|%Error|\$error' "$log"; then
            failed+=("$name")
        fi
    done < <(jq -r '.bench.plusargs[]' "$copy/design.json")
}

# ============================================================================
# Unmutated copy
# ============================================================================

mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
verdict=0

make_copy "$work/base"
build_copy "$work/base"
start=$(date +%s.%N)
run_copy "$work/base"
seconds=$(echo "$(date +%s.%N) - $start" | bc)
if [ ${#failed[@]} -eq 0 ]; then
    printf '%-20s %-9s all runs pass in %.1f s\n' unmutated pass "$seconds" | tee -a "$summary"
else
    printf '%-20s %-9s %s\n' unmutated FAIL "${failed[*]}" | tee -a "$summary"
    verdict=1
fi

# ============================================================================
# Mutants
# ============================================================================

for mutant in "${mutants[@]}"; do
    name=$(basename "$mutant" .patch)
    copy=$work/$name
    if ! make_copy "$copy" "$mutant"; then
        printf '%-20s %-9s %s\n' "$name" error "patch does not apply" | tee -a "$summary"
        verdict=1
        continue
    fi
    if ! build_copy "$copy"; then
        printf '%-20s %-9s %s\n' "$name" error "build failed" | tee -a "$summary"
        verdict=1
        continue
    fi
    run_copy "$copy"
    if [ ${#failed[@]} -gt 0 ]; then
        printf '%-20s %-9s %s\n' "$name" killed "${failed[*]}" | tee -a "$summary"
    else
        printf '%-20s %-9s %s\n' "$name" SURVIVED "every run passes" | tee -a "$summary"
        verdict=1
    fi
done

if [ $verdict -eq 0 ]; then
    echo "run_mutants: PASS, every mutant killed"
else
    echo "run_mutants: FAIL"
fi
exit $verdict

#!/usr/bin/env bash
# ============================================================================
# run_mutants.sh
# Held copy mutants against the compute reset bench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
eco=$root/eco/held_copies
work=$(realpath -m "${MUTANT_WORK:-$root/build/held_copies_mutants}")
run_limit=${MUTANT_RUN_SECONDS:-300}
periods=${MUTANT_PERIODS:-6.25 7.35}
runs=${MUTANT_RUNS:-snapshot_reset apply_reset}
bench=$root/tests/resets/acq_bank_resets_tb.sv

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
    mutants=("$eco"/mutants/*.patch)
fi
for i in "${!mutants[@]}"; do
    [ -f "${mutants[$i]}" ] || { echo "run_mutants: no mutant ${mutants[$i]}"; exit 1; }
    mutants[$i]=$(realpath "${mutants[$i]}")
done

# ============================================================================
# Copies
# ============================================================================

# A copy holds the release's RTL with the ECO's patch, and a mutant on top
# where one is given.
make_copy() {
    local copy=$1
    local mutant=${2:-}
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$root/rtl" "$copy/"
    patch -d "$copy" -p1 --quiet --forward --no-backup-if-mismatch < "$eco/rtl.patch" || return 1
    if [ -n "$mutant" ]; then
        patch -d "$copy" -p1 --quiet --forward --no-backup-if-mismatch < "$mutant" || return 1
    fi
}

# The kit's SRAM model needs FUNCTIONAL for its behavioral core.
build_copy() {
    local copy=$1
    (
        cd "$copy"
        "${sim_compile[@]}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            $(jq -r --arg root "$root" '.bench.inc[] | "-I" + $root + "/" + .' "$root/design.json") \
            --timescale 1ns/1ps -j 4 --top-module acq_bank_resets_tb -Mdir obj \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            $(ls rtl/acq_*.sv | sort) "$bench" > build.log 2>&1
    ) || { grep -E '%Error' "$copy/build.log" | head -20; return 1; }
}

# ============================================================================
# Runs
# ============================================================================

# A run passes when it exits cleanly, its last bench line is BENCH PASS and
# it prints no BENCH FAIL or error. The simulator's own report lines, which
# start with "- ", are not bench lines. The first mismatch of each failed
# run is kept to show what killed the mutant.
run_copy() {
    local copy=$1
    local log
    local status
    failed=()
    first_mismatch=""
    for period in $periods; do
        for run in $runs; do
            log=$copy/${run}_${period}.log
            status=0
            timeout "$run_limit" "$copy/obj/Vacq_bank_resets_tb" "+test=$run" "+period_ns=$period" \
                > "$log" 2>&1 || status=$?
            if [ "$status" -ne 0 ] ||
               [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] ||
               grep -qE 'BENCH FAIL|%Error|\$error' "$log"; then
                failed+=("${run}@${period}")
                if [ -z "$first_mismatch" ]; then
                    first_mismatch=$(grep -m1 'MISMATCH' "$log" | sed 's/^ *//' || true)
                fi
            fi
        done
    done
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
start=$(date +%s)
run_copy "$work/base"
seconds=$(( $(date +%s) - start ))
if [ ${#failed[@]} -eq 0 ]; then
    printf '%-24s %-9s all runs pass in %d s\n' unmutated pass "$seconds" | tee -a "$summary"
else
    printf '%-24s %-9s %s\n' unmutated FAIL "${failed[*]}" | tee -a "$summary"
    verdict=1
fi

# ============================================================================
# Mutants
# ============================================================================

for mutant in "${mutants[@]}"; do
    name=$(basename "$mutant" .patch)
    copy=$work/$name
    if ! make_copy "$copy" "$mutant"; then
        printf '%-24s %-9s %s\n' "$name" error "patch does not apply" | tee -a "$summary"
        verdict=1
        continue
    fi
    if diff -rq "$work/base/rtl" "$copy/rtl" > /dev/null; then
        printf '%-24s %-9s %s\n' "$name" error "the mutant changes nothing" | tee -a "$summary"
        verdict=1
        continue
    fi
    if ! build_copy "$copy"; then
        printf '%-24s %-9s %s\n' "$name" error "build failed" | tee -a "$summary"
        verdict=1
        continue
    fi
    run_copy "$copy"
    if [ ${#failed[@]} -gt 0 ]; then
        printf '%-24s %-9s %s\n' "$name" killed "${failed[*]}" | tee -a "$summary"
        printf '%-24s %-9s %s\n' "" "" "$first_mismatch" | tee -a "$summary"
    else
        printf '%-24s %-9s %s\n' "$name" SURVIVED "every run passes" | tee -a "$summary"
        verdict=1
    fi
done

if [ $verdict -eq 0 ]; then
    echo "run_mutants: PASS, every mutant killed"
else
    echo "run_mutants: FAIL"
fi
exit $verdict

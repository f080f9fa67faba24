# ============================================================================
# bench_runs.sh
# Shared steps of the bench comparison scripts
# ============================================================================

# Sourced by a script that sets script_name, run_limit and jobs_limit first.
# An early stop of the script is a failure, whatever stopped it.
finished=0
trap '[ $finished -eq 1 ] || echo "$script_name: FAIL, stopped before the comparison ended"' EXIT

fail() {
    echo "$script_name: FAIL, $1"
    finished=1
    exit 1
}

# ============================================================================
# Tools
# ============================================================================

# The simulator's compile command, Verilator's options, comes from make. The
# arguments name further tools that the script needs.
check_tools() {
    local tool
    local model
    [ -n "${SIM_COMPILE:-}" ] || fail "SIM_COMPILE is not set"
    read -r -a sim_compile <<< "$SIM_COMPILE"
    for tool in "${sim_compile[0]}" git jq timeout cmp "$@"; do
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
}

# ============================================================================
# Runs
# ============================================================================

# Starts a command in the background once fewer than jobs_limit run
start_job() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_limit" ]; do
        wait -n || true
    done
    "$@" &
}

# The verdict of a run from its log and exit status. A run passes when it
# exits cleanly, its last bench line is BENCH PASS and it prints no BENCH FAIL
# or error. The simulator's own report lines start with "- " and are not
# bench lines.
run_result() {
    local log=$1
    local status=$2
    if [ "$status" -eq 124 ]; then
        echo "timeout after $run_limit s"
    elif [ "$status" -ne 0 ]; then
        echo "exit status $status"
    elif [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|\$error' "$log"; then
        echo "no BENCH PASS"
    else
        echo "pass"
    fi
}

# ============================================================================
# Comparison
# ============================================================================

# Sets verdict for two files, and line to the first line that differs. A file
# of fewer lines than the third argument (default 1) counts as empty.
compare_lines() {
    local reference=$1
    local working=$2
    local least=${3:-1}
    local reference_count
    local working_count
    local difference
    reference_count=$(wc -l 2>/dev/null < "$reference" || echo 0)
    working_count=$(wc -l 2>/dev/null < "$working" || echo 0)
    line=
    if [ "$reference_count" -lt "$least" ] || [ "$working_count" -lt "$least" ]; then
        verdict="empty ($reference_count and $working_count lines)"
    elif cmp -s "$reference" "$working"; then
        verdict="identical, $reference_count lines"
    else
        difference=$(cmp "$reference" "$working" 2>&1 || true)
        if [[ $difference =~ line\ ([0-9]+) ]] && [[ $difference != *EOF* ]]; then
            line=${BASH_REMATCH[1]}
        else
            line=$(( (reference_count < working_count ? reference_count : working_count) + 1 ))
        fi
        verdict="differs from line $line ($reference_count and $working_count lines)"
    fi
}

# Prints line $line of both files below a row that differs
show_difference() {
    echo "  reference: $(sed -n "${line}p" "$1" | grep . || echo '(end of file)')"
    echo "  working:   $(sed -n "${line}p" "$2" | grep . || echo '(end of file)')"
}

# Judges run $1 by its results in both copies under $work and by its files
# ending in $2, as compare_lines does with $3. A run that fails in either copy
# or differs is added to failed.
judge_run() {
    local name=$1
    reference_file=$work/reference/runs/$name.$2
    working_file=$work/working/runs/$name.$2
    reference_result=$(cat "$work/reference/runs/$name.result" 2>/dev/null || echo "no result")
    working_result=$(cat "$work/working/runs/$name.result" 2>/dev/null || echo "no result")
    compare_lines "$reference_file" "$working_file" "${3:-1}"
    if [ "$reference_result" != pass ] || [ "$working_result" != pass ] || [[ $verdict != identical* ]]; then
        failed+=("$name")
    fi
}

# Ends the script: $1 what passed, $2 the number of runs, $3 the times
finish_comparison() {
    finished=1
    if [ ${#failed[@]} -eq 0 ]; then
        echo "$script_name: PASS, $1 ($3)"
        exit 0
    fi
    echo "$script_name: FAIL, ${#failed[@]} of $2 runs fail or differ: ${failed[*]} ($3)"
    exit 1
}

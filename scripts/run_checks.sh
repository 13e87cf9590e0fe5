#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_checks.sh: the landing checks, one make target a step
# ---------------------------------------------------------------------------
# Every step runs even when an earlier one fails, so one run shows every miss.
# A step fails on a non-zero exit, and the summary line counts the steps.

set -u
cd "$(dirname "$0")/.."

steps=(
    model-test
    check-generated
    unit-tests
    function
    function-f60
    scan-mode-f60
    sram-edges-f60
    synth
    eqcheck
    check-place
    eqcheck-place
    early-place
    xcheck
    synth-f60
    eqcheck-f60
    check-place-f60
    early-f60
)

log_dir=build/checks/logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
        result=pass
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
    fi
    printf '%-16s %-4s %5d s\n' "$step" "$result" $(( $(date +%s) - start ))
    if [ "$result" = FAIL ]; then
        tail -25 "$log_dir/$step.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0

# ============================================================================
# steps.sh : one logged, timed step of a check suite
# ============================================================================
# Sourced by the suites. Each sets out= before its first step and prints
# "$passed passed, $failed failed" at the end.

passed=0
failed=0

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        printf 'FAIL  %-22s %5d s  (log %s)\n' "$name" $((SECONDS - start)) "$log"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

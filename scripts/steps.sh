# ---------------------------------------------------------------------------
# steps.sh : step runner shared by the landing and sign-off scripts
# ---------------------------------------------------------------------------
# A step whose input was not built is counted as failed without running.
passed=0
failed=0
failed_steps=()
step() {
    local name=$1 needs=$2
    shift 2
    echo "=== $name"
    if [ -n "$needs" ] && [ ! -e "$needs" ]; then
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== $name: FAILED, $needs was not built"
        return
    fi
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "=== $name: FAILED after $((SECONDS - start)) s"
    fi
}

summary() {
    echo "$passed passed, $failed failed"
    for name in "${failed_steps[@]}"; do
        echo "failed: $name"
    done
    [ "$failed" -eq 0 ]
}

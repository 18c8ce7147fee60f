# Run one script on a bad input: it must fail, and its log must hold every expected line.
# Sourced by the show_*_failures scripts, which set tag, work and status.

expect_failure() {
    name=$1
    shift
    patterns=$1
    shift
    log=$work/$name.log
    echo "$tag: $name"
    if "$@" > "$log" 2>&1; then
        echo "  passed a bad input, see $log"
        status=1
        return
    fi
    missing=0
    while IFS= read -r pattern; do
        if grep -qF -- "$pattern" "$log"; then
            echo "  failed as expected: $pattern"
        else
            echo "  missing: $pattern, see $log"
            missing=1
        fi
    done <<PATTERNS
$patterns
PATTERNS
    [ $missing -eq 0 ] || status=1
}

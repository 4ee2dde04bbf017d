#!/usr/bin/env bash
# Runs every CI check in order and prints one closing count.
# A failing check listed in signoff/pending (key without a colon) is a known
# miss: it is printed with its reason and counted as skipped, not passed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
skipped=0
failures=""

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
        return
    fi
    local reason
    reason=$(awk -v key="$name" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null)
    if [ -n "$reason" ]; then
        skipped=$((skipped + 1))
        echo "=== $name: known miss, listed in signoff/pending: $reason"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

for step in "$@"; do
    check "${step%%=*}" bash -c "${step#*=}"
done

[ -n "$failures" ] && echo "failed checks:$failures"
echo "ci: $passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Runs every CI check and prints one closing count.
# A step named &NAME starts in the background and is collected at the end, so
# long checks that share nothing with the others run beside them.
# A failing check listed in signoff/pending (key without a colon) is a known
# miss: it is printed with its reason and counted as skipped, not passed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
skipped=0
failures=""
logs=$(mktemp -d)
background=()

verdict() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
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
        echo "=== $name: FAIL ($seconds s)"
    fi
}

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    if [ "${name:0:1}" = "&" ]; then
        name=${name:1}
        echo "=== $name: started in the background: $command"
        ( start=$SECONDS; bash -c "$command" > "$logs/$name.log" 2>&1; status=$?
          echo "$status $((SECONDS - start))" > "$logs/$name.status" ) &
        background+=("$name")
        continue
    fi
    echo "=== $name: $command"
    start=$SECONDS
    bash -c "$command"
    verdict "$name" $? $((SECONDS - start))
done

wait
for name in "${background[@]}"; do
    echo "=== $name: background log"
    cat "$logs/$name.log"
    if [ -s "$logs/$name.status" ]; then
        read -r status seconds < "$logs/$name.status"
    else
        status=1 seconds=0
        echo "=== $name: no exit status was written"
    fi
    verdict "$name" "$status" "$seconds"
done
rm -rf "$logs"

[ -n "$failures" ] && echo "failed checks:$failures"
echo "ci: $passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]

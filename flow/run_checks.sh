#!/usr/bin/env bash
# Run each make target given, keep its log, and close with one summary line.
# A target listed in tests/known_misses.txt still runs and counts as failed,
# but does not fail the run; one that passes there must leave the list.
# CHECK_JOBS targets run at a time (1 by default), so their shared inputs
# must be built before.
set -uo pipefail
logs=build/checks
mkdir -p "$logs"
misses=$(sed -n 's/^\([a-z0-9-]*\) .*/\1/p' tests/known_misses.txt)
jobs_max=${CHECK_JOBS:-1}

run_one() {
    local target=$1 start
    start=$(date +%s)
    make --no-print-directory "$target" > "$logs/$target.log" 2>&1
    echo $? > "$logs/$target.rc"
    echo $(( $(date +%s) - start )) > "$logs/$target.time"
}

for target in "$@"; do
    rm -f "$logs/$target.rc" "$logs/$target.time"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do wait -n; done
    run_one "$target" &
done
wait

passed=0 failed=0 known=0 unexpected=0
for target in "$@"; do
    listed=no
    grep -qx "$target" <<< "$misses" && listed=yes
    if [ "$(cat "$logs/$target.rc" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        if [ $listed = yes ]; then
            result="PASS, but listed as a known miss"; unexpected=$((unexpected + 1))
        else
            result=PASS
        fi
    else
        failed=$((failed + 1))
        if [ $listed = yes ]; then
            result="FAIL, known miss"; known=$((known + 1))
        else
            result=FAIL; unexpected=$((unexpected + 1))
        fi
    fi
    printf '%-20s %-32s %5s s\n' "$target" "$result" "$(cat "$logs/$target.time" 2>/dev/null || echo '?')"
    if [ "$result" != PASS ]; then
        tail -15 "$logs/$target.log" | sed 's/^/    /'
    fi
done
echo "$known of the failures are known misses (tests/known_misses.txt)"
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ]

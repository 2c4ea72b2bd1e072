#!/usr/bin/env bash
# Whole sign-off of the built design: the sign-off command, then the project's
# own checks. Every check runs even when an earlier one fails. A failure that
# signoff/pending lists (the own checks under keys without a colon) is open,
# not failed, and the script exits nonzero only on one that is not listed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-4}
out=build/signoff/galena_rmp
log=build/signoff/galena_rmp.log
mkdir -p build/signoff

signoff run signoff/galena_rmp.toml -j "$threads" --out "$out" 2>&1 | tee "$log"
verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
echo "sign-off verdict: ${verdict:-none}"

failed=()
if [[ ! $verdict =~ ^SIGNOFF\ (PASS|OPEN) ]]; then
    failed+=("signoff")
fi

listed() {
    grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

for check in xcheck scan gray vt lanes views; do
    if make --no-print-directory "check-$check" > "build/signoff/check_$check.log" 2>&1; then
        echo "own check $check: pass"
    elif listed "$check"; then
        echo "own check $check: open (listed in signoff/pending)"
    else
        echo "own check $check: FAIL"
        failed+=("$check")
    fi
    tail -n 20 "build/signoff/check_$check.log"
done

clock_status=pass
make --no-print-directory clock-report > build/signoff/check_clocks.log 2>&1 || clock_status=FAIL
if [[ $clock_status == FAIL ]] && listed clocks; then
    clock_status="open (listed in signoff/pending)"
elif [[ $clock_status == FAIL ]]; then
    failed+=("clocks")
fi
echo "own check clocks: $clock_status"
cat build/signoff/check_clocks.log

if ((${#failed[@]})); then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every miss is listed in signoff/pending"

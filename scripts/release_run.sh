#!/usr/bin/env bash
# Release run: a clean clone of the named commit (default HEAD), an empty build
# folder, then `make signoff` with the thread count pinned. Writes a summary
# (commit, start and end, the verdict line, the own checks' lines and every
# stage's time) to SUMMARY, which the release record in runs/ quotes.
#
#   scripts/release_run.sh [COMMIT]
#
# RELEASE_DIR (default: galena-release beside this working copy, so that the
# clone sees the same surroundings) holds the clone, whose build folder starts
# empty; it is removed first. The log and summary go under its build/release/.
# NUM_CORES defaults to 8, the count that the stage stamps of the recorded
# runs hold.
set -uo pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:-HEAD}
dir=${RELEASE_DIR:-$(dirname "$here")/galena-release}
cores=${NUM_CORES:-8}

sha=$(git -C "$here" rev-parse --verify "$commit^{commit}") || { echo "release_run: no commit $commit"; exit 1; }
rm -rf "$dir"
git clone -q --no-local "$here" "$dir" || { echo "release_run: clone failed"; exit 1; }
git -C "$dir" checkout -q "$sha" || exit 1
if [[ -e $dir/build ]]; then
    echo "release_run: the clone already has a build folder"
    exit 1
fi
out=$dir/build/release
mkdir -p "$out"
log=$out/make_signoff.log
summary=$out/summary.txt
start=$(date -u +%FT%TZ)
cd "$dir"
make signoff NUM_CORES="$cores" > "$log" 2>&1
status=$?
end=$(date -u +%FT%TZ)

{
    echo "commit $sha"
    echo "command make signoff NUM_CORES=$cores (detailed routing on its own fixed thread count)"
    echo "start $start"
    echo "end $end"
    echo "exit $status"
    verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
    echo "verdict ${verdict:-none (no verdict line: the run failed before sign-off)}"
    grep -E '^own check |^failed: |^every miss is listed' "$log" || echo "own checks: none ran"
    echo "stage times"
    if [[ -f build/flow/logs/times.txt ]]; then
        sed 's/^/  /' build/flow/logs/times.txt
    else
        echo "  none: build/flow/logs/times.txt is missing"
    fi
} > "$summary"
cat "$summary"
exit $status

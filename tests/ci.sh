#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh    Checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "==== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Reference model
step model      make model-test

# Function at both levels
step tile-bench signoff run signoff/ffe_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function -j 4
step top-bench  signoff run signoff/ffe_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j 4
step fourstate  make fourstate

# Tile through placement, then equivalence with the RTL
step tile-place make place-tile
step tile-equiv make equiv-tile

# Top through placement
step top-place  make place-top

# Constraints of every level
step tile-early signoff run signoff/ffe_tile.toml --early build/tile/place.def --out build/ci/tile_early
step top-early  signoff run signoff/ffe_top.toml --early build/top/place.def --out build/ci/top_early

# Floorplan and scan targets
step floorplan  make check-floorplan
step top-floorplan make check-floorplan-top

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

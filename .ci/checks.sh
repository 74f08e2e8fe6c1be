#!/usr/bin/env bash
# The landing checks, in the order a failure is cheapest to find.
set -euo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
THREADS="${THREADS:-8}"
export BUILD THREADS
mkdir -p "$BUILD/ci"

# Function: lock, design, bench, mutants and coverage, beside the layout
signoff run signoff/metadata_unit.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out "$BUILD/signoff/ci-function" > "$BUILD/ci/function.log" 2>&1 &
function_job=$!

# Lockstep upsets on the RTL
make check-lockstep

# Service bounds inside the banks, on the RTL
make check-bounds

# Four streams in step at full rate
make check-streams

# Layout at full size through detailed routing
make route
make check-route
make check-slvt SLVT_STAGE=5_1_eco
make check-floorplan

# Constraints and taps on the placed design
signoff run signoff/metadata_unit.toml --early "$BUILD/layout/3_place.def" -j 4 \
    --out "$BUILD/signoff/ci-early" | tee "$BUILD/ci/early.log"

# The last netlist of the flow against the RTL
make equiv-route

status=0
wait "$function_job" || status=$?
tail -n 40 "$BUILD/ci/function.log"
exit "$status"

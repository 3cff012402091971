#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh : integration checks, one line of result each
# =============================================================================
set -uo pipefail

BUILD=${BUILD:-build}
CONFIG=signoff/avesta_edr.toml
RESULTS="$BUILD/ci/results"

# Each step's verdict goes to the results file, so that steps in a second
# lane count too
step() {
  local name=$1
  shift
  local log="$BUILD/ci/$name.log"
  local start
  start=$(date +%s)
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$RESULTS"
    echo "   pass ($(( $(date +%s) - start )) s): $(tail -n 1 "$log")"
  else
    echo "FAIL $name" >> "$RESULTS"
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL
signoff_step() {
  local out=$1
  shift
  signoff run "$CONFIG" --out "$out" "$@"
}

mkdir -p "$BUILD/ci"
: > "$RESULTS"

# Releases 1.1 and 1.2 build under build/eco and build/grade and share no
# file with release 1.0's steps, so they run in a second lane beside them
later_releases() {
  # Release 1.1: bench, coverage and mutants of the patched sources, and the
  # release 1.0 bench on the patched RTL
  step eco-source make BUILD="$BUILD" eco-source
  step eco-bench signoff run signoff/avesta_edr_eco.toml --out "$BUILD/signoff/ci_eco_bench" \
    --only lock,design,bench,coverage,mutants
  step eco-release-bench make BUILD="$BUILD" eco-release-bench

  # Release 1.2: bench of the grade's sources with the workload at 909 ps, the
  # internal checks bound into them, and the grade's layout through placement
  # with its flow checks and early sign-off
  step grade-source make BUILD="$BUILD" grade-source
  step grade-internal-checks make BUILD="$BUILD" grade-internal-checks
  step grade-bench signoff run signoff/avesta_edr_1g1.toml --out "$BUILD/signoff/ci_grade_bench" \
    --only lock,design,bench
  step grade-place make BUILD="$BUILD" grade-place
  step grade-early signoff run signoff/avesta_edr_1g1.toml --out "$BUILD/signoff/ci_grade_early" \
    --early "$BUILD/grade/layout/placed.def"
}

# Releases 1.3 and 1.4: both patches of release 1.4 apply, its bench runs
# every run at 909 ps with the internal checks, and the spare check passes
# a generated case and fails on it with one group removed. The bench at the
# smallest orientation count builds under build/orient4 from the RTL alone,
# so it runs in this lane too, which keeps the first lane the shortest.
spare_releases() {
  step metal-internal-checks make BUILD="$BUILD" metal-internal-checks
  step spare-check-case make BUILD="$BUILD" spare-check-case

  # Design at the smallest orientation count
  step orient4 tests/orient4/run.sh
}

# Release 2.0: the release 1.4 sources in the compact outline, through
# global placement with the flow checks, the spare table, equivalence of the
# placed netlist, the early sign-off, the bench with the lock, and the
# floorplan and scan check with its failure on a bad input of this level
compact_release() {
  step compact-spare-table make BUILD="$BUILD" compact-spare-table
  step compact-flow make BUILD="$BUILD" compact-ci-flow
  step compact-equivalence make BUILD="$BUILD" compact-equivalence
  step compact-early signoff run signoff/avesta_edr_compact.toml --out "$BUILD/signoff/ci_compact_early" \
    --early "$BUILD/compact/layout/global.def"
  step compact-bench signoff run signoff/avesta_edr_compact.toml --out "$BUILD/signoff/ci_compact_bench" \
    --only lock,design,bench
  step compact-floorplan make BUILD="$BUILD" compact-check-floorplan
  step compact-floorplan-selftest make BUILD="$BUILD" compact-check-floorplan-selftest
}

# Releases 1.5 and 2.1: the bench of the patched sources with the lock and
# with the internal checks, both layouts through global placement with the
# flow checks, equivalence of their placed netlists and their early sign-off,
# and release 2.1's spare table
drop_releases() {
  step drop-bench signoff run signoff/avesta_edr_drop.toml --out "$BUILD/signoff/ci_drop_bench" \
    --only lock,design,bench
  step drop-internal-checks make BUILD="$BUILD" drop-internal-checks
  step drop-flow make BUILD="$BUILD" drop-ci-flow
  step drop-equivalence make BUILD="$BUILD" drop-equivalence
  step drop-early signoff run signoff/avesta_edr_drop.toml --out "$BUILD/signoff/ci_drop_early" \
    --early "$BUILD/drop/layout/global.def"
  step compact-drop-spare-table make BUILD="$BUILD" compact-drop-spare-table
  step compact-drop-flow make BUILD="$BUILD" compact-drop-ci-flow
  step compact-drop-equivalence make BUILD="$BUILD" compact-drop-equivalence
  step compact-drop-early signoff run signoff/avesta_edr_compact_drop.toml \
    --out "$BUILD/signoff/ci_compact_drop_early" --early "$BUILD/compact_drop/layout/global.def"
}

# The sources of releases 1.3 to 1.5, 2.0 and 2.1 are made once, before the
# lanes that read them start
step metal-source make BUILD="$BUILD" metal-source
step drop-source make BUILD="$BUILD" drop-source

later_releases > "$BUILD/ci/later_releases.out" 2>&1 &
later=$!
spare_releases > "$BUILD/ci/spare_releases.out" 2>&1 &
spare=$!
compact_release > "$BUILD/ci/compact_release.out" 2>&1 &
compact=$!
drop_releases > "$BUILD/ci/drop_releases.out" 2>&1 &
drop=$!

# Bench and sources
step bench signoff_step "$BUILD/signoff/ci_bench" --only lock,design,bench,coverage,mutants

# Flow through global placement, then equivalence of its netlist
step flow make BUILD="$BUILD" ci-flow
step equivalence make BUILD="$BUILD" equivalence NETLIST="$BUILD/layout/global.v"

# Constraints and taps on the placed design
step early signoff_step "$BUILD/signoff/ci_early" --early "$BUILD/layout/global.def"

# Floorplan and scan targets, and the check's own failure on a bad input
step floorplan make BUILD="$BUILD" check-floorplan
step floorplan-selftest make BUILD="$BUILD" check-floorplan-selftest

# Scan shift through every chain, its failure on a cut chain, and the
# four-state reset simulation
step scan-shift make BUILD="$BUILD" scan-shift SCAN_NETLIST="$BUILD/layout/placed.v"
step scan-shift-selftest make BUILD="$BUILD" scan-shift-selftest SCAN_NETLIST="$BUILD/layout/placed.v"
step reset-x make BUILD="$BUILD" reset-x

# Checks inside the block that the ports cannot show, and their failure on
# the changes that they must catch
step internal-checks make BUILD="$BUILD" internal-checks
step internal-checks-selftest make BUILD="$BUILD" internal-checks-selftest

wait "$later"
cat "$BUILD/ci/later_releases.out"
wait "$spare"
cat "$BUILD/ci/spare_releases.out"
wait "$compact"
cat "$BUILD/ci/compact_release.out"
wait "$drop"
cat "$BUILD/ci/drop_releases.out"

passed=$(grep -c '^pass ' "$RESULTS")
failed=$(grep -c '^FAIL ' "$RESULTS")
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(grep '^FAIL ' "$RESULTS" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# integration run: sign-off of the sources, the flow through placement, equivalence and the early
# sign-off of the placed design
set -u
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 5 "$out/$name.log" | sed 's/^/    /'
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED (exit $status) in $((SECONDS - start)) s, log $out/$name.log"
  fi
}

# a signoff run passes unless it ends in SIGNOFF FAIL or ERROR
signoff_step() {
  local config=$1
  shift
  signoff run "$config" "$@"
  local status=$?
  [ $status -eq 0 ] || return $status
}

sources_checks=${CI_SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage}
step sources signoff_step signoff/pimd.toml --only "$sources_checks" --out build/ci/signoff_sources
step settings make check_settings check_settings_fails
step gate_activity make gate_activity gate_reach
step synthesis make synth
step layout make place
step floorplan_rules make check_floorplan
step equivalence make equiv_place
step early signoff_step signoff/pimd.toml --early build/pimd/place/pimd.def --out build/ci/signoff_early
step own_checks make own_checks

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# integration run: the sources of both configurations, the derivative through placement with its
# equivalence and early sign-off, and the grade's RTL against release 2.0
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
config=pimd_t3
begin=$SECONDS

# Steps of one lane run one after another and lanes run side by side, so each step leaves its verdict
# in a file and prints its lines in one write.
step() {
  local name=$1
  shift
  local start=$((SECONDS - begin))
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - begin - start))
  local verdict=passed
  [ $status -eq 0 ] || verdict="FAILED (exit $status)"
  printf '%s\t%s\t%s\t%s\n' "$name" "$start" "$seconds" "$status" > "$out/$name.status"
  printf '%s\n' "ci: $name $verdict in $seconds s, from $start s
$(tail -n 5 "$out/$name.log" | sed 's/^/    /')"
  return $status
}

# a step whose input failed is not run, and fails
not_run() {
  local reason=$1
  shift
  local name
  for name in "$@"; do
    echo "not run: $reason" > "$out/$name.log"
    printf '%s\t%s\t%s\t%s\n' "$name" "$((SECONDS - begin))" 0 1 > "$out/$name.status"
    echo "ci: $name FAILED, not run: $reason"
  done
}

# synthesis and layout take 8 threads, the equivalence check 6, the early sign-off 2, own checks 3
flow_lane() {
  step synthesis make CONFIG=$config synth ||
    { not_run "synthesis failed" layout early equivalence own_checks floorplan_rules; return; }
  step layout make CONFIG=$config place ||
    { not_run "the layout failed" early equivalence own_checks floorplan_rules; return; }
  step early signoff run signoff/$config.toml --early build/$config/place/pimd.def -j 2 --out "$out/signoff_early" &
  step equivalence make CONFIG=$config equiv_place
  step own_checks make CONFIG=$config own_checks
  step floorplan_rules make CONFIG=$config check_floorplan
  wait
}

# The mutants are the longest step, so they take 8 threads from the start, and the lanes together ask for
# up to 18 while synthesis, layout and the netlist's equivalence run, for about two minutes.
mutants_lane() {
  step derivative_mutants signoff run signoff/pimd_t3.toml --only mutants,coverage -j 8 \
    --out "$out/signoff_pimd_t3_mutants"
}

# 2 threads, but 4 for the gate checks, which come last, after synthesis and layout
sources_lane() {
  step release20_equivalence make equiv_release20
  step settings make -k check_settings check_settings_fails
  step grade_sources signoff run signoff/pimd.toml --only lock,design,bench -j 2 --out "$out/signoff_pimd_sources"
  step derivative_sources signoff run signoff/pimd_t3.toml --only lock,design,bench -j 2 \
    --out "$out/signoff_pimd_t3_sources"
  step gate_activity make -k CONFIG=$config gate_activity gate_reach
}

flow_lane &
mutants_lane &
sources_lane &
wait

# a step that left no verdict fails
for name in synthesis layout early equivalence own_checks floorplan_rules derivative_mutants \
    release20_equivalence settings grade_sources derivative_sources gate_activity; do
  [ -s "$out/$name.status" ] || not_run "no verdict was written" "$name"
done

echo "ci: step times"
sort -t $'\t' -k2,2n "$out"/*.status | tee "$out/times.tsv" |
  awk -F '\t' '{ printf "    %-22s from %4d s  %4d s  %s\n", $1, $2, $3, ($4 == 0 ? "passed" : "FAILED") }'
echo "ci: wall $((SECONDS - begin)) s"
passed=$(awk -F '\t' '$4 == 0' "$out/times.tsv" | wc -l)
failed=$(awk -F '\t' '$4 != 0' "$out/times.tsv" | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

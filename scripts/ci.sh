#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh : continuous integration steps and summary
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# run one step, keep its log and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$*" > "build/ci/$name.command"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed in $((SECONDS - start)) s" > "build/ci/$name.status"
  else
    echo "FAILED in $((SECONDS - start)) s" > "build/ci/$name.status"
  fi
}

# Releases 1.2 and 1.4 and the 950 MHz grade read patched copies of the
# sources, made first. Four lanes then run side by side, with the machine's
# threads shared in the ratio 5:3:5:2 so that they end together: the tops of
# the grade and of release 1.4, the tops of releases 1.1 and 1.2 followed by
# the proofs of the slice's surviving mutants, the slices of the grade and of
# both releases, and the flows through placement with the early sign-off runs.
# The grade runs the sign-off command's bench, coverage and mutant checks at
# both levels, and release 1.4 at its top. The locked configurations run
# without mutants, because their sources are locked and the lock check holds
# them to the sources that their mutants were run on.
steps=(eco1_sources eco2_sources g950_sources skew_bound_patches function_top_950 function_top
       function_top_eco1 function_top_eco2 survivor_proofs function_slice_950 function_slice
       function_slice_eco1 slice_flow top_early top_early_eco2 slice_flow_950 top_early_950)

threads=$(nproc)
lane() {
  local share=$(( threads * $1 / 15 ))
  echo $(( share < 1 ? 1 : share ))
}
grade_threads=$(lane 5)
top_threads=$(lane 3)
slice_threads=$(lane 5)
flow_threads=$(lane 2)
echo "ci: $threads threads, lanes of $grade_threads, $top_threads, $slice_threads and $flow_threads"

step eco1_sources make eco1-sources
step eco2_sources make eco2-sources
step g950_sources make g950-sources
# The testbench patches of the skewed tiles and of a chained run's flush
# latency apply to every release's testbench, and a spoiled copy of each is
# refused; make skew-bound runs them in full.
step skew_bound_patches make skew-bound SKEW_STEPS=apply

released="lock,design,bench,coverage"
grade="lock,design,bench,coverage,mutants"

{
  step function_top_950 signoff run signoff/rop_top_950.toml --only "$grade" \
    -j "$grade_threads" --out build/signoff/ci_function_top_950
  step function_top_eco2 signoff run signoff/rop_top_eco2.toml --only "$grade" \
    -j "$grade_threads" --out build/signoff/ci_function_top_eco2
} &
{
  step function_top signoff run signoff/rop_top.toml --only "$released" \
    -j "$top_threads" --out build/signoff/ci_function_top
  step function_top_eco1 signoff run signoff/rop_top_eco1.toml --only "$released" \
    -j "$top_threads" --out build/signoff/ci_function_top_eco1
  step survivor_proofs make survivor-proofs
} &
{
  step function_slice_950 signoff run signoff/rop_slice_950.toml --only "$grade" \
    -j "$slice_threads" --out build/signoff/ci_function_slice_950
  step function_slice signoff run signoff/rop_slice.toml --only "$released" \
    -j "$slice_threads" --out build/signoff/ci_function_slice
  step function_slice_eco1 signoff run signoff/rop_slice_eco1.toml --only "$released" \
    -j "$slice_threads" --out build/signoff/ci_function_slice_eco1
} &
{
  step slice_flow make ci-slice THREADS="$flow_threads"
  step top_early make ci-top THREADS="$flow_threads"
  step top_early_eco2 make ci-top-eco2 THREADS="$flow_threads"
  step slice_flow_950 make g950-ci-slice THREADS="$flow_threads"
  step top_early_950 make g950-ci-top THREADS="$flow_threads"
} &
wait

# summary
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  echo "=== $name: $(cat "build/ci/$name.command")"
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo "FAILED: no verdict")
  echo "=== $name $status"
  if [[ $status == passed* ]]; then
    passed=$((passed + 1))
    grep -h "^PASS\|^OPEN\|^SIGNOFF\|^ci-\|FIGURE" "build/ci/$name.log" | tail -n 12
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
  fi
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]

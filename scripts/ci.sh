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

# The release 1.2 checks read a patched copy of the sources, made first.
# Four lanes then run side by side, with the machine's threads shared in the
# ratio 4:4:5:2 so that they end together: the function checks of each
# release's top (release 1.1's followed by the proofs of the slice's
# surviving mutants), those of the slice of both releases one after the
# other, and the flow through placement with the early sign-off runs, whose
# checks gain little from more threads.
steps=(eco1_sources function_slice function_slice_eco1 function_top survivor_proofs function_top_eco1 slice_flow
       top_early)

threads=$(nproc)
lane() {
  local share=$(( threads * $1 / 15 ))
  echo $(( share < 1 ? 1 : share ))
}
top_eco1_threads=$(lane 4)
top_threads=$(lane 4)
slice_threads=$(lane 5)
flow_threads=$(lane 2)
echo "ci: $threads threads, lanes of $top_eco1_threads, $top_threads, $slice_threads and $flow_threads"

step eco1_sources make eco1-sources

step function_top_eco1 signoff run signoff/rop_top_eco1.toml --only lock,design,bench,coverage,mutants \
  -j "$top_eco1_threads" --out build/signoff/ci_function_top_eco1 &
{
  step function_top signoff run signoff/rop_top.toml --only lock,design,bench,coverage,mutants \
    -j "$top_threads" --out build/signoff/ci_function_top
  step survivor_proofs make survivor-proofs
} &
{
  step function_slice signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants \
    -j "$slice_threads" --out build/signoff/ci_function_slice
  step function_slice_eco1 signoff run signoff/rop_slice_eco1.toml --only lock,design,bench,coverage,mutants \
    -j "$slice_threads" --out build/signoff/ci_function_slice_eco1
} &
{
  step slice_flow make ci-slice THREADS="$flow_threads"
  step top_early make ci-top THREADS="$flow_threads"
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

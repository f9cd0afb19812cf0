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
# Four lanes then run side by side on 15 threads: the function checks of the
# slice of both releases one after the other, those of the top of each
# release, and the flow through placement with the early sign-off runs.
steps=(eco1_sources function_slice function_slice_eco1 function_top function_top_eco1 slice_flow top_early)

step eco1_sources make eco1-sources

{
  step function_slice signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_slice
  step function_slice_eco1 signoff run signoff/rop_slice_eco1.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_slice_eco1
} &
step function_top signoff run signoff/rop_top.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_function_top &
step function_top_eco1 signoff run signoff/rop_top_eco1.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/signoff/ci_function_top_eco1 &
{
  step slice_flow make ci-slice THREADS=4
  step top_early make ci-top THREADS=4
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
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh : continuous integration steps and summary
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# run one step, keep its log
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 40 "build/ci/$name.log"
  fi
}

step bench_slice signoff run signoff/rop_slice.toml --only lock,design,bench -j 4 --out build/signoff/ci_bench_slice
step bench_top   signoff run signoff/rop_top.toml --only lock,design,bench -j 4 --out build/signoff/ci_bench_top
step mutants_top signoff run signoff/rop_top.toml --only mutants -j 8 --out build/signoff/ci_mutants_top
step slice_flow  make ci-slice
step top_early   make ci-top

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/bash
# ----------------------------------------------------------------------------
# stage_faults.sh : top testbench on each faulty L2 output stage
# ----------------------------------------------------------------------------
# A fault counts as caught when a run of the testbench fails on it. The unchanged gather goes through the same
# steps first and must be reported as not caught, so that a judgement that
# could not fail shows.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
out=build/stage_faults
rm -rf "$out" build/signoff/stage_faults_*
mkdir -p "$out"

python3 tests/cases/make_stage_faults.py build/g950/src/rtl/rop_flush_gather.sv "$out/faults" > /dev/null || exit 2
mkdir -p "$out/faults/unchanged"
cp build/g950/src/rtl/rop_flush_gather.sv "$out/faults/unchanged/"

# caught NAME: runs the bench on one gather and prints the runs that failed
caught() {
  local name=$1
  local config
  config=$(python3 scripts/grade_benches.py signoff/rop_top_950.toml "$out/$name" \
             --gather "$out/faults/$name/rop_flush_gather.sv") || return 2
  signoff run "$config" --only bench -j "$threads" --out "build/signoff/stage_faults_$name" \
    > "$out/$name/signoff.log" 2>&1
  grep -q "bench" "$out/$name/signoff.log" || return 2
  grep -o "fail run/[^:]*" "$out/$name/signoff.log" | sed 's/^fail //'
}

status=0
runs=$(caught unchanged)
code=$?
if [ $code -eq 2 ]; then
  echo "FAIL  stage_faults: the bench could not run on the unchanged stage"; exit 2
elif [ -n "$runs" ]; then
  echo "FAIL  stage_faults: the unchanged stage fails $(echo $runs | tr ' ' ',')"; exit 1
fi
echo "unchanged stage: not caught, as it must be"

for fault in $(ls "$out/faults" | grep -v unchanged); do
  runs=$(caught "$fault")
  if [ $? -eq 2 ]; then
    echo "FAIL  stage_faults: the bench could not run on $fault"; status=2
  elif [ -z "$runs" ]; then
    echo "FAIL  stage_faults: $fault is not caught"; [ $status -ne 0 ] || status=1
  else
    echo "caught $fault: $(echo $runs | wc -w) runs, first $(echo $runs | cut -d' ' -f1)"
  fi
done
[ $status -eq 0 ] && echo "PASS  stage_faults: every fault caught"
exit $status

#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and check the Murphi protocol models
# ----------------------------------------------------------------------------
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../build/model}
threads=4
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# ============================================================================
# Runs
# ============================================================================

# model, run name, expected result, constant overrides
# The expected result is pass, deadlock or the text of the failing assertion.
traffic="CLK_RESETS=0 RING_RESETS=0"
resets="SHORT_SCRIPT=true ITEMS=3 TILES=2"
narrow="BLEND_PIXELS=1 BEATS=4 QUAD_CYCLES=4 DONE_DELAY=9"

runs=$(cat <<EOF
rop_messages|messages_traffic|pass|$traffic
rop_messages|messages_resets|pass|$resets
rop_messages|bug_commit_early|slices copied different configurations|$traffic COMMIT_DELAY=0
rop_messages|bug_write_pending|slices copied different configurations|$traffic BUG_WRITE_WHILE_PEND=true
rop_messages|bug_copy_in_tile|tile blended with two configurations|$traffic BUG_COPY_IN_TILE=true
rop_messages|bug_clear_at_flush|flushed quad differs from the script|$traffic BUG_CLEAR_AT_FLUSH=true
rop_messages|bug_done_early|write into a slot being flushed|$traffic BUG_DONE_EARLY=true
rop_messages|bug_free_at_issue|begin into a slot still owned|$traffic BUG_FREE_AT_ISSUE=true
rop_messages|bug_extra_credit|ingress FIFO overflow|$traffic BUG_EXTRA_CREDIT=true
rop_messages|bug_last_only|deadlock|$traffic BUG_LAST_ONLY_IGNORED=true
rop_messages|bug_ring_reset|slices copied different configurations|$resets BUG_RING_RESET_NOW=true
rop_messages|bug_active_undef|active configuration undefined|$resets BUG_ACTIVE_UNDEFINED=true
rop_messages|bug_request_on_ack|commit finished without a copy|$resets BUG_REQUEST_ON_ACK=true
rop_blend_pipeline|pipeline_2|pass|
rop_blend_pipeline|pipeline_1_grid|pass|$narrow RETIRE_GRID=true
rop_blend_pipeline|pipeline_1_free|destination misses a written bit|$narrow
rop_blend_pipeline|bug_no_bypass|destination misses a written bit|BUG_NO_BYPASS=true
rop_blend_pipeline|bug_no_previous|destination misses a written bit|BUG_NO_PREVIOUS=true
rop_blend_pipeline|bug_oldest_first|destination is not the newest value|BUG_OLDEST_FIRST=true
rop_blend_pipeline|bug_read_while_write|macro read and written at one word|BUG_READ_WHILE_WRITE=true
rop_blend_pipeline|bug_masked_first|destination is not the newest value|BUG_MASKED_FIRST=true
rop_blend_pipeline|bug_state_at_retire|blend state differs|BUG_STATE_AT_RETIRE=true
rop_blend_pipeline|bug_done_delay|macro read and written at one word|DONE_DELAY=4
EOF
)

# ============================================================================
# Build, four at a time
# ============================================================================

build() {
  model=$1
  name=$2
  settings=$3
  source=$out/$name.m

  rm -f "$out/$name" "$out/$name.built"
  cp "$here/$model.m" "$source"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant *:" "$source"; then
      echo "no constant $constant" >"$out/$name.build.log"
      return
    fi
    sed -i "s/^\(  $constant *: *\)[^;]*;/\1$value;/" "$source"
  done

  rumur --threads $threads --deadlock-detection stuck "$source" --output "$out/$name.c" >"$out/$name.build.log" 2>&1 \
    && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$out/$name.build.log" 2>&1 \
    && touch "$out/$name.built"
}

count=0
echo "$runs" | while IFS='|' read -r model name expected settings; do
  build "$model" "$name" "$settings" &
  count=$((count + 1))
  if [ $count -ge $threads ]; then
    wait
    count=0
  fi
done
wait

# ============================================================================
# Check, one at a time
# ============================================================================

failures=0
summary=$(echo "$runs" | while IFS='|' read -r model name expected settings; do
  if [ ! -f "$out/$name.built" ]; then
    echo "FAIL $name: build, see $out/$name.build.log"
    continue
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  found=$(grep -A2 "error trace for" "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: over $limit s"
  elif [ "$expected" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: $states states, $seconds s"
    else
      echo "FAIL $name: ${found:-no result}"
    fi
  elif echo "$found" | grep -q "$expected"; then
    echo "PASS $name: fails as expected ($expected) after $states states"
  else
    echo "FAIL $name: expected \"$expected\", got \"${found:-no error}\""
  fi
done)

echo "$summary"
failures=$(echo "$summary" | grep -c '^FAIL')
if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures model runs"
  exit 1
fi
echo "PASS all model runs"

#!/bin/bash
# ----------------------------------------------------------------------------
# watchdog_runs.sh : patched testbench watchdogs on every configuration
# ----------------------------------------------------------------------------
# The patch goes onto copies of each release's testbench, never onto tb/.
# A run that cannot be written or judged counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
patch_file=${WATCHDOG_PATCH:-tbfix/rop_tb_watchdog.patch}
out=build/watchdog_fix
rm -rf "$out" build/signoff/watchdog_fix_*
mkdir -p "$out"

# apply_patch PATCH DIR: exact context only, so that a stale patch fails.
# The ECO's patch moves the slice testbench's hunk down one line, which is
# an offset, not a mismatch, so no backup is kept.
apply_patch() {
  patch -p1 -s -N -F0 --no-backup-if-mismatch -d "$2" < "$1" > "$2/patch.log" 2>&1 || return 1
  ! find "$2" -name '*.orig' -o -name '*.rej' | grep -q .
}

# bad patch
mkdir -p "$out/bad_patch/src"
cp -r tb "$out/bad_patch/src/"
sed 's/^     cycle++;$/     cycle += 1;/' "$patch_file" > "$out/bad_patch/rop_tb_watchdog.patch"
if cmp -s "$patch_file" "$out/bad_patch/rop_tb_watchdog.patch"; then
  echo "FAIL  watchdog_fix: no context line of $patch_file could be spoiled"; exit 2
fi
if apply_patch "$out/bad_patch/rop_tb_watchdog.patch" "$out/bad_patch/src"; then
  echo "FAIL  watchdog_fix: a patch whose context is not in tb/ was applied"; exit 1
fi
echo "bad patch: refused, as it must be"

# patched copies
declare -A tb_source=([release_1.1]=tb [release_1.2]=build/eco1/src/tb [grade_950]=build/g950/src/tb)
for release in release_1.1 release_1.2 grade_950; do
  mkdir -p "$out/src/$release"
  cp -r "${tb_source[$release]}" "$out/src/$release/tb"
  if ! apply_patch "$patch_file" "$out/src/$release"; then
    echo "FAIL  watchdog_fix: $patch_file does not apply to ${tb_source[$release]}"
    cat "$out/src/$release/patch.log"
    exit 1
  fi
done
echo "patch applied to copies of tb, build/eco1/src/tb and build/g950/src/tb"

# bench RUN CONFIG CHANGE...: one bench check on a written configuration.
# Prints the runs passed, the runs judged, the runs listed and the check's
# status.
bench() {
  local run=$1 config=$2
  shift 2
  local written
  written=$(python3 scripts/grade_benches.py "$config" "$out/$run" "$@") || { echo "0 0 0 unwritten"; return; }
  signoff run "$written" --only bench -j "$threads" --out "build/signoff/watchdog_fix_$run" \
    > "$out/$run/signoff.log" 2>&1
  echo "signoff exit $?" >> "$out/$run/signoff.log"
  python3 - "$out/$run/design.json" "build/signoff/watchdog_fix_$run/report.json" <<'EOF' || echo "0 0 0 unread"
import json
import sys
listed = len(json.load(open(sys.argv[1]))["bench"]["plusargs"])
check = json.load(open(sys.argv[2]))["checks"]["bench"]
runs = [item for item in check["items"] if item["name"].startswith("run/")]
print(sum(item["status"] == "pass" for item in runs), len(runs), listed, check["status"])
EOF
}

# every bench run at both periods
configs="rop_slice_950:grade_950 rop_top_950:grade_950 rop_slice:release_1.1 rop_top:release_1.1
         rop_slice_eco1:release_1.2 rop_top_eco1:release_1.2"
status=0
for period in 1.052 1.176; do
  for entry in $configs; do
    config=${entry%%:*}
    patched=$out/src/${entry##*:}/tb
    run=${config}_${period/./}
    benches="top"
    grep -q '^\[\[extra_bench\]\]' "signoff/$config.toml" && benches="top slice"
    verdict=PASS
    detail=""
    passed_all=0
    listed_all=0
    for kind in $benches; do
      flags=(--tb "$patched" --period "$period")
      [ "$kind" = slice ] && flags+=(--slice-bench)
      read -r passed judged listed check <<< "$(bench "${run}_$kind" "signoff/$config.toml" "${flags[@]}")"
      if [ "$check" != pass ] || [ "$passed" != "$listed" ] || [ "$judged" != "$listed" ] || [ "$listed" = 0 ] \
         || ! grep -q "^signoff exit 0$" "$out/${run}_$kind/signoff.log"; then
        verdict=FAIL
      fi
      passed_all=$((passed_all + passed))
      listed_all=$((listed_all + listed))
      detail+=", rop_${kind}_tb $passed of $listed"
    done
    [ "$verdict" = PASS ] || status=1
    printf '%-16s %s ns  %s  %3d of %3d runs pass (%s)\n' "$config" "$period" "$verdict" "$passed_all" "$listed_all" \
      "${detail#, }"
  done
done

# watchdog_seen REPORT RUN MESSAGE EXIT: a failed bench check, with RUN
# failing on the watchdog's MESSAGE rather than on the run's time-out
watchdog_seen() {
  python3 - "$@" <<'EOF'
import json
import sys
report, first, message, code = sys.argv[1:]
runs = [item for item in json.load(open(report))["checks"]["bench"]["items"] if item["name"].startswith("run/")]
fired = [item for item in runs if item["status"] == "fail" and message in item["text"]]
named = [item for item in fired if item["name"] == first]
seen = named[0]["text"].split(", after:")[0].split("; see ")[0] if named else "no watchdog"
print(f"watchdog in {len(fired)} of {len(runs)} runs, {first}: {seen}")
sys.exit(0 if code == "1" and named else 1)
EOF
}

# hang FAULT CONFIG RUN MESSAGE CHANGE...
hang() {
  local fault=$1 config=$2 first=$3 message=$4
  shift 4
  local written
  written=$(python3 scripts/grade_benches.py "$config" "$out/hang_$fault" "$@") || return 1
  signoff run "$written" --only bench -j "$threads" --out "build/signoff/watchdog_fix_hang_$fault" \
    > "$out/hang_$fault/signoff.log" 2>&1
  watchdog_seen "build/signoff/watchdog_fix_hang_$fault/report.json" "$first" "$message" $?
}

# the same judgement on the grade without a fault must fail
top_message="watchdog: no beat or line for 20000 cycles"
unchanged=build/signoff/watchdog_fix_rop_top_950_1052_top/report.json
if [ ! -s "$unchanged" ] || watchdog_seen "$unchanged" run/test=workload "$top_message" 0 > /dev/null 2>&1; then
  echo "FAIL  watchdog_fix: the hang judgement passes a design that does not hang"; status=1
else
  echo "hang judgement on rop_top_950 without a fault: no watchdog, as it must be"
fi

python3 tests/cases/make_stage_faults.py build/g950/src/rtl/rop_flush_gather.sv "$out/faults" credit_lost > /dev/null \
  && python3 tests/cases/make_hang_faults.py build/g950/src/rtl "$out/faults" requests_stopped > /dev/null \
  || { echo "FAIL  watchdog_fix: the hang faults could not be written"; exit 2; }
grade_tb=$out/src/grade_950/tb
result=$(hang credit_lost signoff/rop_top_950.toml run/test=workload "$top_message" \
           --gather "$out/faults/credit_lost/rop_flush_gather.sv" --tb "$grade_tb" --period 1.052)
if [ $? -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi
printf '%-16s %s ns  %s  %s\n' "credit_lost" 1.052 "$verdict" "rop_top_tb on rop_top_950, $result"
result=$(hang requests_stopped signoff/rop_slice_950.toml run/test=flush "watchdog: no progress for 5000 cycles" \
           --rtl "$out/faults/requests_stopped/rop_reorder.sv" --tb "$grade_tb" --period 1.052 --slice-bench)
if [ $? -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi
printf '%-16s %s ns  %s  %s\n' "requests_stopped" 1.052 "$verdict" "rop_slice_tb on rop_slice_950, $result"

[ $status -eq 0 ] && echo "PASS  watchdog_fix: every run passes and both watchdogs fire on a hang" \
                  || echo "FAIL  watchdog_fix"
exit $status

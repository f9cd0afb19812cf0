#!/bin/bash
# ----------------------------------------------------------------------------
# skew_bound_runs.sh : corrected check of the skewed tiles on every release
# ----------------------------------------------------------------------------
# tbfix/rop_top_tb_skew_bound.patch, the corrected check of the skewed tiles,
# and tbfix/rop_top_tb_latency_chain.patch, the flush-latency check of a
# chained run that the new hazard runs of the grade need, go onto copies of
# each release's testbench, never onto tb/. The script then
#   1. shows that a copy of each patch with one context line changed is
#      refused;
#   2. runs every bench run of all seven configurations at their own periods
#      with the patched testbench (the sign-off command's bench check, and for
#      a slice configuration its extra bench as well);
#   3. runs the sign-off command's coverage and mutant checks on both grade
#      configurations and its mutant check on rop_top with the patched
#      testbench, and runs +test=hazard on the mutant check's own build of
#      rop_top with mutants 22 and 29 of its list and with none: the two
#      mutants must fail on the steer rule of the skewed tiles, and the run
#      without one must pass;
#   4. runs the grade's top bench on late_retire and late_allocation
#      (tests/cases/make_skew_faults.py): every run with the skewed tiles
#      must fail, on the retire bound and on the request rule, and no run on
#      the steer rule.
# A run that cannot be written or judged counts as failed. Exit 0 only when
# every step gives its expected result.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
patch_files=${SKEW_PATCHES:-"tbfix/rop_top_tb_skew_bound.patch tbfix/rop_top_tb_latency_chain.patch"}
steps=${SKEW_STEPS:-"apply benches mutants fault"}
out=build/skew_bound
rm -rf "$out" build/signoff/skew_bound_*
mkdir -p "$out"
status=0

# apply_patch PATCH DIR: exact context only, so that a stale patch fails.
apply_patch() {
  patch -p1 -s -N -F0 --no-backup-if-mismatch -d "$2" < "$1" > "$2/patch.log" 2>&1 || return 1
  ! find "$2" -name '*.orig' -o -name '*.rej' | grep -q .
}

# 1. a spoiled patch is refused, the patches apply to all three testbenches
declare -A spoil=([rop_top_tb_skew_bound.patch]='s/^     first = -1;$/     first = 0;/'
                  [rop_top_tb_latency_chain.patch]='s/^     in_clk_reset        = 1.b0;$/     in_clk_reset        = 1'"'"'b1;/')
for patch_file in $patch_files; do
  name=$(basename "$patch_file")
  [ -n "${spoil[$name]:-}" ] || { echo "FAIL  skew_bound: no spoiled copy is defined for $name"; exit 2; }
  mkdir -p "$out/bad_patch/$name/src"
  cp -r tb "$out/bad_patch/$name/src/"
  sed "${spoil[$name]}" "$patch_file" > "$out/bad_patch/$name/spoiled.patch"
  if cmp -s "$patch_file" "$out/bad_patch/$name/spoiled.patch"; then
    echo "FAIL  skew_bound: no context line of $patch_file could be spoiled"; exit 2
  fi
  if apply_patch "$out/bad_patch/$name/spoiled.patch" "$out/bad_patch/$name/src"; then
    echo "FAIL  skew_bound: a copy of $name whose context is not in tb/ was applied"; exit 1
  fi
  echo "spoiled copy of $name: refused, as it must be"
done

declare -A tb_source=([release_1.1]=tb [release_1.2]=build/eco1/src/tb [release_1.4]=build/eco2/src/tb
                      [grade_950]=build/g950/src/tb)
for release in release_1.1 release_1.2 release_1.4 grade_950; do
  mkdir -p "$out/src/$release"
  cp -r "${tb_source[$release]}" "$out/src/$release/tb"
  for patch_file in $patch_files; do
    if ! apply_patch "$patch_file" "$out/src/$release"; then
      echo "FAIL  skew_bound: $patch_file does not apply to ${tb_source[$release]}"
      cat "$out/src/$release/patch.log"
      exit 1
    fi
  done
done
echo "patches applied to copies of tb, build/eco1/src/tb, build/eco2/src/tb and build/g950/src/tb"

# check RUN CONFIG GROUPS CHANGE...: one sign-off run on a written
# configuration. Prints the bench runs passed, judged and listed, and the
# status of each group.
check() {
  local run=$1 config=$2 groups=$3
  shift 3
  local written
  written=$(python3 scripts/grade_benches.py "$config" "$out/$run" "$@") || { echo "0 0 0 unwritten"; return; }
  signoff run "$written" --only "$groups" -j "$threads" --out "build/signoff/skew_bound_$run" \
    > "$out/$run/signoff.log" 2>&1
  echo "signoff exit $?" >> "$out/$run/signoff.log"
  python3 - "$out/$run/design.json" "build/signoff/skew_bound_$run/report.json" "$groups" <<'EOF' || echo "0 0 0 unread"
import json
import sys
design, report, groups = sys.argv[1:]
listed = len(json.load(open(design))["bench"]["plusargs"])
checks = json.load(open(report))["checks"]
runs = [item for item in checks["bench"]["items"] if item["name"].startswith("run/")] if "bench" in checks else []
states = ",".join(f"{group}={checks[group]['status']}" if group in checks else f"{group}=missing"
                  for group in groups.split(","))
print(sum(item["status"] == "pass" for item in runs), len(runs), listed, states)
EOF
}

declare -A release_of=([rop_slice]=release_1.1 [rop_top]=release_1.1 [rop_slice_eco1]=release_1.2
                       [rop_top_eco1]=release_1.2 [rop_top_eco2]=release_1.4 [rop_slice_950]=grade_950
                       [rop_top_950]=grade_950)

# 2. every bench run of the seven configurations at their own periods
if [[ " $steps " == *" benches "* ]]; then
  for config in rop_slice rop_top rop_slice_eco1 rop_top_eco1 rop_top_eco2 rop_slice_950 rop_top_950; do
    patched=$out/src/${release_of[$config]}/tb
    benches="top"
    grep -q '^\[\[extra_bench\]\]' "signoff/$config.toml" && benches="top slice"
    verdict=PASS
    detail=""
    for kind in $benches; do
      flags=(--tb "$patched")
      [ "$kind" = slice ] && flags+=(--slice-bench)
      read -r passed judged listed states <<< "$(check "bench_${config}_$kind" "signoff/$config.toml" bench "${flags[@]}")"
      if [ "$states" != "bench=pass" ] || [ "$passed" != "$listed" ] || [ "$judged" != "$listed" ] \
         || [ "$listed" = 0 ] || ! grep -q "^signoff exit 0$" "$out/bench_${config}_$kind/signoff.log"; then
        verdict=FAIL
      fi
      detail+=", rop_${kind}_tb $passed of $listed"
    done
    [ "$verdict" = PASS ] || status=1
    period=$(python3 -c "import json, re, sys; c = open('signoff/$config.toml').read(); \
print(json.load(open(re.search(r'^design\s*=\s*\"([^\"]+)\"', c, re.M).group(1)))['clocks'][0]['period_ns'])")
    printf '%-16s %s ns  %s  %s\n' "$config" "$period" "$verdict" "${detail#, }"
  done
  # the rate of the skewed tiles in every run that has them
  for log in build/signoff/skew_bound_bench_*_top/bench/*.log; do
    grep -H "^skewed beats" "$log" 2>/dev/null | sed 's#^build/signoff/skew_bound_bench_##; s#/bench/# #'
  done > "$out/skewed_rates.txt"
  echo "skewed tiles in $(wc -l < "$out/skewed_rates.txt") bench runs, their rates in $out/skewed_rates.txt"
fi

# 3. coverage and mutants with the patched testbench
if [[ " $steps " == *" mutants "* ]]; then
  for config in rop_top_950 rop_slice_950 rop_top; do
    groups=mutants
    [ "${release_of[$config]}" = grade_950 ] && groups=coverage,mutants
    read -r passed judged listed states <<< "$(check "mutants_$config" "signoff/$config.toml" "$groups" \
                                              --tb "$out/src/${release_of[$config]}/tb")"
    verdict=PASS
    [[ "$states" == *=fail* || "$states" == *=error* || "$states" == *=missing* || "$states" == *unread* \
       || "$states" == *unwritten* ]] && verdict=FAIL
    [ "$verdict" = PASS ] || status=1
    summary=$(python3 - "build/signoff/skew_bound_mutants_$config/report.json" <<'EOF' 2>/dev/null
import json
import sys
checks = json.load(open(sys.argv[1]))["checks"]
parts = []
for group in ("coverage", "mutants"):
    for item in checks.get(group, {}).get("items", []):
        parts.append(f"{group} {item['name']}: {item['text'].split(';')[0]}")
print("; ".join(parts))
EOF
)
    printf '%-16s %s  %s (%s)\n' "$config" "$verdict" "$states" "$summary"
  done

  # mutants 22 and 29 of rop_top's list on the check's own build
  list=build/signoff/skew_bound_mutants_rop_top/mutants/mutants.csv
  bench=build/signoff/skew_bound_mutants_rop_top/mutants/bench0/obj/bench
  if [ ! -s "$list" ] || [ ! -x "$bench" ]; then
    echo "FAIL  skew_bound: no mutant list or build of rop_top"; status=1
  else
    python3 - "$list" <<'EOF' || status=1
import csv
import sys
rows = {row["number"]: row for row in csv.DictReader(open(sys.argv[1]))}
expected = {"22": "beat_count", "29": "read_select[3]"}
for number, name in expected.items():
    row = rows.get(number)
    if row is None or name not in row["change"]:
        print(f"FAIL  skew_bound: mutant {number} of rop_top is not the one in the steer's {name}")
        sys.exit(1)
    print(f"mutant {number}: {row['verdict']} by {row['run']} in the mutant check; {row['change'].split(': ', 1)[-1]}")
EOF
    for mutant in 22 29 none; do
      number=$mutant
      [ "$mutant" = none ] && number=150
      log=$out/mutant_${mutant}_hazard.log
      "$bench" +verilator+seed+1 +test=hazard +period_ns=1.176 +signoff_mutant=$number > "$log" 2>&1
      rate=$(grep -m1 "^skewed beats" "$log" || echo "no rate")
      if [ "$mutant" = none ]; then
        grep -q "^BENCH PASS" "$log" && verdict=PASS || verdict=FAIL
      else
        grep -q "BENCH FAIL.*rast_ready differs from the steer's rule" "$log" && verdict=PASS || verdict=FAIL
      fi
      [ "$verdict" = PASS ] || status=1
      first=$(grep -m1 "BENCH FAIL at" "$log" | sed 's/^BENCH FAIL at [0-9]*: //')
      printf 'hazard, mutant %-5s %s  %s; %s\n' "$mutant" "$verdict" "$rate" "${first:-no failure}"
    done
  fi
fi

# 4. a late retire fails on the retire bound, a late allocation on the
#    request rule, and neither on the steer rule
if [[ " $steps " == *" fault "* ]]; then
  python3 tests/cases/make_skew_faults.py build/g950/src/rtl "$out/faults" > /dev/null \
    || { echo "FAIL  skew_bound: the faults could not be written"; exit 2; }
  declare -A expected=([late_retire]="BENCH FAIL.*below the .* of the retire rule"
                       [late_allocation]="BENCH FAIL.*not at the cycle of the allocation rule")
  for fault in late_retire late_allocation; do
    read -r passed judged listed states <<< "$(check "fault_$fault" signoff/rop_top_950.toml bench \
                                              --rtl "$out/faults/$fault/rop_reorder.sv" --tb "$out/src/grade_950/tb")"
    logs=build/signoff/skew_bound_fault_$fault/bench
    hazard=$(ls "$logs"/*hazard*.log 2>/dev/null | grep -vc '\.again\.')
    named=$(grep -l "${expected[$fault]}" "$logs"/*hazard*.log 2>/dev/null | grep -vc '\.again\.')
    steer=$(grep -l "rast_ready differs from the steer's rule" "$logs"/*.log 2>/dev/null | wc -l)
    if [ "$states" = "bench=fail" ] && [ "$hazard" -gt 0 ] && [ "$named" = "$hazard" ] && [ "$steer" = 0 ]; then
      verdict=PASS
    else
      verdict=FAIL; status=1
    fi
    printf '%-16s %s  rop_top_tb on rop_top_950, %s of %s runs pass, %s of %s runs with the skewed tiles fail as expected, %s on the steer rule\n' \
      "$fault" "$verdict" "$passed" "$listed" "$named" "$hazard" "$steer"
  done
fi

[ $status -eq 0 ] && echo "PASS  skew_bound: every step gave its expected result" || echo "FAIL  skew_bound"
exit $status

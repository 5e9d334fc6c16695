#!/usr/bin/env bash
# Whole sign-off: both levels to GDS, the sign-off command on each, and the
# project's own checks. Every step runs; the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
out=build/signoff
mkdir -p "$out/logs"

step() {
  local name="$1"
  shift
  local log="$out/logs/${name}.log"
  echo "== ${name}: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED ${name} ($((SECONDS - start)) s)"
  fi
  tail -n 3 "$log"
}

# Only SIGNOFF PASS signs a level off; OPEN, with its misses pending, does not.
signoff_level() {
  local level="$1"
  local cores="$2"
  signoff run "signoff/${level}.toml" -j "$cores" --record --out "$out/${level}" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "$out/${level}/report.json"
}

# The slice first, since the top reads its views. The slice's sign-off runs
# beside the top's layout, and the top's sign-off reads its report.
step slice_gds make --no-print-directory slice-final slice-views
echo "== slice_signoff: in the background, log in $out/logs/slice_signoff_run.log"
signoff_level fre_slice 6 >"$out/logs/slice_signoff_run.log" 2>&1 &
slice_signoff=$!
step top_gds make --no-print-directory top-final
step slice_signoff wait "$slice_signoff"
step top_signoff signoff_level fre_top 14

# Own checks on the final layouts and netlists
step slice_targets make --no-print-directory slice-check-final
step top_targets make --no-print-directory top-check-final
step scan_shift make --no-print-directory scan-shift
step reset_xcheck make --no-print-directory xcheck XCHECK_STAGE=6_final
step flat_timing make --no-print-directory flat-timing FRE_FLAT_MODES="func slices_off shift"
step flat_capture make --no-print-directory flat-timing FRE_FLAT_MODES=capture
step power_cycle make --no-print-directory power-cycle
step sram_power make --no-print-directory check-sram-power
step drop_125 make --no-print-directory ir125

# Stuck-at patterns of the final netlists against the coverage target, and
# their first patterns simulated through the chains
step atpg_slice make --no-print-directory atpg LEVEL=fre_slice
step atpg_top make --no-print-directory atpg LEVEL=fre_top
step patterns_slice make --no-print-directory patcheck-slice
step patterns_top make --no-print-directory patcheck-top

# Hand-off views of both levels, each read back by the tool that uses it
step handoff make --no-print-directory handoff handoff-check

echo "failed: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

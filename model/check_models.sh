#!/usr/bin/env bash
# Murphi models of the reorder window and the reuse pipeline
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
build="${BUILD_DIR:-$here/../build/model}"
threads="${MODEL_THREADS:-4}"
limit=300

for tool in rumur cc timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
mkdir -p "$build"

failures=0

# Write a copy of a model with one constant changed, and make sure it changed.
variant() {
  local source="$1" name="$2" expression="$3"
  sed "$expression" "$here/$source" > "$build/$name.m"
  if cmp -s "$here/$source" "$build/$name.m"; then
    echo "FAIL: $name: '$expression' changed nothing"
    exit 1
  fi
}

# Run one model file. With an expected message the run must stop on exactly
# that error, otherwise it must finish with no error.
check() {
  local name="$1" expected="${2:-}"
  local model="$build/$name.m" log="$build/$name.log"
  local status=0 start end

  rumur --threads "$threads" --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1 \
    || { echo "FAIL: $name: rumur could not translate the model"; failures=$((failures + 1)); return; }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    || { echo "FAIL: $name: the verifier did not compile"; failures=$((failures + 1)); return; }

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  end=$(date +%s)
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name: no result within $limit s"
    failures=$((failures + 1))
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name: $states in $((end - start)) s"
    else
      echo "FAIL: $name: exit $status, see $log"
      grep -m1 -A2 'error trace for' "$log" | tail -1 || true
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -A2 'error trace for' "$log" | grep -qF "$expected"; then
      echo "PASS: $name fails as it must ($expected) in $((end - start)) s"
    else
      echo "FAIL: $name: expected the error '$expected', got exit $status, see $log"
      failures=$((failures + 1))
    fi
  fi
}

# models as written
cp "$here/window.m" "$build/window.m"
cp "$here/reuse.m" "$build/reuse.m"
check window
check reuse

# the window model again with two cores, at the smaller window this allows
variant window.m window_two_cores 's/^  WINDOW: 5;/  WINDOW: 4;/; s/^  REUSE: 2;/  REUSE: 1;/; s/^  CORES: 1;/  CORES: 2;/'
check window_two_cores

# each rule taken out once
variant window.m window_no_quiet 's/^  QUIET_AFTER_RESET: true;/  QUIET_AFTER_RESET: false;/'
check window_no_quiet "dispatch credit beyond the core's buffers"
variant window.m window_count_at_link_up 's/^  COUNT_AT_ANSWER_STATION: true;/  COUNT_AT_ANSWER_STATION: false;/'
check window_count_at_link_up "dispatch credits do not add up to the core's buffers"
variant window.m window_no_forget 's/^  FORGET_AT_EMPTY_BATCH: true;/  FORGET_AT_EMPTY_BATCH: false;/'
check window_no_forget "tiler got the wrong vertex for a pointer"
variant window.m window_free_early 's/^  FREE_DISTANCE: REUSE + 1;/  FREE_DISTANCE: REUSE;/'
check window_free_early "batch freed while a primitive points into it"
variant window.m window_too_small 's/^  WINDOW: 5;/  WINDOW: 4;/'
check window_too_small "tiler got the wrong vertex for a pointer"

variant reuse.m reuse_no_reread 's/^  REREAD_HELD_GROUP: true;/  REREAD_HELD_GROUP: false;/'
check reuse_no_reread "index allocated twice within the reuse distance"
variant reuse.m reuse_repeat_unchecked 's/^  REPEAT_LIVE_CHECK: true;/  REPEAT_LIVE_CHECK: false;/'
check reuse_repeat_unchecked "hit on a slot beyond the reuse distance"
variant reuse.m reuse_live_at_group 's/^  LIVE_AT_LANE: true;/  LIVE_AT_LANE: false;/'
check reuse_live_at_group "hit on a slot beyond the reuse distance"
variant reuse.m reuse_any_match 's/^  BYPASS_BY_WAY: true;/  BYPASS_BY_WAY: false;/'
check reuse_any_match "hit on an entry that a newer allocation has replaced"
variant reuse.m reuse_short_margin 's/^  WRAP_MARGIN: 12;/  WRAP_MARGIN: 8;/'
check reuse_short_margin "serial wrapped before its sweep"

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures model check(s) failed"
  exit 1
fi
echo "PASS: all model checks"

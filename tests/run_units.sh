#!/usr/bin/env bash
# Unit benches against signoff/pending: an unlisted failure fails, and so does a listed
# bench that passes, because its row must then be removed.
set -uo pipefail
cd "$(dirname "$0")/.."

pending=signoff/pending
failures=0

# logs and simulator builds go under the build folder that make was given
build=${BUILD:-build}
mkdir -p "$build"

for bench in return inject wrap; do
  listed=0
  if [ -f "$pending" ] && grep -Eq "^unit-$bench[[:space:]]" "$pending"; then
    listed=1
  fi

  if make --no-print-directory "unit-$bench" SIM_DIR="$build/sim" > "$build/unit-$bench.log" 2>&1; then
    if [ "$listed" -eq 1 ]; then
      echo "unit-$bench: passes but is listed in $pending; remove its row"
      failures=$((failures + 1))
    else
      echo "unit-$bench: pass"
    fi
  else
    if [ "$listed" -eq 1 ]; then
      echo "unit-$bench: fails, listed miss ($(grep -E "^unit-$bench[[:space:]]" "$pending" | sed -E 's/^\S+\s+//'))"
    else
      echo "unit-$bench: FAIL"
      tail -5 "$build/unit-$bench.log"
      failures=$((failures + 1))
    fi
  fi
done

echo "unit benches: $failures unlisted"
exit $(( failures > 0 ))

#!/bin/bash
# Show that the held-data check fails when the sender reloads its data during a transfer
# usage: [DESIGN_JSON=FILE] scripts/held_check_selftest.sh
cd "$(dirname "$0")/.."
design_json=${DESIGN_JSON:-design.json}
if [ "$design_json" = design.json ]; then
  OUT=build/held_check_selftest
else
  OUT=$(dirname "$(dirname "$design_json")")/held_check_selftest
fi
mkdir -p "$OUT"

# plant the reload in a copy of the design's RTL
echo "held_check selftest: running the check on $design_json with tests/cases/held_data_reload.patch"
if DESIGN_JSON=$design_json HELD_OUT=$OUT/run scripts/held_check.sh tests/cases/held_data_reload.patch \
  > "$OUT/check.out" 2>&1; then
  echo "held_check selftest: FAIL (the check passed with the sender's data reloaded)"
  exit 1
fi
if ! grep -q "held data changed" "$OUT/check.out"; then
  echo "held_check selftest: FAIL (the check failed without the planted reload)"
  tail -5 "$OUT/check.out"
  exit 1
fi
grep "^held_check: FAIL" "$OUT/check.out"
echo "held_check selftest: PASS (the planted reload was caught)"

#!/bin/bash
# Show that the held-data check fails when the sender reloads its data during a transfer
cd "$(dirname "$0")/.."
OUT=build/held_check_selftest
mkdir -p "$OUT"

# plant the reload in a copy of the RTL
echo "held_check selftest: running the check on tests/cases/held_data_reload.patch"
if HELD_OUT=$OUT/run scripts/held_check.sh tests/cases/held_data_reload.patch > "$OUT/check.out" 2>&1; then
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

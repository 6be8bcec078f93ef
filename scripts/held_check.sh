#!/bin/bash
# Held data of the handshakes, checked at their receivers in every bench run
# usage: scripts/held_check.sh [PATCH]   (a patch for patch -p1, applied to a copy of the RTL)
cd "$(dirname "$0")/.."
NAME=held_check
patch_file=${1:-}
work=${HELD_OUT:-build/held_check}
threads=${CHECK_THREADS:-4}

fail() {
  echo "$NAME: FAIL $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
rm -rf "$work"
mkdir -p "$work"

# take the RTL, the bench and its runs from the design description
python3 - "$work" <<'EOF' || fail "cannot read design.json"
import json, sys
design = json.load(open("design.json"))
work = sys.argv[1]
open(f"{work}/rtl.txt", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench.txt", "w").write("\n".join(design["bench"]["files"]) + "\n")
open(f"{work}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(f"{work}/period.txt", "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
mapfile -t rtl < "$work/rtl.txt"
mapfile -t bench < "$work/bench.txt"
period=$(cat "$work/period.txt")

# plant the patch in a copy of the RTL
if [ -n "$patch_file" ]; then
  [ -r "$patch_file" ] || fail "cannot read $patch_file"
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/"
  patch -s -p1 -d "$work/copy" < "$patch_file" || fail "$patch_file does not apply"
  rtl=("${rtl[@]/#/$work/copy/}")
  echo "$NAME: RTL patched with $patch_file"
fi

# build the bench with the checker bound in
echo "$NAME: building the bench with tb/vlsu_hold_check.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --Mdir "$work/obj" --top-module vlsu_tb -o bench -Irtl -Itb \
  models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" "${bench[@]}" tb/vlsu_hold_check.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench did not build, see $work/build.log"; }

# run every bench run and read its held-data summary
failed=0
checked=0
index=0
while read -r line; do
  [ -n "$line" ] || continue
  index=$((index + 1))
  log=$work/run$index.log
  timeout 300 "$work/obj/bench" $line +period_ns="$period" > "$log" 2>&1
  status=$?
  summary=$(grep "^SUMMARY held data: " "$log" | sed 's/^SUMMARY held data: //' | paste -sd, -)
  changed=$(grep -c "held data changed" "$log")
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS$" "$log" || grep -q "BENCH FAIL" "$log" || [ "$changed" -ne 0 ]; then
    echo "$NAME: run $line FAILED (exit $status, $changed held-data errors): $(grep -m1 "held data changed\|ERROR\|FAIL" "$log")"
    failed=$((failed + 1))
  else
    echo "$NAME: run $line passed, $summary"
  fi
  if [ -z "$summary" ] || echo "$summary" | grep -q "no check bound"; then
    echo "$NAME: run $line has no held-data check bound"
    failed=$((failed + 1))
  fi
  checked=$((checked + $(grep -o "^SUMMARY held data: [0-9]*" "$log" | awk '{sum += $4} END {print sum + 0}')))
done < "$work/runs.txt"

[ "$index" -gt 0 ] || fail "no bench runs in design.json"
[ "$checked" -gt 0 ] || fail "no handshake transfer was checked in $index runs"
if [ "$failed" -ne 0 ]; then
  fail "$failed of $index runs failed, $checked transfers checked"
fi
echo "$NAME: PASS $index runs, $checked transfers checked"

#!/bin/bash
# Held data of the handshakes, checked at their receivers in every bench run
# usage: [DESIGN_JSON=FILE] scripts/held_check.sh [PATCH]   (a patch for patch -p1, applied to a copy of the RTL)
cd "$(dirname "$0")/.."
NAME=held_check
patch_file=${1:-}
design_json=${DESIGN_JSON:-design.json}
threads=${CHECK_THREADS:-4}

# a patched design keeps its results beside its own build
if [ "$design_json" = design.json ]; then
  work=${HELD_OUT:-build/held_check}
else
  work=${HELD_OUT:-$(dirname "$(dirname "$design_json")")/held_check}
fi

fail() {
  echo "$NAME: FAIL $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
[ -r "$design_json" ] || fail "cannot read $design_json"
rm -rf "$work"
mkdir -p "$work"

# take the RTL, the bench and its runs from the design description
python3 - "$design_json" "$work" <<'EOF' || fail "cannot read $design_json"
import json, os, sys
source, work = sys.argv[1], sys.argv[2]
design = json.load(open(source))
rtl_folders = {os.path.dirname(path) for path in design["files"]}
bench_folders = {os.path.dirname(path) for path in design["bench"]["files"]}
if len(rtl_folders) != 1 or len(bench_folders) != 1:
    sys.exit(f"RTL in {sorted(rtl_folders)} and bench in {sorted(bench_folders)}, expected one folder each")
open(f"{work}/rtl.txt", "w").write("\n".join(design["files"]) + "\n")
open(f"{work}/bench.txt", "w").write("\n".join(design["bench"]["files"]) + "\n")
open(f"{work}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(f"{work}/period.txt", "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
open(f"{work}/folders.txt", "w").write(rtl_folders.pop() + "\n" + bench_folders.pop() + "\n")
EOF
mapfile -t rtl < "$work/rtl.txt"
mapfile -t bench < "$work/bench.txt"
period=$(cat "$work/period.txt")
rtl_dir=$(sed -n 1p "$work/folders.txt")
bench_dir=$(sed -n 2p "$work/folders.txt")
checker=$bench_dir/vlsu_hold_check.sv
[ -r "$checker" ] || fail "cannot read $checker"
echo "$NAME: design $design_json, RTL in $rtl_dir, bench in $bench_dir"

# plant the patch in a copy of the RTL
if [ -n "$patch_file" ]; then
  [ -r "$patch_file" ] || fail "cannot read $patch_file"
  mkdir -p "$work/copy"
  cp -r "$rtl_dir" "$work/copy/rtl"
  patch -s -p1 -d "$work/copy" < "$patch_file" || fail "$patch_file does not apply"
  rtl=("${rtl[@]/#$rtl_dir/$work/copy/rtl}")
  rtl_dir=$work/copy/rtl
  echo "$NAME: RTL patched with $patch_file"
fi

# build the bench with the checker bound in
echo "$NAME: building the bench with $checker"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --Mdir "$work/obj" --top-module vlsu_tb -o bench -I"$rtl_dir" -I"$bench_dir" \
  models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_L.v "${rtl[@]}" "${bench[@]}" "$checker" \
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

[ "$index" -gt 0 ] || fail "no bench runs in $design_json"
[ "$checked" -gt 0 ] || fail "no handshake transfer was checked in $index runs"
if [ "$failed" -ne 0 ]; then
  fail "$failed of $index runs failed, $checked transfers checked"
fi
echo "$NAME: PASS $index runs, $checked transfers checked"

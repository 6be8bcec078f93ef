#!/bin/bash
# Continuous integration checks
cd "$(dirname "$0")/.."
THREADS=${THREADS:-8}
passed=0
failed=0
failures=""

# run one step, count its verdict
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
    tail -15 "build/ci/$name.log"
  fi
}

# a sign-off run passes only with its verdict line and exit code 0
signoff_step() {
  local config=$1 out=$2
  shift 2
  mkdir -p "$(dirname "$out")"
  signoff run "$config" "$@" --out "$out" -j "$THREADS" | tee "$out.verdict"
  local status=${PIPESTATUS[0]}
  grep -qE "^SIGNOFF (PASS|PARTIAL)" "$out.verdict" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# release 1.2's RTL and bench, then the delivered copy with both ECOs' patches, its mutants and coverage
eco_design=build/vlsu_eco2/src/design.json
step lock_design_bench signoff_step signoff/vlsu.toml build/signoff/ci-function --only lock,design,bench
step eco2_sources make eco2-src
step eco2_lock_design_bench_mutants_coverage signoff_step signoff/vlsu_eco2.toml build/signoff/ci-eco2-function \
  --only lock,design,bench,mutants,coverage
step xcheck scripts/xcheck.sh
step eco2_xcheck scripts/xcheck.sh build/vlsu_eco2/src/rtl build/vlsu_eco2/xcheck
step xcheck_selftest scripts/xcheck_selftest.sh
step eco2_held_check env DESIGN_JSON=$eco_design CHECK_THREADS="$THREADS" scripts/held_check.sh
step eco2_held_check_selftest env DESIGN_JSON=$eco_design CHECK_THREADS="$THREADS" scripts/held_check_selftest.sh
step flow_to_global_place make ci-flow THREADS="$THREADS"
step floorplan_check_selftest make test-checks THREADS="$THREADS"
step flow_guards make test-flow-guards THREADS="$THREADS"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

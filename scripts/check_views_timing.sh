#!/bin/bash
# Port timing of the timing models against the flat netlist
# usage: scripts/check_views_timing.sh VIEWS [MODELS]
cd "$(dirname "$0")/.."
CHECK_NAME=check_views_timing
source scripts/check_env.sh
views=${1:?usage: scripts/check_views_timing.sh VIEWS [MODELS]}
models=${2:-$views}
[ -d "$views" ] || check_die "no views folder $views"
top=$(sed -n 's/^set block(top) \(.*\)$/\1/p' "$FLOW_BLOCK/setup.tcl")
[ -n "$top" ] || check_die "no block(top) in $FLOW_BLOCK/setup.tcl"
sdc=${CHECK_SDC:-$views/$(basename "${FLOW_SDC:-constraints/${top}_func.sdc}")}
work=$CHECK_OUT/views_timing
mkdir -p "$work"

failed=0
for corner in ${CHECK_CORNERS:-ss tt ff}; do
  model=$models/${top}_$corner.lib
  for file in "$views/$top.v" "$views/$top.lef" "$views/${top}_$corner.spef" "$sdc" "$model"; do
    [ -r "$file" ] || check_die "cannot read $file"
  done
  rm -f "$work/flat_$corner.tsv" "$work/model_$corner.sdc" "$work/model_$corner.tsv"

  # time the flat netlist, then the model against it
  for side in flat model; do
    log=$work/${side}_$corner.log
    echo "$CHECK_NAME: $corner $side session, log $log"
    CHECK_NAME=$CHECK_NAME CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_VIEWS=$views CHECK_SDC=$sdc CHECK_MODEL=$model \
      CHECK_WORK=$work $OPENROAD scripts/check_views_timing.tcl > "$log" 2>&1
    status=$?
    grep "^$CHECK_NAME: " "$log"
    if [ $status -ne 0 ]; then
      if ! grep -q "^$CHECK_NAME: FAIL" "$log"; then
        echo "$CHECK_NAME: FAIL $corner $side session ended with exit $status"
        tail -3 "$log"
      fi
      failed=1
      break
    fi
  done
  if [ $status -eq 0 ] && ! grep -q "^$CHECK_NAME: PASS $corner:" "$work/model_$corner.log"; then
    echo "$CHECK_NAME: FAIL $corner gave no verdict"
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "$CHECK_NAME: FAIL"
  exit 1
fi
echo "$CHECK_NAME: PASS"

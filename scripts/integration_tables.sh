#!/bin/bash
# Integration notes timing tables
# usage: scripts/integration_tables.sh --run NAME [DATABASE [VIEWS [REPORT]]]
cd "$(dirname "$0")/.."
CHECK_NAME=integration_tables
usage="usage: scripts/integration_tables.sh --run NAME [DATABASE [VIEWS [REPORT]]]"
source scripts/check_env.sh

# arguments
run=""
paths=()
while [ $# -gt 0 ]; do
  case $1 in
    --run)
      [ $# -ge 2 ] || check_die "$usage"
      run=$2
      shift 2
      ;;
    -*)
      check_die "$usage"
      ;;
    *)
      paths+=("$1")
      shift
      ;;
  esac
done
[ -n "$run" ] || check_die "no run name; $usage"
[ ${#paths[@]} -le 3 ] || check_die "$usage"
db=${paths[0]:-build/vlsu/final.odb}
views=${paths[1]:-build/vlsu/views}
report=${paths[2]:-build/signoff/vlsu/report.json}

# block name, clocks and inputs
top=$(sed -n 's/^set block(top) \(.*\)$/\1/p' "$FLOW_BLOCK/setup.tcl")
clocks=$(sed -n 's/^set block(clock_ports) {\(.*\)}$/\1/p' "$FLOW_BLOCK/setup.tcl")
[ -n "$top" ] || check_die "no block(top) in $FLOW_BLOCK/setup.tcl"
[ -n "$clocks" ] || check_die "no block(clock_ports) in $FLOW_BLOCK/setup.tcl"
limits=signoff/$top.limits.toml
for file in "$db" "$report" "$limits" "constraints/${top}_func.sdc" \
    "$views/${top}_ss.spef" "$views/${top}_tt.spef" "$views/${top}_ff.spef"; do
  [ -r "$file" ] || check_die "cannot read $file"
done
command -v tclsh > /dev/null || check_die "tclsh not found"
work=$CHECK_OUT/integration_tables
mkdir -p "$work"
rm -f "$work"/inputs.tsv "$work"/SS.tsv "$work"/TT.tsv "$work"/FF.tsv "$work"/tables.rst
echo "$CHECK_NAME: run $run, $db with $views, sign-off report $report"

# read the sign-off means and the budgets first, since the sessions take minutes
TABLES_STEP=inputs TABLES_WORK=$work TABLES_REPORT=$report TABLES_LIMITS=$limits TABLES_CLOCKS=$clocks \
  tclsh scripts/integration_tables.tcl || exit 1

# time each corner alone
time_limit=${TABLES_TIMEOUT:-1800}
for corner in SS TT FF; do
  log=$work/$corner.log
  spef=$views/${top}_${corner,,}.spef
  echo "$CHECK_NAME: $corner session with $spef, log $log"
  start=$SECONDS
  CHECK_NAME=$CHECK_NAME CHECK_DB=$db CHECK_SPEF=$spef CHECK_CORNER=$corner CHECK_MODE=func \
    TABLES_STEP=corner TABLES_WORK=$work timeout "$time_limit" $OPENROAD scripts/integration_tables.tcl > "$log" 2>&1
  status=$?
  grep "^$CHECK_NAME: " "$log"
  if [ $status -eq 124 ]; then
    check_die "$corner session stopped after $time_limit s, see $log"
  fi
  if [ $status -ne 0 ] || [ ! -s "$work/$corner.tsv" ]; then
    grep -q "^$CHECK_NAME: FAIL" "$log" || tail -3 "$log"
    check_die "$corner session ended with exit $status, see $log"
  fi
  echo "$CHECK_NAME: $corner session took $((SECONDS - start)) s"
done

# print the tables
TABLES_STEP=tables TABLES_WORK=$work TABLES_RUN=$run tclsh scripts/integration_tables.tcl > "$work/tables.rst" \
  || { cat "$work/tables.rst"; check_die "cannot write the tables"; }
echo "$CHECK_NAME: tables written to $work/tables.rst"
echo
cat "$work/tables.rst"

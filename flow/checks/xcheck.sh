#!/usr/bin/env bash
# usage: xcheck.sh WORK_DIR RTL_FILE...
set -uo pipefail

work=$1
shift
mkdir -p "$work"
log=$work/xcheck.log
rm -f "$log"

if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb flow/checks/xcheck_tb.v flow/checks/cells/sequential.v \
    models/*.v "$@" > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "XCHECK FAIL the bench did not compile"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$log" 2>&1
status=$?
grep '^XCHECK' "$log"
if [ $status -ne 0 ]; then
  echo "XCHECK FAIL vvp ended with status $status (124 is the time-out)"
  exit 1
fi
if ! grep -q '^XCHECK FAIL' "$log" && ! grep -q '^XCHECK PASS' "$log"; then
  echo "XCHECK FAIL the run ended without a verdict"
fi
if grep -q '^XCHECK FAIL' "$log" || ! grep -q '^XCHECK PASS' "$log"; then
  exit 1
fi

#!/usr/bin/env bash
# usage: scan_sim.sh WORK_DIR NETLIST CHAIN_TABLE
set -uo pipefail

work=$1
netlist=$2
chains=$3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
log=$work/scan.log
rm -f "$log"

# The kit models only its RVT cells, and a cell's function is the same in every flavour.
sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' "$netlist" > "$work/netlist_rvt.v"

if ! iverilog -g2012 -o "$work/scan.vvp" -s scan_tb flow/checks/scan_tb.v flow/checks/cells/sequential.v \
    models/*.v "$cells"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_*.v "$cells/empty.v" "$work/netlist_rvt.v" \
    > "$work/compile.log" 2>&1; then
  grep -v warning "$work/compile.log" | head -20
  echo "SCAN FAIL the netlist did not compile"
  exit 1
fi

timeout 1800 vvp -n "$work/scan.vvp" +chains="$chains" > "$log" 2>&1
status=$?
grep '^SCAN' "$log"
if [ $status -ne 0 ]; then
  echo "SCAN FAIL vvp ended with status $status (124 is the time-out)"
  exit 1
fi
if ! grep -q '^SCAN FAIL' "$log" && ! grep -q '^SCAN PASS' "$log"; then
  echo "SCAN FAIL the run ended without a verdict"
fi
if grep -q '^SCAN FAIL' "$log" || ! grep -q '^SCAN PASS' "$log"; then
  exit 1
fi

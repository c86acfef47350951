#!/bin/bash
set -uo pipefail

netlist=$1
chains=$2
cells=$3
out=$4
mkdir -p "$out"
log=$out/scan.log

{
  python3 scripts/scan_sim/chains.py "$chains" "$netlist" "$out/chains.svh" &&
  iverilog -g2012 -s scan_tb -I "$out" -o "$out/scan.vvp" scripts/scan_sim/scan_tb.sv "$netlist" "$cells"/*.v \
    models/fakeram_256x64.v models/fakeram_32x46.v models/thermal_sensor_stimulus.sv models/thermal_sensor.sv &&
  timeout 60m vvp -n "$out/scan.vvp"
} > "$log" 2>&1
status=$?

grep -E '^(PASS|FAIL)' "$log"
if [ $status -eq 0 ] && ! grep -q '^PASS chain' "$log"; then
  status=1
fi
if [ $status -ne 0 ] && ! grep -q '^FAIL' "$log"; then
  echo "FAIL scan: the simulation did not run, see $log"
fi
echo "scan shift simulation: $SECONDS s, log $log"
exit $status

#!/bin/bash
set -uo pipefail

netlist=$1
cells=$2
out=$3
mkdir -p "$out"
log=$out/reset.log

{
  iverilog -g2012 -s reset_tb -o "$out/reset.vvp" scripts/gate_sim/reset_tb.sv "$netlist" "$cells"/*.v \
    models/fakeram_256x64.v models/fakeram_32x46.v models/thermal_sensor_stimulus.sv models/thermal_sensor.sv &&
  timeout 20m vvp -n "$out/reset.vvp"
} > "$log" 2>&1
status=$?

grep -E '^(PASS|FAIL|note)' "$log"
if [ $status -eq 0 ] && ! grep -q '^PASS' "$log"; then
  status=1
fi
if [ $status -ne 0 ] && ! grep -q '^FAIL' "$log"; then
  echo "FAIL gate simulation: the simulation did not run, see $log"
fi
echo "gate-level reset simulation: $SECONDS s, log $log"
exit $status

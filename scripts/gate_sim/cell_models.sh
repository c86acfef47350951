#!/bin/bash
set -euo pipefail

out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# The kit has RVT models only, so the LVT and SLVT names get renamed
# copies. Flop and latch outputs get 10 ps: without SDF every cell has zero
# delay, and a flop deeper in the clock tree would otherwise take its
# neighbour's new value at the same edge.
for threshold in R L SL; do
  for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
        "$model" > "$out/${threshold}_$(basename "$model")"
  done
done
cp "$kit/empty.v" "$out/tap.v"

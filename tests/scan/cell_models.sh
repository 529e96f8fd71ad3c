#!/bin/bash
set -euo pipefail
out=$1
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
mkdir -p "$out"

# The kit has Verilog for RVT alone, so LVT and SLVT are the RVT models under
# their own names. Flops and latches get 20 ps from clock to output, because
# with zero-delay clock buffers a flop deep in the tree would otherwise take
# the value that its neighbour has just captured.
for vt in R L SL; do
  for source in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    name=$(basename "$source" .v | sed -e "s/RVT/${vt}VT/" -e "s/^empty$/empty_${vt}/")
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
      -e 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' \
      "$source" > "$out/$name.v"
  done
done
ls "$out"/*.v > "$out/cells.f"

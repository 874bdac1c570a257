#!/bin/sh
# ----------------------------------------------------------------------
# kit_sim_models.sh: run-time LVT sequential cell models
# ----------------------------------------------------------------------
# The kit ships Verilog for RVT cells only. The LVT names used in the RTL
# are made at run time from that file, under the build folder.
set -e
out=${1:?output folder}
kit=${FLOW_HOME:?FLOW_HOME unset}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$kit"
mkdir -p "$out"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit" > "$out/asap7_seq_lvt.v"
echo "$out/asap7_seq_lvt.v"

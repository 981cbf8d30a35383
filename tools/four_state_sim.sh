#!/bin/sh
# usage: tools/four_state_sim.sh TOP FILE_LIST [PLUSARGS...]
set -e
top=$1
list=$2
shift 2

# kit cells that the RTL instantiates come from the platform's own models
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=""
for file in "$cells"/*.v; do
  libraries="$libraries -v $file"
done

exec poppy sim --timescale 1ns/1ps --top "$top" -f "$list" $libraries "$@"

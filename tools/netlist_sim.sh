#!/bin/sh
# usage: tools/netlist_sim.sh TOP FILE_LIST [PLUSARGS...]
# Simulates a gate netlist in four states from X, with the platform's cell
# models as libraries and their specify blocks off.
set -e
top=$1
list=$2
shift 2

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
libraries=""
for file in "$cells"/*.v; do
  libraries="$libraries -v $file"
done

exec poppy sim --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" -nospecify --top "$top" -f "$list" $libraries "$@"

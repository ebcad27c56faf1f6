#!/bin/sh
# usage: tools/xcheck.sh WORK FILE... (sources, bench last), from the repository root
set -eu

work=$1
shift
mkdir -p "$work"

# the kit ships cell models in regular vt only, and the rtl's wrappers instantiate lvt cells of the same function
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells"/asap7sc7p5t_*_RVT_*.v > "$work/cells_lvt.v"

printf '%s\n' "$@" > "$work/files.f"
poppy sim -f "$work/files.f" -v "$work/cells_lvt.v" --timescale 1ns/1ps -nospecify --top xcheck_tb --seed 1 \
  > "$work/xcheck.log" 2>&1 || { tail -20 "$work/xcheck.log"; exit 1; }
grep 'XCHECK PASS' "$work/xcheck.log"

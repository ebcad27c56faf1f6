#!/bin/sh
set -eu

if [ $# -lt 4 ]; then
  echo "usage: tools/freeze_windows_sim.sh WORK TOP SEED FILE... [+PLUSARG...]" >&2
  exit 1
fi
work=$1
top=$2
seed=$3
shift 3
mkdir -p "$work"

# the kit ships cell models in regular vt only, and the rtl's wrappers instantiate lvt cells of the same function
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells"/asap7sc7p5t_*_RVT_*.v > "$work/cells_lvt.v"

: > "$work/files.f"
plusargs=""
for argument in "$@"; do
  case $argument in
    +*) plusargs="$plusargs $argument" ;;
    *) echo "$argument" >> "$work/files.f" ;;
  esac
done

# one thread each for the build and the run, so that a check takes at most two cores
status=0
poppy sim -f "$work/files.f" -v "$work/cells_lvt.v" --timescale 1ns/1ps -nospecify --top "$top" --seed "$seed" \
  --threads 1 --build-threads 1 $plusargs > "$work/sim.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  grep -h 'FAIL\|error' "$work/sim.log" | head -20 | grep . || tail -20 "$work/sim.log"
  echo "simulation failed with status $status, see $work/sim.log" >&2
  exit 1
fi

#!/bin/sh
# usage, from the repository root:
#   tools/scan_shift.sh WORK tile NETLIST CHAINS
#   tools/scan_shift.sh WORK top NETLIST CHAINS TILE_NETLIST TILE_CHAINS
set -eu

usage() {
  echo "usage: tools/scan_shift.sh WORK tile NETLIST CHAINS" >&2
  echo "       tools/scan_shift.sh WORK top NETLIST CHAINS TILE_NETLIST TILE_CHAINS" >&2
  exit 1
}

[ $# -ge 2 ] || usage
work=$1
level=$2
shift 2

case $level in
  tile)
    [ $# -eq 2 ] || usage
    netlists=$1
    options="+chains=$2"
    ;;
  top)
    [ $# -eq 4 ] || usage
    netlists="$1 $3"
    options="-DSCAN_SHIFT_TOP +chains=$2 +tile_chains=$4"
    ;;
  *)
    usage
    ;;
esac

for file in "$@" tests/scan_shift_tb.sv; do
  if [ ! -s "$file" ]; then
    echo "scan shift: $file is missing or empty" >&2
    exit 1
  fi
done
mkdir -p "$work"

# the kit ships cell models in regular vt only, so copies under the lvt and slvt names are made for the run.
# flip-flop and latch outputs get 20 ps there, because in a zero-delay clock tree a stage could otherwise take
# the new value of the stage before it in the same edge
cells=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/verilog/stdcell
for flavour in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' \
    "$cells"/asap7sc7p5t_*_RVT_*.v > "$work/cells_$flavour.v"
done
if [ "$(grep -c 'buf #0.02' "$work/cells_L.v")" -eq 0 ]; then
  echo "scan shift: no flip-flop output found in the cell models of $cells" >&2
  exit 1
fi

printf '%s\n' $netlists tests/scan_shift_tb.sv > "$work/files.f"
log=$work/scan_shift.log
status=0
timeout "${SCAN_SHIFT_TIMEOUT:-600}" poppy sim -f "$work/files.f" -v "$work/cells_L.v" -v "$work/cells_SL.v" \
  --timescale 1ns/1ps -nospecify --threads "${THREADS:-1}" --top scan_shift_tb --seed 1 $options \
  > "$log" 2>&1 || status=$?

if [ $status -eq 124 ]; then
  echo "scan shift: timed out after ${SCAN_SHIFT_TIMEOUT:-600} s, see $log" >&2
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'SCAN SHIFT PASS' "$log"; then
  grep -h 'FAIL' "$log" | head -40 | grep . || tail -20 "$log"
  echo "scan shift: failed, see $log" >&2
  exit 1
fi
grep -h 'SCAN SHIFT PASS' "$log"

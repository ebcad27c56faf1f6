#!/bin/sh
# four-state simulation of the top from reset, which fails on any unknown control output once reset has acted
set -eu
cd "$(dirname "$0")/.."

work=${1:-build/xcheck}
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mlse_top.json"))["files"]))')
exec tools/xcheck.sh "$work" $files tests/xcheck_tb.sv

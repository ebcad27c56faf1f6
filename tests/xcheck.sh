#!/bin/sh
# four-state simulation of the top from reset, which fails on any unknown control output once reset has acted
set -eu
cd "$(dirname "$0")/.."

work=${1:-build/xcheck}
design=${2:-designs/mlse_top.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
exec tools/xcheck.sh "$work" $files tests/xcheck_tb.sv

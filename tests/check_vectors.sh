#!/bin/sh
# fails when tests/cases is not what the model writes from the current specification
set -eu
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
log=$(mktemp)
trap 'rm -rf "$scratch" "$log"' EXIT

if ! python3 model/generate.py --out "$scratch" > "$log" 2>&1; then
  cat "$log"
  echo "check_vectors: the generator failed" >&2
  exit 1
fi

if ! diff -r -q tests/cases "$scratch"; then
  echo "check_vectors: tests/cases differs from the generator's output, run python3 model/generate.py" >&2
  exit 1
fi
echo "check_vectors: tests/cases matches the generator"

#!/bin/sh
# fails when a folder of vectors is not what the model writes from the current specification
set -eu
cd "$(dirname "$0")/.."

# every folder that the generator writes, with its clk period
sets="tests/cases 1.176
tests/cases/grade_950 1.052"

scratch=$(mktemp -d)
log=$(mktemp)
trap 'rm -rf "$scratch" "$log"' EXIT

status=0
while read -r folder period; do
  if ! python3 model/generate.py --clk-ns "$period" --out "$scratch/$folder" > "$log" 2>&1; then
    cat "$log"
    echo "check_vectors: the generator failed at $period ns" >&2
    exit 1
  fi

  # a set inside this folder is compared on its own
  nested=""
  for other in $(echo "$sets" | cut -d' ' -f1); do
    case "$other" in
      "$folder"/*) nested="$nested -x ${other#"$folder"/}" ;;
    esac
  done

  if ! diff -r -q $nested "$folder" "$scratch/$folder"; then
    echo "check_vectors: $folder differs from the generator's output at $period ns," \
      "run python3 model/generate.py --clk-ns $period --out $folder" >&2
    status=1
  fi
done <<EOF
$sets
EOF

if [ "$status" -ne 0 ]; then
  exit 1
fi
echo "check_vectors: every folder of vectors matches the generator"

#!/bin/sh
# usage: tests/spare_faults.sh WORKDIR LEVEL DEF NETLIST CONFIG LEF... (paths from the repository root or absolute).
# the spare and floorplan checks pass a routed spare layout and fail bad copies of it, which go to WORKDIR. CONFIG
# holds the spare settings; the floorplan check reads flow/mlse_LEVEL/config.tcl, as its targets do
set -eu
cd "$(dirname "$0")/.."

if [ $# -lt 6 ]; then
  echo "usage: tests/spare_faults.sh WORKDIR LEVEL DEF NETLIST CONFIG LEF..." >&2
  exit 1
fi
work=$1 level=$2 def=$3 netlist=$4 config=$5
shift 5
case "$level" in
  tile) layers=M2-M6 ;;
  top) layers=M2-M7 ;;
  *) echo "spare_faults: unknown level $level" >&2; exit 1 ;;
esac
for file in "$def" "$netlist" "$config" "$@"; do
  [ -f "$file" ] || { echo "spare_faults: no file $file" >&2; exit 1; }
done

# the bad copies stay out of the source tree, wherever links lead
root=$(pwd -P)
parent=$work rest=
while [ ! -d "$parent" ]; do
  rest=/$(basename "$parent")$rest
  parent=$(dirname "$parent")
done
case "$(cd -P "$parent" && pwd -P)$rest/" in
  "$root"/*) echo "spare_faults: $work is in the source tree" >&2; exit 1 ;;
esac
mkdir -p "$work"

die() {
  echo "spare_faults: cannot make case $1: $2" >&2
  exit 1
}

# a literal text's first place in a file, replaced, into a new file; fails when the text is not there
swap() {
  python3 -c 'import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit(f"{old!r} is not in {source}")
open(target, "w").write(text.replace(old, new, 1))' "$@"
}

spares() {
  layout=$1
  shift
  python3 scripts/check_spares.py "$level" "$layout" --lef "$@" --config "$config"
}

floorplan() {
  cells=$1
  shift
  python3 scripts/check_floorplan.py "$level" "$def" --netlist "$cells" --stage final --lef "$@" \
    --signal-layers "$layers" --config "flow/mlse_$level/config.tcl"
}

# case name, expected PASS or FAIL, the text a FAIL must print, the check and its input
failures=0
check() {
  name=$1 expected=$2 reason=$3 run=$4 input=$5
  shift 5
  if $run "$input" "$@" > "$work/$name.log" 2>&1; then
    seen=PASS
  elif grep -qF -- "$reason" "$work/$name.log"; then
    seen=FAIL
  else
    seen="FAIL without '$reason'"
  fi
  if [ "$expected" = PASS ] && ! tail -1 "$work/$name.log" | grep -q " PASS $level:"; then
    seen="$seen, no PASS line"
  fi
  printf '%-24s expected %-4s seen %s\n' "$name" "$expected" "$seen"
  [ "$seen" = "$expected" ] || failures=$((failures + 1))
}

check good_spares PASS "" spares "$def" "$@"
check good_floorplan PASS "" floorplan "$netlist" "$@"

# a spare inverter or buffer, whose pins are A and Y, and a design net that starts on its own line
spare=$(awk '/^COMPONENTS / {c = 1} /^END COMPONENTS/ {exit} c && $1 == "-" && $2 ~ /^spare_[0-9][0-9]+_[0-9]+$/ \
  && $3 ~ /^(INV|BUF)/ {print $2; exit}' "$def")
[ -n "$spare" ] || die a "no spare inverter or buffer in $def"
net=$(awk '/^NETS / {n = 1; next} /^END NETS/ {exit} n && $1 == "-" && $2 ~ /^[A-Za-z0-9_]+$/ && $2 !~ /^spare_/ \
  && $3 == "(" && $4 !~ /^spare_/ {print $2; exit}' "$def")
[ -n "$net" ] || die a "no design net in $def"

swap "$def" "$work/output_joined.def" "- $net (" "- $net ( $spare Y ) (" || die a "$net"
check output_joined FAIL "$spare Y is on $net with" spares "$work/output_joined.def" "$@"

swap "$def" "$work/input_moved.tmp" "( $spare A )" "" || die b "$spare A is on no net"
swap "$work/input_moved.tmp" "$work/input_moved.def" "- $net (" "- $net ( $spare A ) (" || die b "$net"
rm "$work/input_moved.tmp"
check input_moved FAIL "$spare A is on $net, driven by" spares "$work/input_moved.def" "$@"

# the group nearest the worst cell goes, with every net that touches it
group=$(sed -n 's/^.* the worst [0-9.]* um from group \([0-9]*\) at .*$/\1/p' "$work/good_spares.log")
[ -n "$group" ] || die c "the good run names no group nearest the worst cell"
awk -v prefix="spare_${group}_" '
  /^COMPONENTS / {c = 1} /^END COMPONENTS/ {c = 0}
  /^NETS / {n = 1; print; next} /^END NETS/ {n = 0}
  c && $1 == "-" && index($2, prefix) == 1 {cells++; next}
  n {
    held = held $0 "\n"
    if (index($0, "( " prefix)) touched = 1
    if ($NF == ";") { if (touched) nets++; else printf "%s", held; held = ""; touched = 0 }
    next
  }
  {print}
  END {if (!cells || !nets) exit 1}' "$def" > "$work/group_removed.def" || die c "group $group is not in $def"
check group_removed FAIL "um from the nearest group" spares "$work/group_removed.def" "$@"

# kind 1 of the first group goes, with its connections
kind=$(awk '/^COMPONENTS / {c = 1} /^END COMPONENTS/ {exit} c && $1 == "-" && $2 ~ /^spare_[0-9][0-9]+_1$/ \
  {print $2; exit}' "$def")
[ -n "$kind" ] || die d "no spare of kind 1 in $def"
awk -v name="$kind" '
  /^COMPONENTS / {c = 1} /^END COMPONENTS/ {c = 0}
  c && $1 == "-" && $2 == name {cells++; next}
  {print}
  END {if (cells != 1) exit 1}' "$def" > "$work/kind_missing.tmp" || die d "$kind"
sed "s/( $kind [^ ]* )//g" "$work/kind_missing.tmp" > "$work/kind_missing.def"
rm "$work/kind_missing.tmp"
group=${kind%_1}
check kind_missing FAIL "group ${group#spare_} lacks $kind" spares "$work/kind_missing.def" "$@"

# a spare flip-flop that loses its prefix, and a chained flip-flop whose scan input is cut
flop=$(awk '$1 ~ /^SDF/ && $2 ~ /^spare_[0-9][0-9]+_[0-9]+$/ && $3 ~ /^\(/ {print $2; exit}' "$netlist")
[ -n "$flop" ] || die e "no spare flip-flop in $netlist"
lost=lost_${flop#spare_}
swap "$netlist" "$work/spare_renamed.v" " $flop (" " $lost (" || die e "$flop"
check spare_renamed FAIL "scan flip-flops are on no chain, such as $lost" floorplan "$work/spare_renamed.v" "$@"

awk '
  !done && !inside && $1 ~ /^SDF/ && $2 !~ /^\\?spare_/ {inside = 1; name = $2}
  inside && sub(/\.SI\([^)]*\)/, ".SI(cut_scan_link)") {inside = 0; done = 1; print name > "/dev/stderr"}
  {print}
  END {if (!done) exit 1}' "$netlist" > "$work/chain_cut.v" 2> "$work/chain_cut.name" || die e "no chained flip-flop"
check chain_cut FAIL "scan flip-flops are on no chain" floorplan "$work/chain_cut.v" "$@"

if [ "$failures" -ne 0 ]; then
  echo "spare_faults: $failures cases not as expected" >&2
  exit 1
fi
echo "spare_faults: $level: every bad copy fails its check and the good layout passes"

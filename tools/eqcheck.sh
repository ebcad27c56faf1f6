#!/bin/sh
set -eu

netlist=$1
stages=$2
work=$(realpath -m "$3")
tools=$(realpath "$(dirname "$0")")
clocks=${CLOCKS:-clk}
scan_outputs=${SCAN_OUTPUTS:-}

rm -rf "$work"
mkdir -p "$work/in"

# the reference, without the outputs that scan has rewired
options=""
for include in ${RTL_INCLUDES:-}; do
  options="$options -I $include"
done
for lib in $LIB_FILES; do
  options="$options --lib $lib"
done
for port in $scan_outputs; do
  options="$options --remove-port $port"
done
gatesyn ref --top "$DESIGN_NAME" $options -o "$work/in/reference.v" --findings "$work/in/reference.findings" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# the netlist keeps those outputs as plain wires
python3 - "$netlist" "$work/in/netlist.v" $scan_outputs <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(');') + 2
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r'\b%s\b\s*,\s*' % port, '', header, count=1)
    header = re.sub(r',\s*\b%s\b(\s*\))' % port, r'\1', header, count=1)
    body = re.sub(r'\boutput(\s+\[[^\]]+\])?\s+%s\s*;' % port, lambda m: 'wire%s %s;' % (m.group(1) or '', port), body, count=1)
open(target, 'w').write(header + body)
PYTHON

cp -r "$stages" "$work/in/stages"

# an x of the rtl may take any value where the reference says that the rtl leaves it open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

liberty=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
sed -e "s|@TOP@|$DESIGN_NAME|g" -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CLOCKS@|$clock_list|" -e "s|@RESET@|$RESET|" -e "s|@RESET_CYCLES@|${RESET_CYCLES:-8}|" \
  -e "s|@THREADS@|${NUM_CORES:-1}|" "$tools/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
exit $status

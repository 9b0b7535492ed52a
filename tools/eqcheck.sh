#!/bin/bash
# Usage: eqcheck.sh WORKDIR TOP NETLIST STAGES "LIBS" "CLOCKS" "CONSTANTS" "REMOVED_PORTS" RTL...
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$1 top=$2 netlist=$3 stages=$4 libs=$5 clocks=$6 constants=$7 removed=$8
shift 8

# The checker refuses paths through links and inputs in its working folder, so it runs
# in the resolved folder with its inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

lib_flags=()
for lib in $libs; do lib_flags+=(--lib "$lib"); done
port_flags=()
for port in $removed; do port_flags+=(--remove-port "$port"); done
gatesyn ref --top "$top" "${lib_flags[@]}" "${port_flags[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# The scan outputs leave the netlist's port list and stay as plain wires
python3 - "$netlist" "$work/in/netlist.v" $removed <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + ','.join(
        p for p in m.group(2).split(',') if p.strip() != port) + ');', text, count=1)
    text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+' + port + r'\s*;', lambda m: 'wire' + (m.group(1) or '') + ' ' + port + ';', text)
open(target, 'w').write(text)
PY

quote() { local out="" item; for item in $1; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|$(quote "$libs")|" \
    -e "s|@CLOCKS@|$(quote "$clocks")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@WALL@|${EQCHECK_WALL:-3600}|" \
    -e "s|@THREADS@|${EQCHECK_THREADS:-4}|" \
    "$here/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml

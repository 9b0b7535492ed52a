#!/bin/bash
# Usage: eqcheck_rtl.sh WORKDIR UNIT BASE_COMMIT "CLOCKS" "RESETS" FILE...
# An empty BASE_COMMIT takes the golden from the working tree.
set -euo pipefail
work=$1 unit=$2 base=$3 clocks=$4 resets=$5
shift 5
root=$(pwd)
libs=("$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ${EQCHECK_MACRO_LIBS:-})
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
for parameter in ${EQCHECK_PARAMETERS:-}; do lib_flags+=(-G "$parameter"); done

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/golden" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/golden"

# FILE... are paths in the repository. A copy of the same name in EQCHECK_CANDIDATE_DIR
# stands in for the candidate's file, which is how the bad run breaks a unit.
golden=()
candidate=()
for file in "$@"; do
  name=$(basename "$file")
  if [ -n "${EQCHECK_CANDIDATE_DIR:-}" ] && [ -f "$EQCHECK_CANDIDATE_DIR/$name" ]; then
    candidate+=("$(realpath "$EQCHECK_CANDIDATE_DIR/$name")")
  else
    candidate+=("$root/$file")
  fi
  if [ -n "$base" ]; then
    git -C "$root" show "$base:$file" > "$work/golden/$name"
  else
    cp "$root/$file" "$work/golden/$name"
  fi
  golden+=("$work/golden/$name")
done

# A clock gate's test enable is a new input of the unit; the golden gets it unread
python3 - "$work/golden/$unit.v" "$unit" "${candidate[@]}" <<'PY'
import re, sys
golden, unit, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
def header(text):
    return re.search(r'\bmodule\s+' + unit + r'\b[^;]*?\)\s*;', text, re.S)
new = [open(s).read() for s in sources if re.search(r'\bmodule\s+' + unit + r'\b', open(s).read())]
if not new:
    sys.exit('no module ' + unit + ' in the candidate files')
text = open(golden).read()
m = header(text)
if m is None:
    sys.exit('no module ' + unit + ' in the golden')
if re.search(r'\binput\s+(wire\s+)?scan_en\b', header(new[0]).group(0)) and 'scan_en' not in m.group(0):
    body = re.sub(r'(\n\s*)(input\b)', r'\1input scan_en,\1\2', m.group(0), count=1)
    text = text[:m.start()] + body + text[m.end():]
    open(golden, 'w').write(text)
    print('golden: unread input scan_en added to ' + unit)
PY

gatesyn ref --top "$unit" "${lib_flags[@]}" --findings "$work/in/golden.findings" \
  -o "$work/in/golden.v" "${golden[@]}" > "$work/ref.log" 2>&1
gatesyn --top "$unit" "${lib_flags[@]}" --threads "${EQCHECK_THREADS:-4}" --same-polarity \
  --stages "$work/in/stages" -o "$work/in/candidate.v" "${candidate[@]}" > "$work/synth.log" 2>&1

# Held inputs, scan_en low unless EQCHECK_CONSTANTS gives its own list (NAME=VALUE ...)
constants=""
for constant in ${EQCHECK_CONSTANTS:-scan_en=0}; do
  constants+="${constants:+, }${constant%%=*}: ${constant#*=}"
done

quote() { local out="" item; for item in $1; do out+="${out:+, }'$item'"; done; echo "$out"; }
asserted() { local out="" item; for item in $1; do out+="${out:+, }$item: 0"; done; echo "$out"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$(quote "${libs[*]}")]
mode: reset
reset: {$(asserted "$resets")}
reset_cycles: ${EQCHECK_RESET_CYCLES:-1}
golden_x: free
coarse_cells: true
clock: [$(quote "$clocks")]
constants: {$constants}
clock_gates: as_enables
control_rule: off
hints: ['in/stages']
budget_wall_s: ${EQCHECK_WALL:-900}
threads: ${EQCHECK_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml

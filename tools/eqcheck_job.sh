#!/bin/sh
# ============================================================================
# eqcheck_job.sh : writes an eqcheck job for a layout netlist
# ============================================================================

set -e

# Job folder, top, netlist, stages of synthesis, Liberty files, scan outputs,
# then the RTL files.
job=$1 top=$2 netlist=$3 hints=$4 libs=$5 scan_outputs=$6
shift 6

# The reference and the netlist copy lie one folder below the job, since
# eqcheck refuses inputs in its working folder.
mkdir -p "$job/in"
job=$(realpath "$job")
rm -rf "$job/in/hints"
cp -r "$(realpath "$hints")" "$job/in/hints"

# Reference
lib_flags=
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
port_flags=
for port in $scan_outputs; do
  port_flags="$port_flags --remove-port $port"
done
gatesyn ref --top "$top" -o "$job/in/ref.v" --findings "$job/findings.txt" \
  $lib_flags $port_flags "$@" > "$job/ref.log" 2>&1

# Netlist without its scan outputs
python3 - "$netlist" "$job/in/net.v" $scan_outputs <<'PYTHON'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
head_end = text.index(');', text.index('module')) + 2
head, body = text[:head_end], text[head_end:]
for port in ports:
    head = re.sub(r'(?<=[(,\s])%s\s*,\s*' % re.escape(port), '', head)
    head = re.sub(r',\s*%s\s*\)' % re.escape(port), ')', head)
    body = re.sub(r'^(\s*)output(\s.*?\b%s\s*;)' % re.escape(port), r'\1wire\2', body, flags=re.M)
open(target, 'w').write(head + body)
PYTHON

# Job
# An x that the RTL leaves open (a read past the end of an array of SLOTS
# entries) may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$job/findings.txt"; then
  golden_x=dont_care
fi
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$job/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 900
EOF

#!/bin/bash
# Usage: tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")

# eqcheck refuses paths through symbolic links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# REFERENCE
# The scan outputs are tied low in the RTL and carry the chains in the netlist, so both lose them.
gatesyn ref --top "$DESIGN_NAME" -G SORT_DEPTH="$SORT_DEPTH" \
  $(for lib in $LIB_FILES; do echo --lib "$lib"; done) \
  --remove-port scan_out --findings in/findings.txt \
  -o in/reference.v $VERILOG_FILES

# NETLIST
# Tap cells have no function, and the scan outputs go as in the reference.
python3 - "$netlist" in/netlist.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*TAPCELL_\w+\s+\S+\s*\([^;]*\);', '', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',\s*scan_out\b', '', m.group(2)) + ');', text, count=1, flags=re.S)
text = re.sub(r'\n\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;', '\n  wire \\1scan_out;', text)
open(sys.argv[2], 'w').write(text)
PY

cp -r "$stages" in/stages
cat > job.yaml <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(echo $LIB_FILES | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQUIV_BUDGET_S
YAML

# Only exit 0 is a proof: 1 is a difference and 2 is no answer.
eqcheck --config job.yaml

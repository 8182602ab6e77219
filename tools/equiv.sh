#!/bin/bash
set -euo pipefail
top=$1 netlist=$2 stages=$3 out=$4
shift 4

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in SIMPLE AO OA INVBUF; do
    libs+=("$(ls $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$(ls $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib | head -1)")
done
libs+=("$nldm/fakeram_256x128.lib" "$nldm/fakeram7_256x32.lib")

# eqcheck refuses a path through a link and inputs in its working folder
mkdir -p "$out/in"
root=$(pwd)
work=$(realpath "$out")
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --threads 4 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${@/#/$root/}"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^)]*)\)", lambda m: m[1] + re.sub(r",?\s*scan_out\b", "", m[2]) + ")", text, count=1)
text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"  wire \1scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(echo ${EQUIV_CLOCKS:-clk} | sed 's/ /, /g')]
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml

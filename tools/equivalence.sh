#!/bin/sh
# Equivalence of a placed netlist with its RTL
# usage: equivalence.sh TOP NETLIST STAGES WORK 'RTL FILES' 'LIBERTY FILES'
set -eu

top=$1
netlist=$2
stages=$3
work=$4
sources=$5
libraries=$6
reference=${REFERENCE:-gatesyn ref}

# The checker refuses paths through links and inputs in its own folder, so work in the real folder with inputs below it.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/stages" "$work/report.json"

echo "equivalence: reference of $top without the scan outputs"
lib_flags=""
for library in $libraries; do
  lib_flags="$lib_flags --lib $library"
done
$reference --top "$top" $lib_flags --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $sources > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

echo "equivalence: copy of $netlist without the scan outputs"
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = text.index("module " + top)
header_end = text.index(";", start)
header = text[start:header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,", "", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s*\[\s*7\s*:\s*0\s*\]\s*scan_out\s*;)", r"wire\1", body, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out port in " + source)
open(target, "w").write(text[:start] + header + body)
PYTHON
cp -r "$stages" "$work/in/stages"

budget=${EQUIVALENCE_BUDGET_S:-3600}
liberty=""
for library in $libraries; do
  liberty="$liberty'$library', "
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${NUM_CORES:-4}
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equivalence: checking $top (budget $budget s)"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) ;;
  1) echo "equivalence: FAIL, not equivalent, see $work/run.log"; exit 1 ;;
  *) echo "equivalence: FAIL, no verdict (exit $status), see $work/run.log"; exit 1 ;;
esac
echo "equivalence: PASS"

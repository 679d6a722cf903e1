#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -eo pipefail
top=$1
netlist=$2
rtl_list=$3
stages=$4
out=$5

# Work in the real folder, with the inputs one folder below, since eqcheck refuses links and inputs beside its job
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/in"
libs=($(realpath "$LIB_SLOW" $MACRO_LIBS))

# Write the RTL as the reference, without the scan outputs that only the layout drives
echo "equivalence: reference from the RTL"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    -o "$out/in/reference.v" --findings "$out/findings.txt" $(cat "$rtl_list") > "$out/reference.log" 2>&1 ||
    { tail -5 "$out/reference.log"; exit 1; }

# Copy the netlist without scan_out, whose chains the reference lacks
python3 - "$netlist" "$out/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$out/in/stages"

# Let an x of the RTL take any value where the reference has one (a read past an array's end, say)
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt"; then
    golden_x=dont_care
    echo "equivalence: the RTL has x values ($(grep -cE '^(x|undriven|full_case|parallel_case) ' "$out/findings.txt") findings), which may take any value"
fi

# Compare in functional mode with scan_en low, both clocks counted and tap cells set aside
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [clk_core, clk_host]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: [sky130_fd_sc_hd__tapvpwrvgnd_1]"
    echo "hints: ['in/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 1200"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$out/job.yaml"
echo "equivalence: checking $(basename "$netlist")"
cd "$out"

# Name the outcome in the project's words: equal, not equal, or undecided where the run gave no verdict
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ $status -eq 0 ]; then
    tail -3 run.log
    echo "equivalence: equal"
    exit 0
fi
tail -20 run.log
if grep -q 'Verdict: NOT-EQUIVALENT' run.log; then
    echo "equivalence: not equal"
else
    echo "equivalence: undecided (exit $status)"
fi
exit 1

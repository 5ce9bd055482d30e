#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL

set -euo pipefail
netlist=$(realpath "$1")
level=$LEVEL
tools_dir=$(dirname "$(realpath "$0")")

# Work in the real folder
# eqcheck refuses a path through a symbolic link, and inputs in the folder where it runs, so
# build/ is resolved and every input goes one folder down.
work=$(realpath -m "$RESULTS/equiv")
mkdir -p "$work/logs" "$work/inputs"
cd "$work"
rm -f verdict.txt report.json difference.vcd

# Slow corner libraries, SRAMs last
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in $SRAM_CELLS; do
  libraries+=("$lib_dir/$macro.lib")
done

# Clock ports of the level's constraints
clocks=$(sed -E -n 's/^\s*create_clock\s.*\[get_ports \{?\s*(\w+)\s*\}?\].*/\1/p' "$(dirname "$SDC_FILE")"/*.sdc | sort -u | xargs)
if [ -z "$clocks" ]; then
  echo "Error: no create_clock on a port in $(dirname "$SDC_FILE")"
  exit 1
fi
echo "Clocks: $clocks"

# Synthesize again with the inner stages
echo "Synthesizing $level with its stages"
rm -rf synth
SYNTH_OUT=$work/synth SYNTH_STAGES=$work/synth/stages gatesyn "$tools_dir/equiv_synth.tcl" "$level" > logs/synth.log 2>&1 ||
  { echo "Error: synthesis with stages failed; see $work/logs/synth.log"; exit 1; }
if ! cmp -s "synth/$level.v" "$RESULTS/synth/$level.v"; then
  echo "Warning: the stages belong to another netlist than synth/$level.v, so they may guide the search less"
fi

# Write the reference
# The RTL ties the scan outputs low and layout drives them from the chains, so they are left out.
echo "Writing the reference"
scan_outputs=(scan_out)
reference_options=(--top "$level" --threads "$THREADS" -y "$SYNTH_LIBRARY" --findings inputs/findings.txt -o inputs/reference.v)
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for block in $BLOCKS; do
  reference_options+=(--blackbox "$block")
done
for port in "${scan_outputs[@]}"; do
  reference_options+=(--remove-port "$port")
done
gatesyn ref "${reference_options[@]}" $SYNTH_RTL > logs/reference.log 2>&1 ||
  { echo "Error: the reference was not written; see $work/logs/reference.log"; exit 1; }

# List the values that the RTL leaves open
# golden_x stays free, so the netlist must agree whatever such a value holds; a difference that
# rests on one of these is mended in the RTL.
open_kinds='^(x|z|undriven|full_case|parallel_case) '
open_values=$(grep -c -E "$open_kinds" inputs/findings.txt || true)
echo "RTL values left open: $open_values"
grep -E "$open_kinds" inputs/findings.txt | head -20 || true

# Take the scan outputs off a copy of the netlist
echo "Copying the netlist without ${scan_outputs[*]}"
python3 "$tools_dir/remove_ports.py" "$netlist" "inputs/$level.v" "$level" "${scan_outputs[@]}"

# Write the job
# scan_en and test_mode are held low, as in the functional mode that the check covers: scan_en
# keeps the scan flops on their functional input, and test_mode high would force every clock gate
# open, so that the top's divider would pass each pulse of clk as axi_clk.
clock_list=$(printf "'%s', " $clocks)
library_list=$(printf "'%s', " "${libraries[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/$level.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0, test_mode: 0}
hints: ['synth/stages']
report_json: 'report.json'
trace_vcd: 'difference.vcd'
threads: $THREADS
budget_wall_s: 1200
EOF
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  echo "control_rule: off" >> job.yaml
fi

# Prove the netlist against the reference
echo "Checking $(basename "$netlist") against the RTL"
status=0
eqcheck --config job.yaml > logs/eqcheck.log 2>&1 || status=$?
sed -n -e 's/.*\] \(Found difference .*\)/\1/p' -e 's/.*\] diagnosis: \(.*\)/Diagnosis: \1/p' logs/eqcheck.log | head -20
verdict=$(grep -o 'Verdict: .*' logs/eqcheck.log | tail -1 || true)
echo "${verdict:-Error: eqcheck gave no verdict}"

# Pass on exit 0 with its verdict alone; no answer (2) fails like a difference
case $status in
  0)
    if [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
      echo "Error: eqcheck ended with 0 but without an equivalent verdict"
      exit 1
    fi
    echo "$verdict" > verdict.txt
    echo "Equivalent: $level"
    ;;
  1)
    echo "Error: $level is not equivalent to its RTL; see $work/report.json and difference.vcd"
    ;;
  2)
    echo "Error: eqcheck gave no answer for $level, which counts as a failure; see $work/report.json"
    ;;
  *)
    echo "Error: eqcheck could not check $level (exit $status); see $work/logs/eqcheck.log"
    ;;
esac
exit $status

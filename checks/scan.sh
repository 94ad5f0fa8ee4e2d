#!/usr/bin/env bash
# Scan shift simulation of a placed level
# Usage: scan.sh LEVEL DATABASE STITCH_REPORT OUTPUT_DIR [EDIT_TCL]

set -euo pipefail
level=$1
database=$2
report=$3
output_dir=$4
edit=${5:-}
max_length=${SCAN_MAX_LENGTH:-600}
mkdir -p "$output_dir"
start=$(date +%s)

fail() {
  echo "scan: FAIL $level, $1 ($(( $(date +%s) - start )) s)"
  exit 1
}

# Keep the stitching report of a finished placement
test -s "$database" || fail "no database $database"
test -s "$report" && grep -q "^== place runtime" "$report" || fail "$report is not the log of a finished placement"
grep "^Scan chains:" "$report" | tail -1 >"$output_dir/stitching.txt" || fail "no stitching report in $report"
echo "scan: stitching report: $(cat "$output_dir/stitching.txt")"

# Write the netlist and trace the chains
echo "scan: netlist and chains of $database, log in $output_dir/chains.log"
DATABASE=$database OUTPUT_DIR=$output_dir EDIT=$edit \
  ${OPENROAD:-openroad} -no_init -no_splash -exit checks/scan_chains.tcl >"$output_dir/chains.log" 2>&1 ||
  { tail -5 "$output_dir/chains.log"; fail "openroad could not write the netlist"; }
grep -E "^(scan|edit):" "$output_dir/chains.log" | grep -v "netlist in"

# Build the bench
# The kit's models switch in zero time, so behind a clock tree a flop could take
# its neighbour's new value in the same edge. The clocked cells' outputs change
# 10 ps after the edge instead.
models=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
${PYTHON:-python3} checks/cell_map.py --models "${models[@]}" --output "$output_dir/cells.v" --clock-to-output 0.01 \
  "$output_dir/netlist.v" | sed 's/^cell_map/scan/'
${PYTHON:-python3} checks/scan_shift.py bench --chains "$output_dir/chains.tsv" --netlist "$output_dir/netlist.v" \
  --top "$level" --output-dir "$output_dir" || fail "no bench"

libraries=()
for model in "${models[@]}" "$output_dir/cells.v"; do
  libraries+=(-l "$model")
done
echo "scan: compiling with Icarus, log in $output_dir/compile.log"
iverilog -g2012 -s scan_tb -o "$output_dir/scan.vvp" "$output_dir/scan_tb.sv" "$output_dir/netlist.v" \
  "$output_dir/blocks.v" "${libraries[@]}" >"$output_dir/compile.log" 2>&1 ||
  { grep -E "error" "$output_dir/compile.log" | head; fail "the netlist does not compile"; }

# Shift and compare
echo "scan: shifting, log in $output_dir/sim.log"
rm -f "$output_dir/shift.out"
vvp -n "$output_dir/scan.vvp" >"$output_dir/sim.log" 2>&1 || fail "the simulation stopped"
echo "scan: simulated in $(( $(date +%s) - start )) s"
${PYTHON:-python3} checks/scan_shift.py judge --chains "$output_dir/chains.tsv" --dump "$output_dir/shift.out" \
  --report "$output_dir/stitching.txt" --level "$level" --max-length "$max_length" || fail "see the findings above"
echo "scan: PASS $level ($(( $(date +%s) - start )) s)"

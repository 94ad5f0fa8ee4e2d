#!/usr/bin/env bash
# Four-state reset simulation of kpn_top
# Usage: xprop.sh LABEL OUTPUT_DIR SOURCE...

set -euo pipefail
label=$1
output_dir=$2
shift 2
mkdir -p "$output_dir"
start=$(date +%s)

# Take the kit's cell models as libraries, so that only the cells in use are elaborated
libraries=()
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  libraries+=(-l "$model")
done

echo "xprop: compiling $label from $# files, log in $output_dir/compile.log"
if ! iverilog -g2012 -s xprop_tb -o "$output_dir/xprop.vvp" checks/xprop_tb.sv "$@" "${libraries[@]}" \
    >"$output_dir/compile.log" 2>&1; then
  grep -E "error|syntax" "$output_dir/compile.log" | head -20
  echo "xprop: FAIL $label, Icarus could not compile it"
  exit 1
fi

# Report what Icarus accepts only in part
grep "sorry:" "$output_dir/compile.log" | grep -v "/platforms/asap7/" | sed -E 's/^([^:]+:[0-9]+): sorry: ([^(]*[^ (]).*/\2\t\1/' |
  sort -u | awk -F'\t' '{places[$1] = places[$1] (places[$1] == "" ? "" : ", ") $2}
    END {for (message in places) print "xprop: Icarus note, " message ": " places[message]}' || true

echo "xprop: simulating, log in $output_dir/sim.log"
vvp -n "$output_dir/xprop.vvp" >"$output_dir/sim.log" 2>&1 || true
grep "^xprop:" "$output_dir/sim.log" | grep -vE "^xprop: (PASS|FAIL)" || true
seconds=$(( $(date +%s) - start ))
if grep -q "^xprop: PASS" "$output_dir/sim.log"; then
  echo "xprop: PASS $label, no control output unknown after reset ($seconds s)"
  exit 0
fi
grep "^xprop: FAIL" "$output_dir/sim.log" || tail -5 "$output_dir/sim.log"
echo "xprop: FAIL $label ($seconds s)"
exit 1

#!/bin/sh
# Top-level unit test: build and run
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/top-rtl/unit}
clock_gate=${CLOCK_GATE:-$root/rtl/kpn_clock_gate.sv}
rtl=${RTL:-$root/rtl}
mkdir -p "$work"
cd "$root"

sources="$rtl/kpn_top_reset.sv $rtl/kpn_top_apb.sv $rtl/kpn_top_registers.sv $rtl/kpn_top_luma.sv $rtl/kpn_top_take.sv
  $rtl/kpn_top_features.sv $rtl/kpn_top_bank.sv $rtl/kpn_top_kernel_return.sv $rtl/kpn_sync.sv
  $rtl/kpn_sram_256x256.sv $clock_gate sim/fakeram7_256x256.v
  tests/unit/cells/ICGx1_ASAP7_75t_R.v tests/unit/cells/TIELOx1_ASAP7_75t_R.v"

echo "build the unit test"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module kpn_top_unit_tb -Mdir "$work/obj" $sources tests/unit/top/kpn_top_unit_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL"; exit 1; }

# Start every flop and memory from random values
status=0
for seed in 1 2 3; do
  echo "run seed $seed"
  "$work/obj/Vkpn_top_unit_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$work/run.log" 2>&1 || true
  cat "$work/run.log"
  grep -qx PASS "$work/run.log" || status=1
done

if [ $status -eq 0 ]; then echo "PASS"; else echo "FAIL"; fi
exit $status

#!/bin/sh
# Application partition unit test: lint, build and run
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/app-rtl/unit}
mkdir -p "$work"
cd "$root"

sources="rtl/kpn_app.sv rtl/kpn_app_luma.sv rtl/kpn_app_window.sv rtl/kpn_app_fetch.sv
  rtl/kpn_app_kernel_fifo.sv rtl/kpn_app_multiplier.sv rtl/kpn_app_adder.sv rtl/kpn_app_clamp.sv
  rtl/kpn_sram_256x64.sv rtl/kpn_clock_gate.sv sim/fakeram_256x64.v tests/unit/cells/ICGx1_ASAP7_75t_R.v"

echo "lint kpn_app"
verilator --lint-only -Wall --top-module kpn_app tests/unit/app/lint.vlt $sources

echo "build the unit test"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module kpn_app_unit_tb \
  -Mdir "$work/obj" $sources tests/unit/app/kpn_app_unit_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FAIL"; exit 1; }

# Run with the kernel advance the top guarantees, one clock less, and with a
# reset in mid-traffic
status=0
for args in "+seed=1 +advance=3" "+seed=7 +advance=3" "+seed=3 +advance=2" "+seed=5 +advance=3 +reset_at=9000"; do
  echo "run $args"
  "$work/obj/Vkpn_app_unit_tb" $args > "$work/run.log" 2>&1 || true
  grep -v '^- ' "$work/run.log"
  grep -qx PASS "$work/run.log" || status=1
done

if [ $status -eq 0 ]; then echo "PASS"; else echo "FAIL"; fi
exit $status

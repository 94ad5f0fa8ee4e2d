#!/bin/sh
# Build and run the generator unit tests with Verilator.
# RTL selects another copy of the sources, BUILD another build directory.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/gen-rtl/unit}
here=$root/tests/unit/gen

softmax_sources="$rtl/kpn_gen_softmax.sv $rtl/kpn_gen_maximum.sv $rtl/kpn_gen_exponent.sv
  $rtl/kpn_gen_reciprocal.sv $rtl/kpn_gen_normalize.sv $rtl/kpn_gen_residual.sv
  $rtl/kpn_clock_gate.sv $here/../cells/ICGx1_ASAP7_75t_R.v"
tile_sources="$softmax_sources $rtl/kpn_gen.sv $rtl/kpn_gen_preset.sv $rtl/kpn_gen_projection.sv
  $rtl/kpn_sram_64x256.sv $root/sim/fakeram7_64x256.v"

status=0

# build NAME TOP SOURCES [verilator options]
build() {
  name=$1
  top=$2
  sources=$3
  shift 3
  echo "unit: building $name"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$name" "$@" \
    "$here/kpn_gen_reference.sv" "$here/${top}.sv" $sources > "$build/$name.build.log" 2>&1 ||
    { echo "unit: build of $name failed, see $build/$name.build.log"; exit 1; }
}

# run NAME TOP
run() {
  echo "unit: running $1"
  "$build/$1/V$2" | tee "$build/$1.log" | grep -v '^- ' || true
  grep -q '^PASS' "$build/$1.log" || status=1
}

mkdir -p "$build"
build softmax kpn_gen_softmax_tb "$softmax_sources"
build tile25 kpn_gen_tb "$tile_sources" -GMULTIPLIERS=25
build tile20 kpn_gen_tb "$tile_sources" -GMULTIPLIERS=20
run softmax kpn_gen_softmax_tb
run tile25 kpn_gen_tb
run tile20 kpn_gen_tb

if [ $status -eq 0 ]; then
  echo "PASS generator unit tests"
else
  echo "FAIL generator unit tests"
fi
exit $status

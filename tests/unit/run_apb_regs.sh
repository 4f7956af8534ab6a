#!/bin/sh
# usage: run_apb_regs.sh BUILD_DIR [RTL_DIR]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:?build folder}
rtl=${2:-$root/rtl}
mkdir -p "$build"
build=$(cd "$build" && pwd)

for rank in 2 4 6; do
  verilator --binary --timing -j 3 -Wall --top-module tb_slc_apb_regs -GRANK=$rank \
    --Mdir "$build/rank$rank" -o tb \
    "$root/tests/unit/tb_slc_apb_regs.sv" "$root/tests/unit/pixel_side_model.sv" \
    "$rtl/slc_apb.sv" "$rtl/slc_regs.sv"
  "$build/rank$rank/tb"
done

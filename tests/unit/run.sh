#!/usr/bin/env bash
# usage: tests/unit/run.sh UNIT|all [--corrupt] [--seed N]
set -euo pipefail

unit=$1
shift

if [ "$unit" = all ]; then
  for each in intake binning scale fit correction; do
    "$0" "$each" "$@"
  done
  exit 0
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/rtl_stream/$unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

case $unit in
  intake)     sources="rtl/slc_intake.sv" ;;
  binning)    sources="rtl/slc_intake.sv rtl/slc_binning.sv rtl/slc_sram_256x32.sv" ;;
  scale)      sources="rtl/slc_scale.sv" ;;
  fit)        sources="rtl/slc_fit.sv" ;;
  correction) sources="rtl/slc_intake.sv rtl/slc_correction.sv rtl/slc_sram_256x32.sv" ;;
  *)          echo "unknown unit $unit"; exit 2 ;;
esac

python3 "$root/tests/unit/stream_cases.py" "$unit" "$work/case" "$@"

cd "$root"
verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module "tb_slc_$unit" --Mdir "$work/obj" -o sim \
  tests/unit/lint.vlt $sources "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "tests/unit/tb_slc_$unit.sv" > "$work/build.log"
"$work/obj/sim" +case="$work/case" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"

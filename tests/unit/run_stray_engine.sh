#!/bin/sh
# stray-row engine benches in the simulator; usage: run_stray_engine.sh BENCH [plusargs], RANK from the environment
set -e
bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/rtl_engine
tag=$bench${RANK:+_$RANK}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 3 --threads 1 -O3 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  ${RANK:+-GRANK=$RANK} --top-module "$bench" -Mdir "$build/obj_$tag" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/models/sg13g2_cells.sv" \
  "$root/rtl/slc_sram_512x64.sv" "$root/rtl/slc_clock_gate.sv" "$root/rtl/slc_line_buffer.sv" \
  "$root/rtl/slc_column_lane.sv" "$root/rtl/slc_row_engine.sv" "$root/rtl/slc_sequencer.sv" \
  "$root/rtl/slc_stray_engine.sv" "$root/tests/unit/$bench.sv" > "$build/$tag.build.log" 2>&1 || {
  cat "$build/$tag.build.log"
  exit 1
}

"$build/obj_$tag/V$bench" "$@" > "$build/$tag.log"
cat "$build/$tag.log"
grep -q '^PASS' "$build/$tag.log"

#!/bin/sh
# stray-row engine benches in the simulator; usage: run_stray_engine.sh BENCH [plusargs], with RANK, and the
# build and RTL folders in BUILD_DIR and RTL_DIR, from the environment
set -e
bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_engine}
rtl=${RTL_DIR:-$root/rtl}
tag=$bench${RANK:+_$RANK}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 3 --threads 1 -O3 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  ${RANK:+-GRANK=$RANK} --top-module "$bench" -Mdir "$build/obj_$tag" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/models/sg13g2_cells.sv" \
  "$rtl/slc_sram_512x64.sv" "$rtl/slc_clock_gate.sv" "$rtl/slc_line_buffer.sv" \
  "$rtl/slc_column_lane.sv" "$rtl/slc_row_engine.sv" "$rtl/slc_sequencer.sv" \
  "$rtl/slc_stray_engine.sv" "$root/tests/unit/$bench.sv" > "$build/$tag.build.log" 2>&1 || {
  cat "$build/$tag.build.log"
  exit 1
}

"$build/obj_$tag/V$bench" "$@" > "$build/$tag.log"
cat "$build/$tag.log"
grep -q '^PASS' "$build/$tag.log"

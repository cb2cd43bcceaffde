#!/bin/sh
# partition unit bench in verilator, from a random start state
# SEED picks the run, HEAP=model takes the heap's test model, BUILD is the build folder
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-/tmp/xcm_part_unit}
seed=${SEED:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

if [ -f "$root/rtl/timer_heap.v" ] && [ "${HEAP:-rtl}" != model ]; then
  heap="$root/rtl/timer_heap.v $(ls "$root"/rtl/heap_*.v 2>/dev/null | tr '\n' ' ')"
else
  heap="$here/timer_heap_model.sv"
fi

mkdir -p "$build"
verilator --binary --timing -j 4 -O1 \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  +define+FUNCTIONAL \
  --top-module tb_xcm_part -Mdir "$build" -o sim \
  "$here/tb_xcm_part.sv" \
  "$root"/rtl/xcm_part.v "$root"/rtl/part_ctrl.v "$root"/rtl/part_hash.v "$root"/rtl/part_bist.v \
  "$root"/rtl/part_rsp_queue.v "$root"/rtl/cuckoo_table.v "$root"/rtl/cuckoo_stash.v \
  "$root"/rtl/cuckoo_walker.v "$root"/rtl/handle_alloc.v "$root"/rtl/handle_state.v \
  "$root"/rtl/sram_256x64.v "$root"/rtl/sram_256x16.v "$root"/rtl/sram_512x16.v "$root"/rtl/sram_64x64.v "$root"/rtl/clock_gate.v \
  $heap \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  > "$build/build.log" 2>&1 || { grep -A3 "%Error" "$build/build.log" | head -60; exit 1; }

"$build/sim" +verilator+rand+reset+2 +verilator+seed+"$seed"

#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-/tmp/xcm_top_unit}
mkdir -p "$out"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  --assert --top-module tb_xcm_top -Mdir "$out/obj" \
  "$rtl/sync_2ff.v" "$rtl/reset_sync.v" \
  "$rtl/two_entry_queue.v" "$rtl/rr_arbiter.v" \
  "$rtl/port_queue.v" "$rtl/req_xbar.v" "$rtl/rsp_xbar.v" \
  "$rtl/expiry_merge.v" "$rtl/reg_ring.v" "$rtl/reg_file.v" \
  "$rtl/jtag_tap.v" "$rtl/bist_seq.v" "$rtl/xcm_top.v" \
  "$here/xcm_part_model.sv" "$here/tb_xcm_top.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}
"$out/obj/Vtb_xcm_top" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"

PDK_ROOT ?= /opt/pdk
SEEDS    ?= 1 2 3
OUT      ?= /tmp/timer_heap_unit

HERE  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
RTL   ?= $(abspath $(HERE)../../../rtl)
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

SOURCES := \
  $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CELLS)/sg13g2_udp.v \
  $(CELLS)/sg13g2_stdcell.v \
  $(RTL)/clock_gate.v \
  $(RTL)/sram_64x64.v \
  $(RTL)/sram_256x64.v \
  $(RTL)/heap_earlier.v \
  $(RTL)/heap_level.v \
  $(RTL)/heap_level6.v \
  $(RTL)/heap_memory.v \
  $(RTL)/timer_heap.v \
  $(HERE)tb_timer_heap.sv

.PHONY: run build clean

run: build
	@for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(OUT)/obj/Vtb_timer_heap +verilator+seed+$$seed +verilator+rand+reset+2 > $(OUT)/run_$$seed.log 2>&1; \
	  status=$$?; \
	  tail -n 12 $(OUT)/run_$$seed.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  grep -q '^timer_heap: [0-9]* passed, 0 failed$$' $(OUT)/run_$$seed.log || exit 1; \
	done

build: $(OUT)/obj/Vtb_timer_heap

$(OUT)/obj/Vtb_timer_heap: $(SOURCES)
	@mkdir -p $(OUT)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style --top-module tb_timer_heap -MAKEFLAGS OPT_FAST=-O1 \
	  -Mdir $(OUT)/obj $(SOURCES) > $(OUT)/build.log 2>&1 || { cat $(OUT)/build.log; exit 1; }

clean:
	rm -rf $(OUT)

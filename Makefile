SHELL := /bin/bash
LEVELS := xcm_part xcm_top

include tools/tools.mk
-include flow/flow.mk

SIGNOFF ?= signoff
DESIGN_JSON ?= design.json

# rtl and constraints of each level
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)
DESIGN_JSON_xcm_part = $(firstword $(wildcard designs/xcm_part.json) $(DESIGN_JSON))
DESIGN_JSON_xcm_top = $(DESIGN_JSON)

$(foreach level,$(LEVELS),$(eval RTL_FILES_$(level) = $$(call design_list,$$(DESIGN_JSON_$(level)),files)))
$(foreach level,$(LEVELS),$(eval RTL_INCLUDE_$(level) = $$(call design_list,$$(DESIGN_JSON_$(level)),inc)))
$(foreach level,$(LEVELS),$(eval SDC_$(level) = constraints/$(level)/func.sdc))

# the partition with its memories, the top with the partition as a block
PART_VIEWS ?= $(BUILD)/xcm_part/views
SYNTH_LIBS_xcm_part = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIBS_SLOW)
SYNTH_LEFS_xcm_part = $(KIT_SRAM_LEFS)
SYNTH_LIBS_xcm_top = $(KIT_CELL_LIB_SLOW) $(wildcard $(PART_VIEWS)/xcm_part_slow.lib)
SYNTH_LEFS_xcm_top = $(wildcard $(PART_VIEWS)/xcm_part.lef)
SYNTH_BLACKBOX_xcm_top = xcm_part

# equivalence of the last netlist of the flow
# scan outputs, and the partitions' scan inputs at the top, are compared only before the chains are stitched.
EQUIV_NETLIST_xcm_part ?= $(BUILD)/xcm_part/placed.v
EQUIV_NETLIST_xcm_top ?= $(BUILD)/xcm_top/placed.v
NETLIST_LEFS_xcm_top = $(PART_VIEWS)/xcm_part.lef
EQUIV_MACRO_LIBS_xcm_part = $(KIT_SRAM_LIBS_SLOW)
$(foreach level,$(LEVELS),$(eval EQUIV_DROP_$(level) = $$(if $$(filter %/synth.v,$$(EQUIV_NETLIST_$(level))),,$$(EQUIV_SCAN_PORTS))))
EQUIV_TIE_xcm_top = $(if $(filter %/synth.v,$(EQUIV_NETLIST_xcm_top)),,$(EQUIV_SCAN_BOX_PINS))

.PHONY: all synth equiv ci lock $(foreach level,$(LEVELS),synth-$(level) bench-$(level) early-$(level))

all: synth

synth: $(foreach level,$(LEVELS),synth-$(level))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD)/%/synth.v

# sign-off steps
MUTANTS ?= 0
BENCH_CHECKS = lock,design,bench$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
bench_out_xcm_part = $(BUILD)/ci/part_bench
bench_out_xcm_top = $(BUILD)/ci/top_bench

lock:
	$(SIGNOFF) lock

$(foreach level,$(LEVELS),bench-$(level)): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(bench_out_$*)

$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/placed.odb
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/placed.def --out $(BUILD)/ci/$*_early

# continuous integration
# the benches run beside the flow; the partition's views are built before the top's synthesis, which reads them,
# so that later steps find the top up to date.
CI_BENCH_STEPS ?= lock $(foreach level,$(LEVELS),bench-$(level))
CI_FLOW_STEPS ?= synth-xcm_part place-xcm_part views-xcm_part synth-xcm_top place-xcm_top \
	$(foreach level,$(LEVELS),early-$(level)) check-layout $(if $(wildcard tests/test_check_layout.py),test-layout-check) \
	$(foreach level,$(LEVELS),equiv-$(level))

ci:
	@rm -rf $(BUILD)/ci
	@CI_OUT=$(BUILD)/ci bash .ci/steps "$(CI_BENCH_STEPS)" "$(CI_FLOW_STEPS)"

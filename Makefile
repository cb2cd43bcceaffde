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
# every file that the level's constraints source, for the stages that read them; the views' own is read by
# the view step alone
$(foreach level,$(LEVELS),$(eval SDC_SOURCES_$(level) = $$(filter-out %/views.sdc,$$(sort $$(wildcard constraints/$(level)/*.sdc)))))

# the partition with its memories, the top with the partition as a block
PART_VIEWS ?= $(BUILD)/xcm_part/views
SYNTH_LIBS_xcm_part = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIBS_SLOW)
SYNTH_LEFS_xcm_part = $(KIT_SRAM_LEFS)
SYNTH_LIBS_xcm_top = $(KIT_CELL_LIB_SLOW) $(wildcard $(PART_VIEWS)/xcm_part_slow.lib)
SYNTH_LEFS_xcm_top = $(wildcard $(PART_VIEWS)/xcm_part.lef)
SYNTH_BLACKBOX_xcm_top = xcm_part

# equivalence of the last netlist of the flow
# scan outputs, and the partitions' scan inputs at the top, are compared only before the chains are stitched.
EQUIV_NETLIST_xcm_part ?= $(BUILD)/xcm_part/final.v
EQUIV_NETLIST_xcm_top ?= $(BUILD)/xcm_top/final.v
NETLIST_LEFS_xcm_top = $(PART_VIEWS)/xcm_part.lef
EQUIV_MACRO_LIBS_xcm_part = $(KIT_SRAM_LIBS_SLOW)
$(foreach level,$(LEVELS),$(eval EQUIV_DROP_$(level) = $$(if $$(filter %/synth.v,$$(EQUIV_NETLIST_$(level))),,$$(EQUIV_SCAN_PORTS))))
EQUIV_TIE_xcm_top = $(if $(filter %/synth.v,$(EQUIV_NETLIST_xcm_top)),,$(EQUIV_SCAN_BOX_PINS))

.PHONY: all synth equiv ci lock signoff test-scripts flat-timing-ci $(foreach level,$(LEVELS),synth-$(level) bench-$(level) early-$(level) \
	routed-checks-$(level) signoff-$(level) whole-$(level) power-bist-$(level) ir-margin-$(level))

all: synth

synth: $(foreach level,$(LEVELS),synth-$(level))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

$(foreach level,$(LEVELS),synth-$(level)): synth-%: $(BUILD)/%/synth.v

# sign-off steps; MUTANTS=0 and COVERAGE=0 leave those checks out of a quick bench run
MUTANTS ?= 1
COVERAGE ?= 1
BENCH_CHECKS = lock,design,bench$(if $(filter 1,$(COVERAGE)),$(comma)coverage)$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
bench_out_xcm_part = $(BUILD)/ci/part_bench
bench_out_xcm_top = $(BUILD)/ci/top_bench

lock:
	$(SIGNOFF) lock

$(foreach level,$(LEVELS),bench-$(level)): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(BENCH_CHECKS) --out $(bench_out_$*)

$(foreach level,$(LEVELS),early-$(level)): early-%: $(BUILD)/%/placed.odb
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --early $(BUILD)/$*/placed.def --out $(BUILD)/ci/$*_early

# the routed layout against sign-off's constraint, macro, grid, routing and slack checks; misses that
# signoff/pending lists leave the verdict open, any other fails
ROUTED_CHECKS = lock,constrained,sdc,exceptions,macros,grid,routing,antenna,slack
$(foreach level,$(LEVELS),routed-checks-$(level)): routed-checks-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(ROUTED_CHECKS) --out $(BUILD)/ci/$*_routed

# every level from the RTL to GDS, the whole sign-off run of each, partition first, and the project's own checks
# SIGNOFF_JOBS sets the whole runs' parallel jobs apart from the layout's threads.
SIGNOFF_JOBS ?= $(THREADS)
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: $(BUILD)/%/final.def $(BUILD)/%/final.gds
	$(MAKE) whole-$*

# the whole run alone, on what is built; make signoff builds first, so that two makes never check the same stamps
$(foreach level,$(LEVELS),whole-$(level)): whole-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# power and drop once more with concurrent BIST as the workload, and the drop of the heavier at 1.25 times
$(foreach level,$(LEVELS),power-bist-$(level)): power-bist-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only power,ir -D power_run=test=bist --out $(BUILD)/signoff_bist/$*

$(foreach level,$(LEVELS),ir-margin-$(level)): ir-margin-%:
	$(PYTHON) scripts/ir_margin.py --limits signoff/$*.limits.toml $(BUILD)/signoff/$* $(BUILD)/signoff_bist/$*

# each supply tap's largest current at 1.25 times the heavier power, against its pin's width on TopMetal2
.PHONY: tap-currents-xcm_top
tap-currents-xcm_top:
	$(PYTHON) scripts/tap_currents.py --def $(BUILD)/xcm_top/final.def --tech-lef $(KIT_TECH_LEF) \
	  $(BUILD)/signoff/xcm_top $(BUILD)/signoff_bist/xcm_top

# The top's layout and the whole-chip checks run beside the partition's whole run, which they leave alone
# because they only read the partition's files. The top's whole run needs the partition's report.
.PHONY: signoff-beside
signoff-beside:
	$(MAKE) gds-xcm_top
	$(MAKE) -k check-layout gates equiv
	$(MAKE) -j 2 flat-timing

signoff:
	$(MAKE) gds-xcm_part views-xcm_part
	status=0; \
	$(MAKE) -k -j 3 whole-xcm_part power-bist-xcm_part signoff-beside || status=1; \
	$(MAKE) -k -j 2 whole-xcm_top power-bist-xcm_top || status=1; \
	$(MAKE) -k ir-margin-xcm_part ir-margin-xcm_top tap-currents-xcm_top || status=1; \
	exit $$status

# release: everything that make signoff does, the hand-off with its check and tests, then the release run of
# each level into a folder of its own, since the top's run reads the partition's whole run under build/signoff
$(foreach level,$(LEVELS),release-$(level)): release-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/release/$*

.PHONY: release $(foreach level,$(LEVELS),release-$(level))
release:
	status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) -k handoff handoff-check handoff-test || status=1; \
	$(MAKE) -k -j 2 release-xcm_part release-xcm_top || status=1; \
	exit $$status

flat-timing-ci:
	$(MAKE) -j 4 THREADS=1 flat-timing

# the project's own checks of reports, each against inputs that must fail
test-scripts:
	$(PYTHON) tests/test_ir_margin.py
	$(PYTHON) tests/test_tap_currents.py
	$(PYTHON) tests/test_flat_summary.py
	$(PYTHON) tests/test_gds_merge.py
	$(PYTHON) tests/test_report_excerpt.py

# continuous integration
# each level's bench runs in a lane of its own beside the flow, because the mutants take most of the time; the
# partition's views are built before the top's synthesis, which reads them, so that later steps find the top up to date.
CI_BENCH_STEPS ?= lock bench-xcm_top
CI_PART_BENCH_STEPS ?= bench-xcm_part bench-512
CI_FLOW_STEPS ?= synth-xcm_part place-xcm_part clock-xcm_part route-xcm_part views-xcm_part gds-xcm_part \
	synth-xcm_top place-xcm_top clock-xcm_top route-xcm_top gds-xcm_top \
	$(foreach level,$(LEVELS),early-$(level)) check-layout $(if $(wildcard tests/test_check_layout.py),test-layout-check) \
	$(foreach level,$(LEVELS),routed-checks-$(level) equiv-$(level)) gates flat-timing-ci test-scripts

ci:
	@rm -rf $(BUILD)/ci
	@CI_OUT=$(BUILD)/ci bash .ci/steps "$(CI_BENCH_STEPS)" "$(CI_PART_BENCH_STEPS)" "$(CI_FLOW_STEPS)"

# the testbench with every partition built for 512 exchanges, in the simulator
# Sign-off's bench runs the design at its own parameters, so this run stands beside it.
BENCH_512_TESTS ?= bist capacity
BENCH_512_OUT ?= $(BUILD)/bench_512
BENCH_512_SOURCES = $(RTL_FILES_xcm_top) $(GATES_BENCH) tests/cases/bench_512/exchanges_512.v

.PHONY: bench-512
bench-512:
	@$(foreach test,$(BENCH_512_TESTS),start=$$(date +%s); \
	  if $(call rtl_sim,xcm_tb exchanges_512,$(BENCH_512_SOURCES),+test=$(test) +exchanges=512,$(BENCH_512_OUT)/$(test).log,tb); \
	  then grep -E '^FIGURE' $(BENCH_512_OUT)/$(test).log; echo "$(test) at 512 exchanges: pass, $$(( $$(date +%s) - start )) s"; \
	  else grep -E '^(ERROR|BENCH)' $(BENCH_512_OUT)/$(test).log | head -n 10; echo "$(test) at 512 exchanges: FAIL, log $(BENCH_512_OUT)/$(test).log"; exit 1; fi;)

# gate-level checks of the whole chip
# GATES_STAGE=placed takes the placed netlists of both levels.
GATES_STAGE ?= final
GATES_TOP ?= $(BUILD)/xcm_top/$(GATES_STAGE).v
GATES_PART ?= $(BUILD)/xcm_part/$(GATES_STAGE).v
GATES_CHAINS ?= $(BUILD)/xcm_top/scan_chains.txt $(BUILD)/xcm_part/scan_chains.txt
GATES_OUT ?= $(BUILD)/gates/$(GATES_STAGE)
GATES_BENCH = model/xcm_model_pkg.sv tb/xcm_bench_pkg.sv tb/xcm_tb.sv
GATES_BIST_INCLUDE = tests/gates/bist tb
# memories whose model can hold a read data bit stuck for the BIST check
GATE_OWN_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GATE_OWN_MODELS = tb/sram_models.sv
chain_lengths = $(PYTHON) tests/gates/chain_lengths.py $(GATES_CHAINS)

# a check passes its netlists, with the bench's summary and the run time
define gates_expect_pass
	@start=$$(date +%s); status=0; $(1) || status=1; \
	grep -E '^(GATES|FIGURE|ERROR)' $(2) | head -n 20; \
	echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s, log $(2)"; exit $$status
endef

# a check fails a broken input, and for the reason given
define gates_expect_fail
	@start=$$(date +%s); \
	if $(1); then echo "$(notdir $(basename $(2))): passed a broken input"; exit 1; fi; \
	grep -qE '$(3)' $(2) || { tail -n 20 $(2); echo "$(notdir $(basename $(2))): failed, but not with '$(3)'"; exit 1; }; \
	grep -m 1 -E '$(3)' $(2); \
	echo "$(notdir $(basename $(2))): failed as it should, $$(( $$(date +%s) - start )) s"
endef

.PHONY: gates gates-scan gates-reset gates-bist gates-scan-fails gates-reset-fails gates-bist-fails gates-stuck-fails

gates: gates-scan-fails gates-reset-fails gates-bist-fails gates-stuck-fails gates-scan gates-reset gates-bist

gates-scan: $(GATES_TOP) $(GATES_PART) $(GATES_CHAINS)
	@mkdir -p $(GATES_OUT)
	$(chain_lengths) > $(GATES_OUT)/lengths.txt
	$(call gates_expect_pass,$(call gate_sim,scan_tb,$(GATES_TOP) $(GATES_PART) tests/gates/scan_tb.sv,$$(cat $(GATES_OUT)/lengths.txt),$(GATES_OUT)/scan.log),$(GATES_OUT)/scan.log)

gates-reset: $(GATES_TOP) $(GATES_PART)
	$(call gates_expect_pass,$(call gate_sim,reset_tb,$(GATES_TOP) $(GATES_PART) tests/gates/reset_tb.sv,,$(GATES_OUT)/reset.log),$(GATES_OUT)/reset.log)

gates-bist: $(GATES_TOP) $(GATES_PART)
	$(call gates_expect_pass,$(call gate_sim,xcm_tb,$(GATES_TOP) $(GATES_PART) $(GATES_BENCH),+test=bist,$(GATES_OUT)/bist.log,$(GATES_BIST_INCLUDE)),$(GATES_OUT)/bist.log)

# broken inputs: a flop left out of chain 7, a wrong length expected of chain 13, the core reset of u_part2
# disconnected, the handle-state memory's BIST write enable held low, and memory models whose stuck bits
# never reach the pins
GATES_BROKEN = $(GATES_OUT)/broken

gates-scan-fails: $(GATES_TOP) $(GATES_PART) $(GATES_CHAINS)
	@mkdir -p $(GATES_BROKEN)
	$(chain_lengths) > $(GATES_BROKEN)/lengths.txt
	$(chain_lengths) --expect 13=$$(( $$(sed -n '/^chain 13 /s/.* //p' $(word 1,$(GATES_CHAINS))) + 1 )) > $(GATES_BROKEN)/lengths_wrong.txt
	$(PYTHON) tests/gates/break_netlist.py $(GATES_TOP) $(GATES_BROKEN)/top_skip.v --move $$($(chain_lengths) --flop 7 100 | awk '{print $$1, "SCD", $$2, "SCD"}')
	$(call gates_expect_fail,$(call gate_sim,scan_tb,$(GATES_BROKEN)/top_skip.v $(GATES_PART) tests/gates/scan_tb.sv,$$(cat $(GATES_BROKEN)/lengths.txt),$(GATES_BROKEN)/scan_skip.log),$(GATES_BROKEN)/scan_skip.log,chain 7: [0-9]+ flops between scan_in and scan_out)
	$(call gates_expect_fail,$(call gate_sim,scan_tb,$(GATES_TOP) $(GATES_PART) tests/gates/scan_tb.sv,$$(cat $(GATES_BROKEN)/lengths_wrong.txt),$(GATES_BROKEN)/scan_length.log),$(GATES_BROKEN)/scan_length.log,chain 13: [0-9]+ flops between scan_in and scan_out)

gates-reset-fails: $(GATES_TOP) $(GATES_PART)
	@mkdir -p $(GATES_BROKEN)
	$(PYTHON) tests/gates/break_netlist.py $(GATES_TOP) $(GATES_BROKEN)/top_reset.v --tie u_part2 rst_n "1'b1"
	$(call gates_expect_fail,$(call gate_sim,reset_tb,$(GATES_BROKEN)/top_reset.v $(GATES_PART) tests/gates/reset_tb.sv,,$(GATES_BROKEN)/reset.log),$(GATES_BROKEN)/reset.log,partition outputs: )

gates-bist-fails: $(GATES_TOP) $(GATES_PART)
	@mkdir -p $(GATES_BROKEN)
	$(PYTHON) tests/gates/break_netlist.py $(GATES_PART) $(GATES_BROKEN)/part_bist.v --tie u_state.g_memory.u_sram.u_macro A_BIST_WEN "1'b0"
	$(call gates_expect_fail,$(call gate_sim,xcm_tb,$(GATES_TOP) $(GATES_BROKEN)/part_bist.v $(GATES_BENCH),+test=bist,$(GATES_BROKEN)/bist.log,$(GATES_BIST_INCLUDE)),$(GATES_BROKEN)/bist.log,BIST_RESULT of macro 4 reads 11)

gates-stuck-fails: GATE_OWN_MODELS = $(GATES_BROKEN)/sram_models.sv
gates-stuck-fails: $(GATES_TOP) $(GATES_PART)
	@mkdir -p $(GATES_BROKEN)
	sed -e 's/^  assign A_DOUT = core_dout .*;/  assign A_DOUT = core_dout;/' tb/sram_models.sv > $(GATES_BROKEN)/sram_models.sv
	! cmp -s tb/sram_models.sv $(GATES_BROKEN)/sram_models.sv
	$(call gates_expect_fail,$(call gate_sim,xcm_tb,$(GATES_TOP) $(GATES_PART) $(GATES_BENCH),+test=bist,$(GATES_BROKEN)/bist_stuck.log,$(GATES_BIST_INCLUDE)),$(GATES_BROKEN)/bist_stuck.log,BIST_RESULT of macro 2 reads 10$(comma) expected 11)

include scripts/handoff/handoff.mk

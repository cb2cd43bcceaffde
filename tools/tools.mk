# tools
THREADS ?= 4
SYNTH = gatesyn
PNR = laypnr
LAYOUT_HOOKS = tools/hooks/layout
SIM = poppy
SIM_FLAGS = --threads $(THREADS)
EQUIV = eqcheck
PYTHON ?= python3
BUILD ?= build

# kit views
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELL_LIB_SLOW ?= $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_TECH_LEF ?= $(KIT_PLATFORM)/lef/sg13g2_tech.lef
KIT_CELL_LEF ?= $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
KIT_SRAMS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist
KIT_SRAM_LIBS_SLOW ?= $(foreach m,$(KIT_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
KIT_SRAM_LEFS ?= $(foreach m,$(KIT_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)

# synthesis settings
# scan flops and delay cells are left to the layout steps, and pad cells would otherwise serve as buffers.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE ?= sg13g2_IOPad* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlygate*
SYNTH_TIE_HIGH ?= sg13g2_tiehi L_HI
SYNTH_TIE_LOW ?= sg13g2_tielo L_LO
SYNTH_KEEP_CELLS ?= sg13g2_slgcp_1
SYNTH_KEEP_HIERARCHY ?= 1
SYNTH_SDC_DIR ?= /opt/signoff
# fixed, like the layout's, so that a rerun gives the recorded netlists
SYNTH_THREADS := 8

# netlist to rtl equivalence
EQUIV_WALL_S ?= 1800
EQUIV_SCAN_PORTS ?= scan_out
EQUIV_SCAN_BOX_PINS ?= xcm_part/scan_in

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

.SECONDEXPANSION:

# synthesis of one level
$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v): $(BUILD)/%/synth.v: $(SYNTH_SCRIPT) tools/hooks/cell_counts.py $$(DESIGN_JSON_$$*) $$(RTL_FILES_$$*) $$(SYNTH_LIBS_$$*) $$(SDC_SOURCES_$$*)
	@test -n "$(RTL_FILES_$*)" || { echo "synthesis of $*: no RTL file list"; exit 1; }
	@test -f "$(SDC_$*)" || echo "synthesis of $*: no constraints at $(SDC_$*), building for area"
	rm -rf $(BUILD)/$*/synth_stages
	mkdir -p $(BUILD)/$*
	$(SYNTH) $(SYNTH_SCRIPT) \
	  top $* \
	  files "$(RTL_FILES_$*)" \
	  include "$(RTL_INCLUDE_$*)" \
	  blackbox "$(SYNTH_BLACKBOX_$*)" \
	  parameters "$(SYNTH_PARAMETERS_$*)" \
	  libs "$(SYNTH_LIBS_$*)" \
	  tech_lef "$(KIT_TECH_LEF)" \
	  lefs "$(KIT_CELL_LEF) $(SYNTH_LEFS_$*)" \
	  sdc "$(wildcard $(SDC_$*))" \
	  sdc_dir "$(SYNTH_SDC_DIR)" \
	  dont_use "$(SYNTH_DONT_USE)" \
	  tie_high "$(SYNTH_TIE_HIGH)" \
	  tie_low "$(SYNTH_TIE_LOW)" \
	  keep_cells "$(SYNTH_KEEP_CELLS)" \
	  keep_hierarchy $(SYNTH_KEEP_HIERARCHY) \
	  threads $(SYNTH_THREADS) \
	  stages $(BUILD)/$*/synth_stages \
	  registers $(BUILD)/$*/synth_registers.tsv \
	  out $(BUILD)/$*/synth.tmp.v \
	  > $(BUILD)/$*/synth.log 2>&1 || { tail -n 30 $(BUILD)/$*/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^cells|^registers|^area|^worst slack|^total negative|^cpu|^peak' $(BUILD)/$*/synth.log
	mv $(BUILD)/$*/synth.tmp.v $@
	$(PYTHON) tools/hooks/cell_counts.py $@ --top $* \
	  $(foreach lib,$(SYNTH_LIBS_$*),--lib $(lib)) -o $(BUILD)/$*/synth_counts.txt || { rm -f $@; exit 1; }

# netlist of a placed level, from its DEF
$(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.v): $(BUILD)/%/placed.v: $(BUILD)/%/placed.odb tools/hooks/write_netlist.tcl
	env TECH_LEF="$(KIT_TECH_LEF)" LEF_FILES="$(KIT_CELL_LEF) $(KIT_SRAM_LEFS) $(NETLIST_LEFS_$*)" \
	  DEF_FILE=$(BUILD)/$*/placed.def NETLIST_OUT=$@.tmp \
	  $(PNR) -no_init -no_splash -exit -threads $(THREADS) tools/hooks/write_netlist.tcl > $(BUILD)/$*/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/placed_netlist.log; exit 1; }
	mv $@.tmp $@

# netlist to rtl equivalence of one level
# the checker refuses links and inputs in its working folder, so it runs in the real path with its inputs in in/.
.PHONY: $(foreach level,$(LEVELS),equiv-$(level))
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%: $$(EQUIV_NETLIST_$$*) $$(RTL_FILES_$$*) tools/equiv/$$*.yaml tools/hooks/functional_copy.py
	rm -rf $(BUILD)/$*/equiv
	mkdir -p $(BUILD)/$*/equiv/in
	$(SYNTH) ref --top $* \
	  $(foreach box,$(SYNTH_BLACKBOX_$*),--blackbox $(box)) \
	  $(foreach dir,$(RTL_INCLUDE_$*),-I $(dir)) \
	  $(foreach lib,$(KIT_CELL_LIB_SLOW) $(EQUIV_MACRO_LIBS_$*),--lib $(lib)) \
	  $(foreach port,$(EQUIV_DROP_$*),--remove-port $(port)) \
	  --findings $(BUILD)/$*/equiv/ref.findings \
	  -o $(BUILD)/$*/equiv/ref.v $(RTL_FILES_$*) > $(BUILD)/$*/equiv/ref.log 2>&1 || { tail -n 20 $(BUILD)/$*/equiv/ref.log; exit 1; }
	cp $(BUILD)/$*/equiv/ref.v.boxes $(BUILD)/$*/equiv/in/ref.v.boxes
	$(PYTHON) tools/hooks/functional_copy.py $(BUILD)/$*/equiv/ref.v $(BUILD)/$*/equiv/in/ref.v \
	  --boxes $(BUILD)/$*/equiv/ref.v.boxes $(foreach pin,$(EQUIV_TIE_$*),--tie-pin $(pin))
	$(PYTHON) tools/hooks/functional_copy.py $(EQUIV_NETLIST_$*) $(BUILD)/$*/equiv/in/netlist.v \
	  --boxes $(BUILD)/$*/equiv/ref.v.boxes $(foreach port,$(EQUIV_DROP_$*),--drop-output $(port)) $(foreach pin,$(EQUIV_TIE_$*),--tie-pin $(pin))
	if [ -d $(BUILD)/$*/synth_stages ]; then cp -r $(BUILD)/$*/synth_stages $(BUILD)/$*/equiv/in/stages; fi
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(BUILD)/$*/equiv/ref.findings; then \
	  echo "$*: the RTL leaves values open, so an x of the RTL may take any value"; \
	  grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(BUILD)/$*/equiv/ref.findings; \
	  echo dont_care > $(BUILD)/$*/equiv/golden_x; \
	else \
	  echo free > $(BUILD)/$*/equiv/golden_x; \
	fi
	sed -e "s|@LIBERTY@|$(call yaml_list,$(realpath $(KIT_CELL_LIB_SLOW) $(EQUIV_MACRO_LIBS_$*)))|" \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|; s|@THREADS@|$(THREADS)|' \
	  -e "s|@GOLDEN_X@|$$(cat $(BUILD)/$*/equiv/golden_x)|" \
	  -e "$$(test -d $(BUILD)/$*/equiv/in/stages || echo '/^hints:/d')" \
	  tools/equiv/$*.yaml > $(BUILD)/$*/equiv/job.yaml
	cd "$$(realpath $(BUILD)/$*/equiv)" && { $(EQUIV) --config job.yaml > equiv.log 2>&1 || { status=$$?; tail -n 20 equiv.log; echo "equivalence of $*: exit $$status, not proved"; exit 1; }; }
	grep -h 'Verdict' $(BUILD)/$*/equiv/equiv.log

# gate-level simulation
# Netlists start from X with the kit's cell models and the SRAMs' functional models, without timing.
GATE_SIM_FLAGS = $(SIM_FLAGS) -nospecify +define+FUNCTIONAL --timescale 1ns/1ps
# GATE_OWN_MACROS take their models from GATE_OWN_MODELS in place of the kit's.
GATE_OWN_MACROS ?=
GATE_OWN_MODELS ?=
GATE_MODELS ?= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach m,$(filter-out $(GATE_OWN_MACROS),$(KIT_SRAMS)),$(KIT_REF)/sg13g2_sram/verilog/$(m).v) $(GATE_OWN_MODELS)

# arguments: top, sources, plusargs, log and include folders
# a run passes only with the bench's pass line and without a failure line
gate_sim = mkdir -p $(dir $(4)) && \
  $(SIM) sim $(GATE_SIM_FLAGS) $(foreach dir,$(5),-I $(dir)) --top $(1) $(2) $(GATE_MODELS) $(3) > $(4) 2>&1 && \
  grep -q '^GATES PASS' $(4) && ! grep -qE '^(GATES|BENCH) FAIL' $(4)

# testbench at the RTL, outside sign-off, with the SRAMs' functional models
# arguments: tops, sources, plusargs, log and include folders
# a run passes only with the bench's pass line and without a failure line
RTL_SIM_FLAGS = $(SIM_FLAGS) +define+FUNCTIONAL --timescale 1ns/1ps
rtl_sim = mkdir -p $(dir $(4)) && \
  $(SIM) sim $(RTL_SIM_FLAGS) $(foreach dir,$(5),-I $(dir)) $(foreach top,$(1),--top $(top)) $(2) $(GATE_MODELS) $(3) > $(4) 2>&1 && \
  grep -q '^BENCH PASS' $(4) && ! grep -q '^BENCH FAIL' $(4)

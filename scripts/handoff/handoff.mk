# hand-off of both levels to the chip: build/handoff/LEVEL/ holds each level's files, build/handoff/bist/ the
# gate-level BIST run and build/handoff/check/ the constraint check
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_LEVELS := xcm_part xcm_top
HANDOFF_MODES := func shift capture bist
HANDOFF_VIEW_CORNERS := slow typ fast
HANDOFF_CHAINS_xcm_part := 6
HANDOFF_CHAINS_xcm_top := 24

# the timing corner that each extraction corner goes with
HANDOFF_RC_CORNERS := $(RC_CORNERS)
HANDOFF_TIMING_max := slow
HANDOFF_TIMING_min := fast
# The partition's corner extractions are the flow's own, which its timing views were written from; the top's
# are made here with the same rules.
HANDOFF_FLOW_SPEFS_xcm_part := $(foreach rc,$(RC_CORNERS),$(BUILD)/xcm_part/final_$(rc).spef)
HANDOFF_EXTRACT_LEVELS := xcm_top

# what the layout left at each level
handoff_stage = $(if $(filter xcm_top,$(1)),eco_routed,routed)
HANDOFF_CHAIN_LIST_xcm_part := $(BUILD)/xcm_part/scan_chains.txt
HANDOFF_CHAIN_LIST_xcm_top := $(BUILD)/xcm_top/scan_chains.txt
handoff_inputs = $(addprefix $(BUILD)/$(1)/,final.gds final.v final.def final.spef $(call handoff_stage,$(1)).odb) \
  $(HANDOFF_CHAIN_LIST_$(1)) $(HANDOFF_FLOW_SPEFS_$(1))

# the layout's files are read, never made here, so that no layout stage reruns behind the hand-off
define handoff_stamp
	@mkdir -p $(dir $@)
	@for file in $(2); do test -r $$file || { echo "hand-off of $(1): no $$file, build the layout first"; exit 1; }; done
	@sha256sum $(2) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# arguments: level, step, environment, script
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	@echo "hand-off $(1) $(2)"
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW) BUILD_DIR=$(HANDOFF_WORK)/$(1) NETLIST=$(HANDOFF)/$(1)/$(1).v LEVEL=$(1) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  SDC_FILE=constraints/$(1)/func.sdc VIEWS_DIR=$(HANDOFF)/xcm_part $(3) \
	  $(PNR) $(PNR_OPTIONS) -threads $(THREADS) $(4) > $(HANDOFF_WORK)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1) $(2) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_WORK)/times.txt
endef

.PHONY: handoff handoff-inputs-changed handoff-bist handoff-check handoff-check-fails handoff-test \
	$(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

handoff-inputs-changed:

$(HANDOFF_WORK)/%/inputs: handoff-inputs-changed
	$(call handoff_stamp,$*,$(call handoff_inputs,$*))
	@mkdir -p $(HANDOFF)/$*
	@ln -sfn $(abspath $(BUILD)/$*/$(call handoff_stage,$*).odb) $(HANDOFF_WORK)/$*/$(call handoff_stage,$*).odb
	@ln -sfn $(abspath $(BUILD)/$*/final.spef) $(HANDOFF_WORK)/$*/final.spef

# layout and final netlist as the flow wrote them
define handoff_copy_rule
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_WORK)/$(1)/inputs
	cp $(BUILD)/$(1)/final.gds $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/inputs
	cp $(BUILD)/$(1)/final.v $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy_rule,$(level))))

# netlist with supplies for the chip's LVS, held to the final netlist, and the top's own abstract
$(HANDOFF)/xcm_part/xcm_part_pg.v: $(HANDOFF_WORK)/xcm_part/inputs $(HANDOFF_SCRIPTS)/physical.tcl $(HANDOFF_SCRIPTS)/pg_check.py \
    $(HANDOFF)/xcm_part/xcm_part.v
	$(call handoff_run,xcm_part,physical,STAGE=$(call handoff_stage,xcm_part) PG_NETLIST_OUT=$@.tmp,$(HANDOFF_SCRIPTS)/physical.tcl)
	$(PYTHON) $(HANDOFF_SCRIPTS)/pg_check.py xcm_part $(HANDOFF)/xcm_part/xcm_part.v $@.tmp
	mv $@.tmp $@

$(HANDOFF)/xcm_top/xcm_top_pg.v $(HANDOFF_WORK)/xcm_top/xcm_top.written.lef &: $(HANDOFF_WORK)/xcm_top/inputs $(HANDOFF_SCRIPTS)/physical.tcl \
    $(HANDOFF_SCRIPTS)/pg_check.py $(HANDOFF)/xcm_top/xcm_top.v $(HANDOFF)/xcm_part/xcm_part.lef $(HANDOFF)/xcm_part/xcm_part_slow.lib
	$(call handoff_run,xcm_top,physical,STAGE=$(call handoff_stage,xcm_top) PG_NETLIST_OUT=$(HANDOFF)/xcm_top/xcm_top_pg.v.tmp \
	  LEF_OUT=$(HANDOFF_WORK)/xcm_top/xcm_top.written.lef,$(HANDOFF_SCRIPTS)/physical.tcl)
	$(PYTHON) $(HANDOFF_SCRIPTS)/pg_check.py xcm_top $(HANDOFF)/xcm_top/xcm_top.v $(HANDOFF)/xcm_top/xcm_top_pg.v.tmp
	mv $(HANDOFF)/xcm_top/xcm_top_pg.v.tmp $(HANDOFF)/xcm_top/xcm_top_pg.v

# The written abstract obstructs every layer over the whole outline. The keep-out at the north-east corner is
# opened on every layer that the layout leaves empty there, and the layers that cross it are obstructed there by
# the layout's own shapes, read from the final DEF, so that they follow the supply grid as it is drawn.
HANDOFF_ABSTRACT_LEFS = $(KIT_CELL_LEF) $(HANDOFF)/xcm_part/xcm_part.lef
handoff_abstract_layout = --def $(BUILD)/xcm_top/final.def --setup $(FLOW)/xcm_top/setup.tcl --tech-lef $(KIT_TECH_LEF) \
  $(foreach lef,$(HANDOFF_ABSTRACT_LEFS),--lef $(lef))

$(HANDOFF)/xcm_top/xcm_top.lef: $(HANDOFF_WORK)/xcm_top/xcm_top.written.lef $(HANDOFF_WORK)/xcm_top/inputs $(FLOW)/xcm_top/setup.tcl \
    $(addprefix $(HANDOFF_SCRIPTS)/,open_keepout.py abstract_check.py layout_shapes.py) $(HANDOFF_ABSTRACT_LEFS)
	$(PYTHON) $(HANDOFF_SCRIPTS)/open_keepout.py $< $(handoff_abstract_layout) -o $@.tmp
	$(PYTHON) $(HANDOFF_SCRIPTS)/abstract_check.py $@.tmp --written $< $(handoff_abstract_layout) \
	  -o $(HANDOFF_WORK)/xcm_top/abstract_check.txt > /dev/null || { cat $(HANDOFF_WORK)/xcm_top/abstract_check.txt; exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/xcm_top/abstract_check.txt
	mv $@.tmp $@

# corner extractions with the flow's corner rules
define handoff_spef_rule
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_WORK)/$(1)/inputs $(RC_RULES)/$(2).rules $(FLOW)/lib/extract.tcl \
    $(if $(filter xcm_top,$(1)),$(HANDOFF)/xcm_part/xcm_part.lef $(HANDOFF)/xcm_part/xcm_part_slow.lib)
	$$(call handoff_run,$(1),extract_$(2),STAGE=$(call handoff_stage,$(1)) RULES=$(RC_RULES)/$(2).rules \
	  SPEF_OUT=$$@.tmp,$(FLOW)/lib/extract.tcl)
	mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_EXTRACT_LEVELS),$(foreach rc,$(HANDOFF_RC_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(rc)))))

$(HANDOFF)/xcm_part/xcm_part_%.spef: $(HANDOFF_WORK)/xcm_part/inputs
	cp $(BUILD)/xcm_part/final_$*.spef $@

# each view's extraction, as in the flow; the nominal one is the layout's own, linked with the inputs
handoff_corner_spef = $(if $(VIEW_RC_$(2)),$(HANDOFF)/$(1)/$(1)_$(VIEW_RC_$(2)).spef)
handoff_view_spef = $(or $(call handoff_corner_spef,$(1),$(2)),$(HANDOFF_WORK)/$(1)/final.spef)

# The partition's views come from the flow's own view step on its routed database, one corner a session, and
# must equal those that the top was built with.
$(HANDOFF)/xcm_part/xcm_part_%.lib: $(HANDOFF_WORK)/xcm_part/inputs $(FLOW)/lib/views.tcl $(wildcard constraints/xcm_part/*.sdc) \
    $$(call handoff_corner_spef,xcm_part,$$*)
	$(call handoff_run,xcm_part,views_$*,CORNER=$* SDC_FILE=$(VIEW_SDC_xcm_part) \
	  SPEF_FILE=$(call handoff_view_spef,xcm_part,$*),$(FLOW)/lib/views.tcl)
	@if [ -r $(PART_VIEWS)/xcm_part_$*.lib ] && ! cmp -s $(HANDOFF_WORK)/xcm_part/views/xcm_part_$*.lib $(PART_VIEWS)/xcm_part_$*.lib; then \
	  echo "xcm_part_$*.lib differs from the view that the top was built with, $(PART_VIEWS)/xcm_part_$*.lib"; exit 1; fi
	cp $(HANDOFF_WORK)/xcm_part/views/xcm_part_$*.lib $@

$(HANDOFF)/xcm_part/xcm_part.lef: $(HANDOFF)/xcm_part/xcm_part_slow.lib
	@if [ -r $(PART_VIEWS)/xcm_part.lef ] && ! cmp -s $(HANDOFF_WORK)/xcm_part/views/xcm_part.lef $(PART_VIEWS)/xcm_part.lef; then \
	  echo "xcm_part.lef differs from the abstract that the top was built with, $(PART_VIEWS)/xcm_part.lef"; exit 1; fi
	cp $(HANDOFF_WORK)/xcm_part/views/xcm_part.lef $@

# The top's own views, one corner a session, from its written functional constraints without the driving cells
# and with test_mode and scan_en free, so that the scan and test ports carry arcs. The functional mode holds no
# other pin by case analysis, and one that appears stops the rule.
$(HANDOFF_WORK)/xcm_top/views.sdc: $(HANDOFF)/xcm_top/xcm_top_func.sdc
	grep -v -E '^set_driving_cell |^set_case_analysis [01] \[get_ports \{(test_mode|scan_en)\}\]$$' $< > $@.tmp
	@if grep -n '^set_case_analysis' $@.tmp; then echo "$@: case analysis left on another pin"; exit 1; fi
	mv $@.tmp $@

$(HANDOFF)/xcm_top/xcm_top_%.lib: $(HANDOFF_WORK)/xcm_top/inputs $(HANDOFF_WORK)/xcm_top/views.sdc $(HANDOFF_SCRIPTS)/liberty.tcl \
    $(HANDOFF)/xcm_part/xcm_part_%.lib $(HANDOFF)/xcm_part/xcm_part.lef $$(call handoff_corner_spef,xcm_top,$$*)
	$(call handoff_run,xcm_top,views_$*,CORNER=$* STAGE=$(call handoff_stage,xcm_top) SDC_FILE=$(HANDOFF_WORK)/xcm_top/views.sdc \
	  SPEF=$(call handoff_view_spef,xcm_top,$*) LIB_OUT=$@.tmp,$(HANDOFF_SCRIPTS)/liberty.tcl)
	mv $@.tmp $@

# Each mode's constraints, read on the final netlist with both extraction corners and written out whole.
handoff_timing_env = CORNERS="$(foreach rc,$(HANDOFF_RC_CORNERS),$(HANDOFF_TIMING_$(rc)))" \
  $(foreach rc,$(HANDOFF_RC_CORNERS),SPEF_$(HANDOFF_TIMING_$(rc))=$(HANDOFF)/$(1)/$(1)_$(rc).spef)
handoff_timing_inputs = $(HANDOFF)/$(1)/$(1).v $(foreach rc,$(HANDOFF_RC_CORNERS),$(HANDOFF)/$(1)/$(1)_$(rc).spef) \
  $(HANDOFF_SCRIPTS)/timing.tcl $(if $(filter xcm_top,$(1)),$(HANDOFF)/xcm_part/xcm_part.lef \
  $(foreach rc,$(HANDOFF_RC_CORNERS),$(HANDOFF)/xcm_part/xcm_part_$(HANDOFF_TIMING_$(rc)).lib))

define handoff_sdc_rule
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call handoff_timing_inputs,$(1)) $(wildcard constraints/$(1)/*.sdc) $(HANDOFF_SCRIPTS)/sdc_check.py
	$$(call handoff_run,$(1),sdc_$(2),$(call handoff_timing_env,$(1)) SDC=constraints/$(1)/$(2).sdc \
	  SDC_OUT=$(HANDOFF_WORK)/$(1)/$(2).written.sdc,$(HANDOFF_SCRIPTS)/timing.tcl)
	$(PYTHON) $(HANDOFF_SCRIPTS)/sdc_check.py $(HANDOFF_WORK)/$(1)/$(2).written.sdc -o $$@ \
	  --note "$(1), mode $(2): constraints/$(1)/$(2).sdc as read on the final netlist with the max and min extractions"
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# scan chains in shift order, each hop traced in the final netlist, and read back by the router's DEF reader
$(HANDOFF)/xcm_part/xcm_part_scan.txt $(HANDOFF)/xcm_part/xcm_part_scan.def &: $(HANDOFF_WORK)/xcm_part/inputs \
    $(HANDOFF_SCRIPTS)/scan_order.py $(HANDOFF_SCRIPTS)/netlist.py $(HANDOFF_SCRIPTS)/scan_readback.tcl
	$(PYTHON) $(HANDOFF_SCRIPTS)/scan_order.py --design xcm_part --chains $(HANDOFF_CHAIN_LIST_xcm_part) \
	  --netlist $(BUILD)/xcm_part/final.v --layout $(BUILD)/xcm_part/final.def --expect-chains $(HANDOFF_CHAINS_xcm_part) \
	  --table $(HANDOFF)/xcm_part/xcm_part_scan.txt --def $(HANDOFF)/xcm_part/xcm_part_scan.def
	$(call handoff_scan_readback,xcm_part)

$(HANDOFF)/xcm_top/xcm_top_scan.txt $(HANDOFF)/xcm_top/xcm_top_scan.def &: $(HANDOFF_WORK)/xcm_top/inputs $(HANDOFF_WORK)/xcm_part/inputs \
    $(HANDOFF_SCRIPTS)/scan_order.py $(HANDOFF_SCRIPTS)/netlist.py $(HANDOFF_SCRIPTS)/scan_readback.tcl $(HANDOFF)/xcm_part/xcm_part.lef
	$(PYTHON) $(HANDOFF_SCRIPTS)/scan_order.py --design xcm_top --chains $(HANDOFF_CHAIN_LIST_xcm_top) \
	  --netlist $(BUILD)/xcm_top/final.v --layout $(BUILD)/xcm_top/final.def \
	  --block xcm_part $(HANDOFF_CHAIN_LIST_xcm_part) $(BUILD)/xcm_part/final.v --expect-chains $(HANDOFF_CHAINS_xcm_top) \
	  --table $(HANDOFF)/xcm_top/xcm_top_scan.txt --def $(HANDOFF)/xcm_top/xcm_top_scan.def
	$(call handoff_scan_readback,xcm_top)

define handoff_scan_readback
	{ sed '/^END DESIGN/d' $(BUILD)/$(1)/final.def; sed -n '/^SCANCHAINS/,$$p' $(HANDOFF)/$(1)/$(1)_scan.def; } \
	  > $(HANDOFF_WORK)/$(1)/scan_readback.def
	$(call handoff_run,$(1),scan_readback,DEF_FILE=$(HANDOFF_WORK)/$(1)/scan_readback.def CHAINS=$(HANDOFF_CHAINS_$(1)),$(HANDOFF_SCRIPTS)/scan_readback.tcl)
	@grep '^scan chains read back' $(HANDOFF_WORK)/$(1)/logs/scan_readback.log
	rm $(HANDOFF_WORK)/$(1)/scan_readback.def
endef

# outline, blocks, keep-outs and pins by side and layer, read from the final DEF
$(HANDOFF)/%_floorplan.txt: $$(HANDOFF_WORK)/$$(notdir $$*)/inputs $(HANDOFF_SCRIPTS)/floorplan_facts.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/floorplan_facts.py $(BUILD)/$(notdir $*)/final.def -o $@

handoff_level_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v \
  $(foreach corner,$(HANDOFF_VIEW_CORNERS),_$(corner).lib) $(foreach rc,$(HANDOFF_RC_CORNERS),_$(rc).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _scan.txt _scan.def _floorplan.txt)

$(foreach level,$(HANDOFF_LEVELS),handoff-$(level)): handoff-%: $$(call handoff_level_files,$$*)

# The gate-level BIST run is whatever 'make gates-bist' runs, on the hand-off netlists. A run with a faulty
# memory is named by HANDOFF_BIST_FAULT_TARGET (a make target that runs it), HANDOFF_BIST_FAULT_LOG (its log)
# and HANDOFF_BIST_FAULT_MACROS (the macro numbers that must read failed, 7 times the partition plus the memory).
HANDOFF_BIST_TARGET ?= gates-bist
HANDOFF_BIST_LOG ?= bist.log
# macros in which the gate-level BIST run holds a read data bit stuck, in its second run
HANDOFF_BIST_STUCK_MACROS ?= 2 19
HANDOFF_BIST_FAULT_TARGET ?=
HANDOFF_BIST_FAULT_LOG ?=
HANDOFF_BIST_FAULT_MACROS ?=

handoff_bist_make = $(MAKE) --no-print-directory $(1) GATES_TOP=$(HANDOFF)/xcm_top/xcm_top.v \
  GATES_PART=$(HANDOFF)/xcm_part/xcm_part.v GATES_OUT=$(2) > $(2)/make.log 2>&1

handoff-bist: $(HANDOFF)/xcm_top/xcm_top.v $(HANDOFF)/xcm_part/xcm_part.v $(HANDOFF_SCRIPTS)/bist_summary.py
	@mkdir -p $(HANDOFF)/bist $(HANDOFF_WORK)/bist/fault
	@start=$$(date +%s); status=0; fault_status=; \
	$(call handoff_bist_make,$(HANDOFF_BIST_TARGET),$(HANDOFF_WORK)/bist) || status=$$?; \
	if [ -n "$(HANDOFF_BIST_FAULT_TARGET)" ]; then \
	  fault_status=0; $(call handoff_bist_make,$(HANDOFF_BIST_FAULT_TARGET),$(HANDOFF_WORK)/bist/fault) || fault_status=$$?; \
	fi; \
	echo "bist $$(( $$(date +%s) - start )) s, exit $$status$${fault_status:+, faulty-memory run exit $$fault_status}" \
	  >> $(HANDOFF_WORK)/times.txt; \
	$(PYTHON) $(HANDOFF_SCRIPTS)/bist_summary.py --target $(HANDOFF_BIST_TARGET) --log $(HANDOFF_WORK)/bist/$(HANDOFF_BIST_LOG) \
	  --exit $$status --part-netlist $(HANDOFF)/xcm_part/xcm_part.v --stuck-macros "$(HANDOFF_BIST_STUCK_MACROS)" \
	  $(if $(HANDOFF_BIST_FAULT_TARGET),--fault-target $(HANDOFF_BIST_FAULT_TARGET) \
	    --fault-log $(HANDOFF_WORK)/bist/fault/$(HANDOFF_BIST_FAULT_LOG) --fault-exit $$fault_status \
	    --fault-macros "$(HANDOFF_BIST_FAULT_MACROS)") \
	  -o $(HANDOFF)/bist/summary.txt

$(HANDOFF)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level))) $(HANDOFF_SCRIPTS)/manifest.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF) $(HANDOFF_LEVELS) -o $@

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) handoff-bist $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/bist/summary.txt | sed -n '1,/^$$/p'
	@echo "hand-off in $(HANDOFF); step times in $(HANDOFF_WORK)/times.txt"

# The written constraints against the project's own, each read afresh on the hand-off netlist and extractions
# with the same corners; every endpoint's worst slack must agree. The check first fails a broken SDC.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_BROKEN_LEVEL := xcm_top
HANDOFF_BROKEN_MODE := func
HANDOFF_BROKEN_EDIT := s/^set_clock_uncertainty -hold 0.050000 clk$$/set_clock_uncertainty -hold 0.150000 clk/

define handoff_check_rule
$(HANDOFF_CHECK)/$(1)_$(2).$(3).slacks: $(call handoff_timing_inputs,$(1)) \
    $(if $(filter written,$(3)),$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(wildcard constraints/$(1)/*.sdc))
	@mkdir -p $(HANDOFF_CHECK)
	$$(call handoff_run,$(1),check_$(2)_$(3),$(call handoff_timing_env,$(1)) \
	  SDC=$(if $(filter written,$(3)),$(HANDOFF)/$(1)/$(1)_$(2).sdc,constraints/$(1)/$(2).sdc) SLACKS_OUT=$$@,$(HANDOFF_SCRIPTS)/timing.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach kind,written source,\
  $(eval $(call handoff_check_rule,$(level),$(mode),$(kind))))))

handoff_check_pairs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(level):$(mode):$(HANDOFF_CHECK)/$(level)_$(mode).written.slacks:$(HANDOFF_CHECK)/$(level)_$(mode).source.slacks))

handoff-check-fails: $(call handoff_timing_inputs,$(HANDOFF_BROKEN_LEVEL)) $(HANDOFF_CHECK)/$(HANDOFF_BROKEN_LEVEL)_$(HANDOFF_BROKEN_MODE).source.slacks
	@mkdir -p $(HANDOFF_CHECK)/broken
	sed '$(HANDOFF_BROKEN_EDIT)' $(HANDOFF)/$(HANDOFF_BROKEN_LEVEL)/$(HANDOFF_BROKEN_LEVEL)_$(HANDOFF_BROKEN_MODE).sdc \
	  > $(HANDOFF_CHECK)/broken/$(HANDOFF_BROKEN_MODE).sdc
	@if cmp -s $(HANDOFF_CHECK)/broken/$(HANDOFF_BROKEN_MODE).sdc $(HANDOFF)/$(HANDOFF_BROKEN_LEVEL)/$(HANDOFF_BROKEN_LEVEL)_$(HANDOFF_BROKEN_MODE).sdc; then \
	  echo "handoff-check-fails: the edit '$(HANDOFF_BROKEN_EDIT)' changed nothing"; exit 1; fi
	$(call handoff_run,$(HANDOFF_BROKEN_LEVEL),check_broken,$(call handoff_timing_env,$(HANDOFF_BROKEN_LEVEL)) \
	  SDC=$(HANDOFF_CHECK)/broken/$(HANDOFF_BROKEN_MODE).sdc SLACKS_OUT=$(HANDOFF_CHECK)/broken/$(HANDOFF_BROKEN_MODE).slacks,$(HANDOFF_SCRIPTS)/timing.tcl)
	@if $(PYTHON) $(HANDOFF_SCRIPTS)/compare_slacks.py -o $(HANDOFF_CHECK)/broken/summary.txt \
	    $(HANDOFF_BROKEN_LEVEL):$(HANDOFF_BROKEN_MODE):$(HANDOFF_CHECK)/broken/$(HANDOFF_BROKEN_MODE).slacks:$(HANDOFF_CHECK)/$(HANDOFF_BROKEN_LEVEL)_$(HANDOFF_BROKEN_MODE).source.slacks \
	    > $(HANDOFF_CHECK)/broken/compare.log 2>&1; then \
	  cat $(HANDOFF_CHECK)/broken/compare.log; echo "handoff-check-fails: a broken SDC passed"; exit 1; fi
	@grep -m 1 'differ' $(HANDOFF_CHECK)/broken/compare.log || { cat $(HANDOFF_CHECK)/broken/compare.log; \
	  echo "handoff-check-fails: failed, but not on a difference"; exit 1; }
	@echo "handoff-check-fails: the broken SDC fails the check, as it should"

# Each written SDC must also read in a session of one corner, as sign-off reads the constraints. There the
# project's own pick their reference registers at that corner alone, so the slacks are compared but may differ.
define handoff_single_rule
$(HANDOFF_CHECK)/one_corner/$(1)_$(2)_$(HANDOFF_TIMING_$(3)).$(4).slacks: $(call handoff_timing_inputs,$(1)) \
    $(if $(filter written,$(4)),$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(wildcard constraints/$(1)/*.sdc))
	@mkdir -p $(HANDOFF_CHECK)/one_corner
	$$(call handoff_run,$(1),one_corner_$(2)_$(HANDOFF_TIMING_$(3))_$(4),CORNERS=$(HANDOFF_TIMING_$(3)) \
	  SPEF_$(HANDOFF_TIMING_$(3))=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  SDC=$(if $(filter written,$(4)),$(HANDOFF)/$(1)/$(1)_$(2).sdc,constraints/$(1)/$(2).sdc) SLACKS_OUT=$$@,$(HANDOFF_SCRIPTS)/timing.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach rc,$(HANDOFF_RC_CORNERS),$(foreach kind,written source,\
  $(eval $(call handoff_single_rule,$(level),$(mode),$(rc),$(kind)))))))

handoff_single_pairs = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach rc,$(HANDOFF_RC_CORNERS),\
  $(level):$(mode):$(HANDOFF_CHECK)/one_corner/$(level)_$(mode)_$(HANDOFF_TIMING_$(rc)).written.slacks:$(HANDOFF_CHECK)/one_corner/$(level)_$(mode)_$(HANDOFF_TIMING_$(rc)).source.slacks)))

handoff-check: handoff-check-fails $(foreach pair,$(handoff_check_pairs) $(handoff_single_pairs),\
    $(word 3,$(subst :, ,$(pair))) $(word 4,$(subst :, ,$(pair))))
	$(PYTHON) $(HANDOFF_SCRIPTS)/compare_slacks.py --measure -o $(HANDOFF_CHECK)/one_corner.txt $(handoff_single_pairs) > /dev/null
	@echo "one corner a session, measured only: $(HANDOFF_CHECK)/one_corner.txt"
	$(PYTHON) $(HANDOFF_SCRIPTS)/compare_slacks.py -o $(HANDOFF_CHECK)/summary.txt $(handoff_check_pairs)

# the tests of the hand-off scripts, each against inputs that must fail
handoff-test:
	$(PYTHON) tests/test_handoff.py

# continuous integration runs the hand-off and its check on the layouts that its flow lane has just built
CI_FLOW_STEPS += handoff-test handoff handoff-check

THREADS ?= 4
PNR ?= openroad
PNR_OPTIONS ?= -no_init -no_splash -exit
PICTURE ?= klayout
PYTHON ?= python3
BUILD ?= build

FLOW := flow
# The layout steps' thread counts are fixed, whatever THREADS says, because the router's results depend on
# them: these are the counts that made the recorded layouts.
LAYOUT_THREADS_xcm_part := 8
LAYOUT_THREADS_xcm_top := 6
LAYOUT_THREADS_xcm_top_floorplan := 8
LAYOUT_THREADS_xcm_top_place := 8
layout_threads = $(or $(LAYOUT_THREADS_$(1)_$(2)),$(LAYOUT_THREADS_$(1)))
LAYOUT_LEVELS := xcm_part xcm_top
VIEW_CORNERS := slow typ fast

# extraction corners
# The kit's own corner rules give about three times the capacitance of the flow's rules, so each corner takes
# the flow's rules with the kit's spread between its corner and nominal files, entry by entry.
RC_CORNERS := max min
KIT_RC_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
FLOW_RC_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules
RC_RULES := $(BUILD)/rules
# each view's extraction: maximum RC for the slow corner, minimum for the fast one, the flow's own for typical
VIEW_RC_slow := max
VIEW_RC_fast := min
view_spef = $(1)/final$(if $(VIEW_RC_$(2)),_$(VIEW_RC_$(2))).spef

NETLIST_xcm_part ?= $(BUILD)/xcm_part/synth.v
NETLIST_xcm_top ?= $(BUILD)/xcm_top/synth.v
SDC_xcm_part ?= constraints/xcm_part/func.sdc
SDC_xcm_top ?= constraints/xcm_top/func.sdc
SDC_SOURCES_xcm_part ?= $(filter-out %/views.sdc,$(sort $(wildcard constraints/xcm_part/*.sdc)))
SDC_SOURCES_xcm_top ?= $(filter-out %/views.sdc,$(sort $(wildcard constraints/xcm_top/*.sdc)))
# the timing views' constraints, read by the view step alone
VIEW_SDC_xcm_part := constraints/xcm_part/views.sdc

PART_VIEWS := $(BUILD)/xcm_part/views
PART_VIEW_FILES := $(PART_VIEWS)/xcm_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/xcm_part_$(corner).lib) \
	$(PART_VIEWS)/xcm_part.gds $(PART_VIEWS)/xcm_part.latency
PART_CHAINS := $(BUILD)/xcm_part/scan_chains.txt
# each stage is stamped with the library files and hooks that it sources
FLOW_LIBRARY := $(addprefix $(FLOW)/lib/,common.tcl kit.tcl floorplan.tcl scan.tcl grid.tcl report.tcl)
FLOW_LIBRARY_place := $(FLOW_LIBRARY) $(FLOW)/lib/place.tcl
FLOW_LIBRARY_clock := $(FLOW_LIBRARY) $(FLOW)/lib/clock.tcl $(wildcard $(addprefix $(LAYOUT_HOOKS)/,clock_tree_options.tcl constraints.tcl))
FLOW_LIBRARY_route := $(FLOW_LIBRARY) $(FLOW)/lib/route.tcl $(wildcard $(addprefix $(LAYOUT_HOOKS)/,constraints.tcl routed.tcl report.tcl))
FLOW_LIBRARY_views := $(FLOW_LIBRARY) $(FLOW)/lib/views.tcl $(wildcard $(LAYOUT_HOOKS)/report.tcl)
FLOW_LIBRARY_extract := $(FLOW_LIBRARY) $(FLOW)/lib/route.tcl $(FLOW)/lib/extract.tcl

.PHONY: retime-xcm_part retime-xcm_top extract-xcm_part extract-xcm_top layout-inputs-changed floorplan-xcm_part place-xcm_part views-xcm_part floorplan-xcm_top place-xcm_top \
	clock-xcm_part clock-xcm_top route-xcm_part route-xcm_top eco-routed-xcm_top gds-xcm_part gds-xcm_top eco-xcm_part eco-xcm_top pictures check-layout test-layout-check

# a stage reruns when the content of its inputs changes: each stamp holds their hash and is
# rewritten only when that differs
define layout_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	env FLOW_DIR=$(FLOW) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) THREADS=$(call layout_threads,$(1),$(2)) \
	  LEVEL=$(1) VIEWS_DIR=$(PART_VIEWS) PART_CHAINS=$(PART_CHAINS) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	  $(PNR) $(PNR_OPTIONS) -threads $(call layout_threads,$(1),$(2)) $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/times.txt
endef

layout-inputs-changed:

.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/stamps/clock $(BUILD)/$(level)/stamps/route \
	$(BUILD)/$(level)/clocked.odb $(BUILD)/$(level)/routed.odb $(BUILD)/$(level)/stamps/eco_routed $(BUILD)/$(level)/eco_routed.odb)

# partition
$(BUILD)/xcm_part/stamps/floorplan: layout-inputs-changed $(NETLIST_xcm_part)
	$(call layout_stamp,$(NETLIST_xcm_part) $(FLOW_LIBRARY) $(FLOW)/xcm_part/setup.tcl $(FLOW)/xcm_part/floorplan.tcl \
	  $(FLOW)/xcm_top/setup.tcl)

$(BUILD)/xcm_part/floorplan.odb $(BUILD)/xcm_part/floorplan.def &: $(BUILD)/xcm_part/stamps/floorplan
	$(call layout_run,xcm_part,floorplan,,$(FLOW)/xcm_part/floorplan.tcl)

$(BUILD)/xcm_part/stamps/place: layout-inputs-changed
	$(call layout_stamp,$(SDC_SOURCES_xcm_part) $(FLOW_LIBRARY_place) $(FLOW)/xcm_part/setup.tcl $(FLOW)/xcm_part/place.tcl)

$(BUILD)/xcm_part/placed.odb $(BUILD)/xcm_part/placed.def $(PART_CHAINS) &: $(BUILD)/xcm_part/floorplan.odb $(BUILD)/xcm_part/stamps/place
	$(call layout_run,xcm_part,place,,$(FLOW)/xcm_part/place.tcl)

$(BUILD)/xcm_part/stamps/views: layout-inputs-changed
	$(call layout_stamp,$(SDC_SOURCES_xcm_part) $(VIEW_SDC_xcm_part) $(FLOW_LIBRARY_views) $(FLOW)/xcm_part/setup.tcl)

# timing views from the routed block and its corner's extraction, one corner a session
$(PART_VIEWS)/xcm_part_%.lib: $(BUILD)/xcm_part/routed.odb $$(call view_spef,$(BUILD)/xcm_part,$$*) $(BUILD)/xcm_part/stamps/views
	$(call layout_run,xcm_part,views_$*,CORNER=$* SDC_FILE=$(VIEW_SDC_xcm_part) \
	  SPEF_FILE=$(call view_spef,$(BUILD)/xcm_part,$*),$(FLOW)/lib/views.tcl)

$(PART_VIEWS)/xcm_part.lef $(PART_VIEWS)/xcm_part.latency: $(PART_VIEWS)/xcm_part_slow.lib

$(PART_VIEWS)/xcm_part.gds: $(BUILD)/xcm_part/final.gds
	@mkdir -p $(PART_VIEWS)
	cp $< $@

# top
$(BUILD)/xcm_top/stamps/floorplan: layout-inputs-changed $(NETLIST_xcm_top) $(PART_VIEW_FILES)
	$(call layout_stamp,$(NETLIST_xcm_top) $(PART_VIEW_FILES) $(FLOW_LIBRARY) $(FLOW)/xcm_top/setup.tcl \
	  $(FLOW)/xcm_top/floorplan.tcl)

$(BUILD)/xcm_top/floorplan.odb $(BUILD)/xcm_top/floorplan.def &: $(BUILD)/xcm_top/stamps/floorplan
	$(call layout_run,xcm_top,floorplan,,$(FLOW)/xcm_top/floorplan.tcl)

$(BUILD)/xcm_top/stamps/place: layout-inputs-changed $(PART_CHAINS)
	$(call layout_stamp,$(SDC_SOURCES_xcm_top) $(PART_CHAINS) $(FLOW_LIBRARY_place) $(FLOW)/xcm_top/setup.tcl \
	  $(FLOW)/xcm_top/place.tcl)

$(BUILD)/xcm_top/placed.odb $(BUILD)/xcm_top/placed.def $(BUILD)/xcm_top/scan_chains.txt &: $(BUILD)/xcm_top/floorplan.odb $(BUILD)/xcm_top/stamps/place
	$(call layout_run,xcm_top,place,,$(FLOW)/xcm_top/place.tcl)

# clock trees, from the placed databases
$(BUILD)/%/stamps/clock: layout-inputs-changed
	$(call layout_stamp,$(SDC_SOURCES_$*) $(FLOW_LIBRARY_clock) $(FLOW)/$*/setup.tcl $(FLOW)/$*/clock.tcl)

$(BUILD)/%/clocked.odb: $(BUILD)/%/placed.odb $(BUILD)/%/stamps/clock
	$(call layout_run,$*,clock,,$(FLOW)/$*/clock.tcl)

# routing, with the final DEF, parasitics and netlist
$(BUILD)/%/stamps/route: layout-inputs-changed
	$(call layout_stamp,$(SDC_SOURCES_$*) $(FLOW_LIBRARY_route) $(FLOW)/$*/setup.tcl $(FLOW)/$*/route.tcl)

$(BUILD)/%/routed.odb $(BUILD)/%/final.def $(BUILD)/%/final.spef $(BUILD)/%/final.v &: $(BUILD)/%/clocked.odb $(BUILD)/%/stamps/route
	$(call layout_run,$*,route,,$(FLOW)/$*/route.tcl)

# an ECO on the routed database of the levels that need one, which rewrites the final files
ECO_LEVELS := xcm_top
$(BUILD)/%/stamps/eco_routed: layout-inputs-changed
	$(call layout_stamp,$(SDC_SOURCES_$*) $(FLOW_LIBRARY_route) $(FLOW)/$*/setup.tcl $(FLOW)/$*/eco_routed.tcl \
	  $(LAYOUT_HOOKS)/routed_eco.tcl)

$(BUILD)/%/eco_routed.odb: $(BUILD)/%/routed.odb $(BUILD)/%/stamps/eco_routed
	$(call layout_run,$*,eco_routed,,$(FLOW)/$*/eco_routed.tcl)

# the layout with its cells' own
GDS_BLOCKS_xcm_top = $(PART_VIEWS)/xcm_part.gds
final_stage = $(if $(filter $(1),$(ECO_LEVELS)),eco_routed,routed)
# the level's own cells and wires, then its memories and blocks merged in, each shared cell once
$(BUILD)/%/final.gds: $(BUILD)/%/$$(call final_stage,$$*).odb $$(GDS_BLOCKS_$$*) $(FLOW)/lib/gds.tcl $(LAYOUT_HOOKS)/gds.tcl \
  $(FLOW)/lib/gds_merge.py
	$(call layout_run,$*,gds,STAGE=$(call final_stage,$*),$(FLOW)/lib/gds.tcl)
	$(PYTHON) $(FLOW)/lib/gds_merge.py $(BUILD)/$*/own.gds $(BUILD)/$*/gds_sources.txt $@.partial \
	  > $(BUILD)/$*/logs/gds_merge.log 2>&1 || { cat $(BUILD)/$*/logs/gds_merge.log; exit 1; }
	mv $@.partial $@

# corner extraction rules, each stamped with the rule files that it is derived from
$(RC_RULES)/stamps/%: layout-inputs-changed
	$(call layout_stamp,$(FLOW)/lib/rc_rules.py $(FLOW_RC_RULES) $(KIT_RC_RULES)/ihp-sg13g2.nom.magic.rules \
	  $(KIT_RC_RULES)/ihp-sg13g2.$*.magic.rules)

.SECONDARY: $(foreach rc,$(RC_CORNERS),$(RC_RULES)/stamps/$(rc))

$(RC_RULES)/%.rules: $(RC_RULES)/stamps/%
	$(PYTHON) $(FLOW)/lib/rc_rules.py $(FLOW_RC_RULES) $(KIT_RC_RULES)/ihp-sg13g2.nom.magic.rules \
	  $(KIT_RC_RULES)/ihp-sg13g2.$*.magic.rules -o $@.tmp 2> $@.log || { cat $@.log; exit 1; }
	@echo "$* rules: $$(cat $@.log)"
	mv $@.tmp $@

# each level's last database extracted at the maximum and minimum RC corners
$(BUILD)/%/stamps/extract: layout-inputs-changed
	$(call layout_stamp,$(FLOW_LIBRARY_extract) $(FLOW)/$*/setup.tcl)

define extract_rule
$(BUILD)/$(1)/final_$(2).spef: $(BUILD)/$(1)/$(call final_stage,$(1)).odb $(RC_RULES)/$(2).rules $(BUILD)/$(1)/stamps/extract \
    $(if $(filter xcm_top,$(1)),$(PART_VIEWS)/xcm_part.lef $(PART_VIEWS)/xcm_part_slow.lib)
	$$(call layout_run,$(1),extract_$(2),STAGE=$(call final_stage,$(1)) RULES=$(RC_RULES)/$(2).rules SPEF_OUT=$$@.tmp,\
	  $(FLOW)/lib/extract.tcl)
	mv $$@.tmp $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach rc,$(RC_CORNERS),$(eval $(call extract_rule,$(level),$(rc)))))

# the final reports of a routed level once more, on its last database and without any layout step
$(foreach level,$(LAYOUT_LEVELS),retime-$(level)): retime-%:
	$(call layout_run,$*,retime,STAGE=$(call final_stage,$*),$(FLOW)/lib/retime.tcl)

# a round of edits on a saved stage: make eco-LEVEL ECO_EDITS=FILE ECO_STAGE=placed|clocked
ECO_STAGE ?= placed
$(foreach level,$(LAYOUT_LEVELS),eco-$(level)): eco-%: $(BUILD)/%/$(ECO_STAGE).odb
	@test -n "$(ECO_EDITS)" || { echo "eco-$*: name the edits with ECO_EDITS"; exit 1; }
	$(call layout_run,$*,eco,ECO_STAGE=$(ECO_STAGE) ECO_EDITS=$(ECO_EDITS),$(FLOW)/$*/eco.tcl)

# pictures, drawn by the layout viewer from the DEF
PICTURE_LEFS = $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) $(PART_VIEWS)/xcm_part.lef
PICTURE_WIDTH_xcm_part = 600
PICTURE_WIDTH_xcm_top = 900

doc/layout/%_placed.png: $(BUILD)/%/placed.odb $(FLOW)/lib/picture.py scripts/check_layout.py
	@mkdir -p doc/layout
	env FLOW_DIR=$(FLOW) LEVEL=$* DEF_FILE=$(BUILD)/$*/placed.def LEF_FILES="$(PICTURE_LEFS)" \
	  IMAGE=$@ WIDTH=$(PICTURE_WIDTH_$*) $(PICTURE) -zz -r $(FLOW)/lib/picture.py > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/picture.log; exit 1; }

# the routed layout from its GDS, in the kit's colours
doc/layout/%_routed.png: $(BUILD)/%/final.gds $(FLOW)/lib/gds_picture.py
	@mkdir -p doc/layout
	env GDS_FILE=$(BUILD)/$*/final.gds CELL=$* LAYER_PROPERTIES=$(KIT_PLATFORM)/sg13g2.lyp IMAGE=$@ WIDTH=$(PICTURE_WIDTH_$*) \
	  $(PICTURE) -zz -r $(FLOW)/lib/gds_picture.py > $(BUILD)/$*/logs/gds_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/gds_picture.log; exit 1; }

floorplan-xcm_part: $(BUILD)/xcm_part/floorplan.odb
place-xcm_part: $(BUILD)/xcm_part/placed.odb
views-xcm_part: $(PART_VIEW_FILES)
floorplan-xcm_top: $(BUILD)/xcm_top/floorplan.odb
place-xcm_top: $(BUILD)/xcm_top/placed.odb
clock-xcm_part: $(BUILD)/xcm_part/clocked.odb
clock-xcm_top: $(BUILD)/xcm_top/clocked.odb
route-xcm_part: $(BUILD)/xcm_part/routed.odb
route-xcm_top: $(BUILD)/xcm_top/routed.odb
eco-routed-xcm_top: $(BUILD)/xcm_top/eco_routed.odb
$(foreach level,$(LAYOUT_LEVELS),extract-$(level)): extract-%: $(foreach rc,$(RC_CORNERS),$(BUILD)/%/final_$(rc).spef)
gds-xcm_part: $(BUILD)/xcm_part/final.gds
gds-xcm_top: $(BUILD)/xcm_top/final.gds
pictures: $(foreach level,$(LAYOUT_LEVELS),doc/layout/$(level)_placed.png doc/layout/$(level)_routed.png)

# the check first shows that it fails broken layouts, then holds the placed ones to the targets
check-layout: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/placed.def $(BUILD)/$(level)/scan_chains.txt)
	$(PYTHON) tests/test_check_layout.py --build $(BUILD)
	$(PYTHON) scripts/check_layout.py --build $(BUILD) $(LAYOUT_LEVELS)

test-layout-check:
	$(PYTHON) tests/test_check_layout.py

# flat timing of the whole chip: the partition's netlist and parasitics in all four places, every mode and
# corner in a session of its own, the slow corner with the maximum-RC extractions and the fast one with the
# minimum-RC ones, as the views; FLAT_SPEF_xcm_top_slow and the like take sign-off's extractions instead
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast
FLAT_OUT := $(BUILD)/flat
FLAT_NETLIST_xcm_top ?= $(BUILD)/xcm_top/final.v
FLAT_NETLIST_xcm_part ?= $(BUILD)/xcm_part/final.v
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(FLAT_CORNERS),\
  $(eval FLAT_SPEF_$(level)_$(corner) ?= $(call view_spef,$(BUILD)/$(level),$(corner)))))
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).rpt))

define flat_rule
$(FLAT_OUT)/$(1)_$(2).rpt: $(FLAT_NETLIST_xcm_top) $(FLAT_NETLIST_xcm_part) $(FLAT_SPEF_xcm_top_$(2)) $(FLAT_SPEF_xcm_part_$(2)) \
    constraints/xcm_top/$(1).sdc scripts/flat_timing.tcl
	@mkdir -p $(FLAT_OUT)
	env MODE=$(1) CORNER=$(2) SDC=constraints/xcm_top/$(1).sdc PLATFORM=$(KIT_PLATFORM) SRAM_DIR=$(KIT_REF)/sg13g2_sram \
	  TOP_NETLIST=$(FLAT_NETLIST_xcm_top) PART_NETLIST=$(FLAT_NETLIST_xcm_part) \
	  TOP_SPEF=$(FLAT_SPEF_xcm_top_$(2)) PART_SPEF=$(FLAT_SPEF_xcm_part_$(2)) REPORT=$$@.tmp \
	  $(PNR) $(PNR_OPTIONS) -threads $(THREADS) scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(FLAT_OUT)/$(1)_$(2).log; exit 1; }
	for suffix in annotation setup hold skew; do mv $$@.tmp.$$$$suffix $$@.$$$$suffix; done
	mv $$@.tmp $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(FLAT_REPORTS)
	$(PYTHON) scripts/flat_summary.py $(FLAT_OUT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) | tee $(FLAT_OUT)/summary.txt; \
	  exit $${PIPESTATUS[0]}

# worst slack at every partition pin through the views against flat timing, on the same extractions, by mode
# and corner; measured, not judged
BOUNDARY_OUT := $(BUILD)/boundary
BOUNDARY_KINDS := views flat
BOUNDARY_REPORTS := $(foreach kind,$(BOUNDARY_KINDS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(BOUNDARY_OUT)/$(kind)_$(mode)_$(corner).txt)))

define boundary_rule
$(BOUNDARY_OUT)/$(1)_$(2)_$(3).txt: $(FLAT_NETLIST_xcm_top) $(FLAT_NETLIST_xcm_part) $(FLAT_SPEF_xcm_top_$(3)) $(FLAT_SPEF_xcm_part_$(3)) \
    $(PART_VIEWS)/xcm_part_$(3).lib constraints/xcm_top/$(2).sdc scripts/boundary_timing.tcl
	@mkdir -p $(BOUNDARY_OUT)
	env MODE=$(2) CORNER=$(3) SDC=constraints/xcm_top/$(2).sdc PLATFORM=$(KIT_PLATFORM) SRAM_DIR=$(KIT_REF)/sg13g2_sram \
	  VIEWS=$(if $(filter views,$(1)),1,0) PART_LIB=$(PART_VIEWS)/xcm_part_$(3).lib \
	  TOP_NETLIST=$(FLAT_NETLIST_xcm_top) PART_NETLIST=$(FLAT_NETLIST_xcm_part) \
	  TOP_SPEF=$(FLAT_SPEF_xcm_top_$(3)) PART_SPEF=$(FLAT_SPEF_xcm_part_$(3)) OUT=$$@.tmp \
	  $(PNR) $(PNR_OPTIONS) -threads $(THREADS) scripts/boundary_timing.tcl > $(BOUNDARY_OUT)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(BOUNDARY_OUT)/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach kind,$(BOUNDARY_KINDS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call boundary_rule,$(kind),$(mode),$(corner))))))

.PHONY: boundary-timing
boundary-timing: $(BOUNDARY_REPORTS) scripts/boundary_compare.py
	$(PYTHON) scripts/boundary_compare.py $(BOUNDARY_OUT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  > $(BOUNDARY_OUT)/summary.txt
	@sed -n '1,/^$$/p' $(BOUNDARY_OUT)/summary.txt
	@grep '^pins whose' $(BOUNDARY_OUT)/summary.txt

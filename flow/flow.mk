# IMPLEMENTATION FLOW THROUGH GLOBAL PLACEMENT
# Each level is synthesized alone, then laid out by OpenROAD-flow-scripts with
# the hooks in flow/. Stable copies of each stage's results go to build/LEVEL/.
include tools/tools.mk
include flow/floorplan.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
FLOW_DIR  := $(abspath flow)
NUM_CORES := 4

RTL_FILES  := rtl/tlsu_pkg.sv $(filter-out rtl/tlsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC  ?= constraints/tlsu_slice.func.sdc
TOP_SDC    ?= constraints/tlsu_top.func.sdc

# Registers may not use DFFHQx4, which has no scan twin. The platform sets this
# list itself, so it is given on the command line.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth-slice synth-top place-slice place-top floorplan-slice floorplan-top slice-views

# SYNTHESIS
synth-slice: $(BUILD)/tlsu_slice/synth.v
synth-top: $(BUILD)/tlsu_top/synth.v

$(BUILD)/tlsu_slice/synth.v: $(RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,tlsu_slice,$(abspath $@),$(abspath $(SLICE_SDC)),$(abspath $(RTL_FILES)),,$(abspath $(@D)))
	python3 scripts/floorplan.py --count $@ --top tlsu_slice | tee $(@D)/synth_count.txt

$(BUILD)/tlsu_top/synth.v: $(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,tlsu_top,$(abspath $@),$(abspath $(TOP_SDC)),$(abspath $(RTL_FILES)),tlsu_slice,$(abspath $(@D)),tlsu_clock_divider)
	python3 scripts/floorplan.py --count $@ --top tlsu_top | tee $(@D)/synth_count.txt

# OUTLINES
# Sizes both levels from the synthesized areas so that the flat utilization
# comes to 51%. The result is kept in flow/floorplan.mk and fixed at RTL freeze.
.PHONY: floorplan-size
floorplan-size: $(BUILD)/tlsu_slice/synth.v $(BUILD)/tlsu_top/synth.v
	python3 scripts/floorplan.py --size $(BUILD)/tlsu_slice/synth_count.txt \
	  $(BUILD)/tlsu_top/synth_count.txt --output flow/floorplan.mk

# LAYOUT
# Settings and hooks that the stock flow does not track, with the stage that
# reads them first.
STAGE_INPUTS := flow/floorplan.mk:2_1_floorplan flow/LEVEL/config.mk:2_1_floorplan \
  flow/LEVEL/pin_order.csv:2_1_floorplan \
  flow/scan_swap.tcl:2_1_floorplan flow/check_constraints.tcl:1_synth \
  flow/checks.tcl:2_4_floorplan_pdn flow/check_floorplan.tcl:2_4_floorplan_pdn \
  flow/scan_stitch.tcl:3_1_place_gp_skip_io flow/check_place.tcl:3_3_place_gp

# $(call layout,LEVEL,SDC,TARGETS): runs the stock flow on the level's netlist.
# The netlist and constraints are copied in by hand and given to make with -o,
# so that the stock synthesis never runs. A new netlist or SDC removes the first
# database, and make rebuilds every stage after it; a changed hook or setting
# rebuilds its own stage on.
layout_results = $(abspath $(BUILD))/$(1)/orfs/results/asap7/$(1)/base
layout = mkdir -p $(call layout_results,$(1)) && \
  { cmp -s $(BUILD)/$(1)/synth.v $(call layout_results,$(1))/1_2_yosys.v && \
    cmp -s $(2) $(call layout_results,$(1))/1_2_yosys.sdc || \
    { cp $(BUILD)/$(1)/synth.v $(call layout_results,$(1))/1_2_yosys.v; \
      cp $(2) $(call layout_results,$(1))/1_2_yosys.sdc; \
      rm -f $(call layout_results,$(1))/1_synth.*; }; } && \
  for pair in $(subst LEVEL,$(1),$(STAGE_INPUTS)); do \
    input=$${pair%%:*}; stage=$(call layout_results,$(1))/$${pair\#\#*:}.odb; \
    if [ $$input -nt $$stage ]; then rm -f $$stage; fi; \
  done && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$(abspath $(BUILD))/$(1)/orfs OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
    FLOW_DIR=$(FLOW_DIR) LEVEL_DIR=$(abspath $(BUILD))/$(1) LEVEL_SDC=$(abspath $(2)) \
    CHECKED_SDC_FILE=$(abspath $(2)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc \
    $(foreach target,$(3),$(call layout_results,$(1))/$(target))

# The slice's abstract and timing view for the top, from its global placement.
slice-views: place-slice
	$(call layout,tlsu_slice,$(SLICE_SDC),) ABSTRACT_SOURCE=3_3_place_gp do-generate_abstract
	cp $(call layout_results,tlsu_slice)/tlsu_slice.lef $(BUILD)/tlsu_slice/tlsu_slice.lef
	cp $(call layout_results,tlsu_slice)/tlsu_slice_typ.lib $(BUILD)/tlsu_slice/tlsu_slice.lib

# $(call save_stage,LEVEL,ORFS ODB,STABLE NAME): keeps the database and its DEF.
save_stage = cp $(call layout_results,$(1))/$(2) $(BUILD)/$(1)/$(3).odb && \
  $(call write_def,$(BUILD)/$(1)/$(3).odb,$(BUILD)/$(1)/$(3).def,$(1))

floorplan-slice: $(BUILD)/tlsu_slice/synth.v
	$(call layout,tlsu_slice,$(SLICE_SDC),2_floorplan.odb)
	$(call save_stage,tlsu_slice,2_floorplan.odb,2_floorplan)

place-slice: floorplan-slice
	$(call layout,tlsu_slice,$(SLICE_SDC),3_3_place_gp.odb)
	$(call save_stage,tlsu_slice,3_3_place_gp.odb,3_place)
	cp $(call layout_results,tlsu_slice)/scan_chains.txt $(BUILD)/tlsu_slice/scan_chains.txt

floorplan-top: $(BUILD)/tlsu_top/synth.v slice-views
	$(call layout,tlsu_top,$(TOP_SDC),2_floorplan.odb)
	$(call save_stage,tlsu_top,2_floorplan.odb,2_floorplan)

place-top: floorplan-top
	$(call layout,tlsu_top,$(TOP_SDC),3_3_place_gp.odb)
	$(call save_stage,tlsu_top,3_3_place_gp.odb,3_place)
	cp $(call layout_results,tlsu_top)/scan_chains.txt $(BUILD)/tlsu_top/scan_chains.txt

# PICTURES
# Global placement of each level, drawn large from its DEF without a display
# (the viewer leaves out cells under a pixel or two), then shrunk.
.PHONY: images
images: runs/img/tlsu_slice_place.png runs/img/tlsu_top_place.png

runs/img/%_place.png: $(BUILD)/%/3_place.def
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(BUILD))/$*/3_place_large.png IMAGE_WIDTH=1500 \
	IMAGE_EXTRA_LEFS="$(if $(filter tlsu_top,$*),$(abspath $(BUILD))/tlsu_slice/tlsu_slice.lef)" \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_VIEWER) -exit $(FLOW_DIR)/save_image.tcl > $(BUILD)/$*/image.log 2>&1
	python3 scripts/floorplan_image.py $(BUILD)/$*/3_place_large.png $@ --factor 3

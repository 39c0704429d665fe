# IMPLEMENTATION FLOW THROUGH GLOBAL PLACEMENT
# Each level is synthesized alone, then laid out by OpenROAD-flow-scripts with
# the hooks in flow/. Stable copies of each stage's results go to build/LEVEL/.
include tools/tools.mk
include flow/floorplan.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
FLOW_DIR  := $(abspath flow)
NUM_CORES := 4

# A tree whose top comes by ECO (TOP BY ECO below) says so here.
-include $(BUILD)/top_eco.mk
ifneq ($(TOP_ECO_FROM),)
TOP_LAYOUT_NETLIST := $(BUILD)/tlsu_top/synth_routed.v
TOP_ECO_RESULTS    := $(abspath $(BUILD))/tlsu_top/orfs/results/asap7/tlsu_top/eco
TOP_FINAL_RESULTS  := $(TOP_ECO_RESULTS)
TOP_ECO_SCRIPT     := $(abspath flow)/tlsu_top/eco_top.tcl
else
TOP_LAYOUT_NETLIST := $(BUILD)/tlsu_top/synth.v
TOP_FINAL_RESULTS   = $(call layout_results,tlsu_top)
endif

RTL_FILES  := rtl/tlsu_pkg.sv $(filter-out rtl/tlsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_SDC  ?= constraints/tlsu_slice.func.sdc
TOP_SDC    ?= constraints/tlsu_top.func.sdc

# The slice is built from its own files alone, so that work on the top's RTL
# does not rebuild it.
SLICE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tlsu_slice.json"))["files"]))')

# Registers may not use DFFHQx4, which has no scan twin. The platform sets this
# list itself, so it is given on the command line.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth-slice synth-top place-slice place-top floorplan-slice floorplan-top

# SYNTHESIS
# Modules that the top's synthesis keeps apart: the register clock's divider,
# whose instance path the constraints name.
TOP_KEPT_MODULES := tlsu_clock_divider

synth-slice: $(BUILD)/tlsu_slice/synth.v
synth-top: $(BUILD)/tlsu_top/synth.v

$(BUILD)/tlsu_slice/synth.v: $(SLICE_RTL_FILES) $(SLICE_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,tlsu_slice,$(abspath $@),$(abspath $(SLICE_SDC)),$(abspath $(SLICE_RTL_FILES)),,$(abspath $(@D)))
	python3 scripts/floorplan.py --count $@ --top tlsu_slice | tee $(@D)/synth_count.txt

$(BUILD)/tlsu_top/synth.v: $(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize,tlsu_top,$(abspath $@),$(abspath $(TOP_SDC)),$(abspath $(RTL_FILES)),tlsu_slice,$(abspath $(@D)),$(TOP_KEPT_MODULES))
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
  flow/LEVEL/pin_order.csv:2_1_floorplan flow/wire_rc.tcl:2_1_floorplan \
  flow/scan_swap.tcl:2_1_floorplan flow/check_constraints.tcl:1_synth \
  flow/LEVEL/macros.tcl:2_2_floorplan_macro flow/checks.tcl:2_4_floorplan_pdn \
  flow/check_floorplan.tcl:2_4_floorplan_pdn \
  flow/LEVEL/regions.tcl:3_1_place_gp_skip_io flow/scan_stitch.tcl:3_1_place_gp_skip_io flow/check_place.tcl:3_3_place_gp \
  flow/LEVEL/fastroute.tcl:2_1_floorplan \
  flow/cts_macro_clocks.tcl:4_1_cts flow/cts_repair.tcl:4_1_cts flow/cts_timing.tcl:4_1_cts flow/scan_restitch.tcl:4_1_cts flow/LEVEL/clock_taps.tcl:4_1_cts \
  flow/report_global_route.tcl:5_1_grt flow/LEVEL/grt_timing.tcl:5_1_grt flow/LEVEL/split_spread_nets.tcl:5_1_grt \
  flow/LEVEL/route_again.tcl:5_2_route flow/report_final.tcl:6_1_fill

# $(call layout,LEVEL,SDC,TARGETS): runs the stock flow on the level's netlist.
# The netlist and constraints are copied in by hand and given to make with -o,
# so that the stock synthesis never runs. A new netlist or SDC removes the first
# database, and make rebuilds every stage after it; a changed hook or setting
# rebuilds its own stage on.
layout_results = $(abspath $(BUILD))/$(1)/orfs/results/asap7/$(1)/base
layout_netlist = $(if $(filter tlsu_top,$(1)),$(TOP_LAYOUT_NETLIST),$(BUILD)/$(1)/synth.v)
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$(abspath $(BUILD))/$(1)/orfs OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
    FLOW_DIR=$(FLOW_DIR) LEVEL_DIR=$(abspath $(BUILD))/$(1) LEVEL_SDC=$(abspath $(2)) \
    CHECKED_SDC_FILE=$(abspath $(2)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
layout = mkdir -p $(call layout_results,$(1)) && \
  { cmp -s $(call layout_netlist,$(1)) $(call layout_results,$(1))/1_2_yosys.v && \
    cmp -s $(2) $(call layout_results,$(1))/1_2_yosys.sdc || \
    { cp $(call layout_netlist,$(1)) $(call layout_results,$(1))/1_2_yosys.v; \
      cp $(2) $(call layout_results,$(1))/1_2_yosys.sdc; \
      rm -f $(call layout_results,$(1))/1_synth.*; }; } && \
  for pair in $(subst LEVEL,$(1),$(STAGE_INPUTS)); do \
    input=$${pair%%:*}; stage=$(call layout_results,$(1))/$${pair\#\#*:}.odb; \
    if [ $$input -nt $$stage ]; then rm -f $$stage; fi; \
  done && \
  $(call orfs_make,$(1),$(2)) \
    -o $(call layout_results,$(1))/1_2_yosys.v -o $(call layout_results,$(1))/1_2_yosys.sdc \
    $(foreach target,$(3),$(call layout_results,$(1))/$(target))

# $(call install_copy,FROM,TO): a copy that replaces TO in one step. Under make -j
# two sub-makes can reach the same stage, and a reader of TO must never see it
# half written (a view writer stopped with a bus error in CI). TO is left alone
# when it already holds the same bytes, so that a later make call sees no newer
# database: the drop's separate make calls otherwise wrote the slice's views
# again, and the top's placement then ran again from synthesis.
install_copy = { cmp -s $(1) $(2) || { cp $(1) $(2).$$$$ && mv -f $(2).$$$$ $(2); }; }

# $(call save_stage,LEVEL,ORFS ODB,STABLE NAME): keeps the database and its DEF.
save_stage = $(call install_copy,$(call layout_results,$(1))/$(2),$(BUILD)/$(1)/$(3).odb) && \
  $(call write_def,$(BUILD)/$(1)/$(3).odb,$(BUILD)/$(1)/$(3).def,$(1))

# The layout reads the functional constraints with scan_en left free, so that
# the scan enable gets a buffer tree and shift paths get hold repair. Sign-off's
# modes hold it by case analysis.
SLICE_LAYOUT_SDC := $(BUILD)/tlsu_slice/layout.sdc
$(SLICE_LAYOUT_SDC): $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v 'set_case_analysis.*scan_en' $< > $@

floorplan-slice: $(BUILD)/tlsu_slice/synth.v $(SLICE_LAYOUT_SDC)
	$(call layout,tlsu_slice,$(SLICE_LAYOUT_SDC),2_floorplan.odb)
	$(call save_stage,tlsu_slice,2_floorplan.odb,2_floorplan)

place-slice: floorplan-slice
	$(call layout,tlsu_slice,$(SLICE_LAYOUT_SDC),3_3_place_gp.odb)
	$(call save_stage,tlsu_slice,3_3_place_gp.odb,3_place)
	cp $(call layout_results,tlsu_slice)/scan_chains.txt $(BUILD)/tlsu_slice/scan_chains.txt

# CLOCK TREE, ROUTING AND GDS
# Each stage keeps its database and DEF under a stable name. Global routing is
# judged from reports/5_grt_summary.txt before the detailed router runs.
.PHONY: cts-slice grt-slice route-slice final-slice views-slice signoff-slice
cts-slice: place-slice
	$(call layout,tlsu_slice,$(SLICE_LAYOUT_SDC),4_cts.odb)
	$(call save_stage,tlsu_slice,4_cts.odb,4_cts)
	cp $(call layout_results,tlsu_slice)/scan_chains_cts.txt $(BUILD)/tlsu_slice/scan_chains_cts.txt

grt-slice: cts-slice
	$(call layout,tlsu_slice,$(SLICE_LAYOUT_SDC),5_1_grt.odb)
	$(call save_stage,tlsu_slice,5_1_grt.odb,5_grt)

route-slice: grt-slice
	$(call layout,tlsu_slice,$(SLICE_LAYOUT_SDC),5_route.odb)
	$(call save_stage,tlsu_slice,5_route.odb,5_route)

final-slice: route-slice
	$(call layout,tlsu_slice,$(SLICE_LAYOUT_SDC),6_final.gds)
	$(call install_copy,$(call layout_results,tlsu_slice)/6_final.odb,$(BUILD)/tlsu_slice/final.odb)
	$(call install_copy,$(call layout_results,tlsu_slice)/6_final.def,$(BUILD)/tlsu_slice/final.def)
	$(call install_copy,$(call layout_results,tlsu_slice)/6_final.gds,$(BUILD)/tlsu_slice/final.gds)
	$(call install_copy,$(call layout_results,tlsu_slice)/6_final.v,$(BUILD)/tlsu_slice/final.v)
	$(call install_copy,$(call layout_results,tlsu_slice)/6_final.spef,$(BUILD)/tlsu_slice/final.spef)

# The top is laid out on the routed slice's views, with scan_en free as in the
# slice. Its setup is not timed in the layout: the functional mode holds it and
# the shift mode has 10 ns, while 470 ps of outside delay and a tree to 15,000
# enables miss 943 ps by about 400 ps. Its hold stays timed.
TOP_LAYOUT_SDC := $(BUILD)/tlsu_top/layout.sdc
$(TOP_LAYOUT_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	grep -v 'set_case_analysis.*scan_en' $< > $@
	echo 'set_false_path -setup -from [get_ports scan_en]' >> $@

# A top that comes by ECO runs none of these stages (TOP BY ECO).
top_layout = $(if $(TOP_ECO_FROM),,$(call layout,tlsu_top,$(TOP_LAYOUT_SDC),$(1)))

floorplan-top: $(TOP_LAYOUT_NETLIST) $(TOP_LAYOUT_SDC) \
  $(foreach corner,slow fast,$(BUILD)/tlsu_slice/views/tlsu_slice_$(corner).lib)
	$(call top_layout,2_floorplan.odb)
	$(call save_stage,tlsu_top,2_floorplan.odb,2_floorplan)

place-top: floorplan-top
	$(call top_layout,3_3_place_gp.odb)
	$(call save_stage,tlsu_top,3_3_place_gp.odb,3_place)
	$(if $(TOP_ECO_FROM),,cp $(call layout_results,tlsu_top)/scan_chains.txt $(BUILD)/tlsu_top/scan_chains.txt)

.PHONY: cts-top grt-top route-top final-top
cts-top: place-top
	$(call top_layout,4_cts.odb)
	$(call save_stage,tlsu_top,4_cts.odb,4_cts)
	$(if $(TOP_ECO_FROM),,cp $(call layout_results,tlsu_top)/scan_chains_cts.txt $(BUILD)/tlsu_top/scan_chains_cts.txt)

grt-top: cts-top
	$(call top_layout,5_1_grt.odb)
	$(call save_stage,tlsu_top,5_1_grt.odb,5_grt)

# The routed stage's SDC is made here too, since a top by ECO starts from it.
route-top: grt-top
	$(call top_layout,5_route.odb 5_route.sdc)
	$(call save_stage,tlsu_top,5_route.odb,5_route)

final-top: route-top $(BUILD)/tlsu_slice/views/tlsu_slice.gds \
  $(if $(TOP_ECO_FROM),$(TOP_ECO_RESULTS)/6_final.gds $(BUILD)/tlsu_top/synth_eco.v)
	$(call top_layout,6_final.gds)
	$(call install_copy,$(TOP_FINAL_RESULTS)/6_final.odb,$(BUILD)/tlsu_top/final.odb)
	$(call install_copy,$(TOP_FINAL_RESULTS)/6_final.def,$(BUILD)/tlsu_top/final.def)
	$(call install_copy,$(TOP_FINAL_RESULTS)/6_final.gds,$(BUILD)/tlsu_top/final.gds)
	$(call install_copy,$(TOP_FINAL_RESULTS)/6_final.v,$(BUILD)/tlsu_top/final.v)
	$(call install_copy,$(TOP_FINAL_RESULTS)/6_final.spef,$(BUILD)/tlsu_top/final.spef)

# TOP BY ECO
# A tree whose top comes by ECO from another tree's routed top names that top's
# build folder in TOP_ECO_FROM, in build/top_eco.mk. Its top is then never
# synthesized, placed or routed here. The layout's stages up to detailed
# routing are that top's, copied, and the ECO edits and routes a copy of the
# routed database in a flow variant of its own, which then runs the final
# steps. The copies are never judged by date against this tree's hooks, which
# are the same files with other dates. The same edits on the synthesized netlist
# give the netlist that the equivalence proofs and sign-off compare against,
# and the scan chain lists, which the stages above then leave as they are.
ifneq ($(TOP_ECO_FROM),)
.PHONY: top-eco-copy
$(TOP_LAYOUT_NETLIST): top-eco-copy
top-eco-copy:
	for kind in results logs reports; do \
	  mkdir -p $(abspath $(BUILD))/tlsu_top/orfs/$$kind/asap7/tlsu_top/base && \
	  rsync -a --delete $(TOP_ECO_FROM)/orfs/$$kind/asap7/tlsu_top/base/ \
	    $(abspath $(BUILD))/tlsu_top/orfs/$$kind/asap7/tlsu_top/base/ || exit 1; \
	done
	rsync -a $(TOP_ECO_FROM)/synth.v $(TOP_LAYOUT_NETLIST)
	mkdir -p $(BUILD)/tlsu_top
	for chains in scan_chains scan_chains_cts; do \
	  python3 scripts/eco_skip_enable.py --chains $(TOP_ECO_FROM)/$$chains.txt $(BUILD)/tlsu_top/$$chains.next || exit 1; \
	  $(call install_copy,$(BUILD)/tlsu_top/$$chains.next,$(BUILD)/tlsu_top/$$chains.txt); \
	done

$(TOP_ECO_RESULTS)/6_final.gds: $(BUILD)/tlsu_top/5_route.odb $(TOP_ECO_SCRIPT) \
  flow/tlsu_top/eco_stage_rows.tcl flow/tlsu_top/eco_skip_enable.tcl \
  flow/report_final.tcl $(foreach corner,slow fast,$(BUILD)/tlsu_slice/views/tlsu_slice_$(corner).lib) \
  $(BUILD)/tlsu_slice/views/tlsu_slice.gds
	rm -rf $(TOP_ECO_RESULTS) $(abspath $(BUILD))/tlsu_top/orfs/*/asap7/tlsu_top/eco
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(call layout_results,tlsu_top)/5_route.odb $(TOP_ECO_RESULTS)/5_route_rows7.odb
	cp $(call layout_results,tlsu_top)/5_route.sdc $(TOP_ECO_RESULTS)/5_route_rows7.sdc
	$(call orfs_make,tlsu_top,$(TOP_LAYOUT_SDC)) FLOW_VARIANT=eco ECO_INPUT_NAME=5_route_rows7 \
	  RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco run > $(BUILD)/tlsu_top/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/tlsu_top/eco.log; exit 1; }
	grep -q '^ECO: .* nets routed again' $(BUILD)/tlsu_top/eco.log
	test -f $(TOP_ECO_RESULTS)/5_route.odb
	$(call orfs_make,tlsu_top,$(TOP_LAYOUT_SDC)) FLOW_VARIANT=eco \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endif

# The ECO'd netlist is written again only when its bytes change, so that its
# date follows its content (the copy above runs at every call). CI takes it
# from the 7-row tree's synthesized top, named in TOP_ECO_SOURCE, before that
# top is routed.
TOP_ECO_SOURCE ?= $(if $(TOP_ECO_FROM),$(TOP_LAYOUT_NETLIST))
ifneq ($(TOP_ECO_SOURCE),)
$(BUILD)/tlsu_top/synth_eco.v: $(TOP_ECO_SOURCE) scripts/eco_stage_rows.py scripts/eco_skip_enable.py
	mkdir -p $(@D)
	python3 scripts/eco_stage_rows.py $< $(@D)/synth_eco.rows > $(@D)/synth_eco.log
	python3 scripts/eco_skip_enable.py $(@D)/synth_eco.rows $(@D)/synth_eco.next >> $(@D)/synth_eco.log
	$(call install_copy,$(@D)/synth_eco.next,$@)
	python3 scripts/floorplan.py --count $@ --top tlsu_top > $(@D)/synth_eco_count.txt
endif

# PICTURES
# Global placement of each level, drawn large from its DEF without a display
# (the viewer leaves out cells under a pixel or two), then shrunk.
.PHONY: images
images: runs/img/tlsu_slice_place.png runs/img/tlsu_top_place.png

runs/img/%_place.png: $(BUILD)/%/3_place.def
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(BUILD))/$*/3_place_large.png IMAGE_WIDTH=1500 \
	IMAGE_EXTRA_LEFS="$(if $(filter tlsu_top,$*),$(abspath $(BUILD))/tlsu_slice/views/tlsu_slice.lef)" \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_VIEWER) -exit $(FLOW_DIR)/save_image.tcl > $(BUILD)/$*/image.log 2>&1
	python3 scripts/floorplan_image.py $(BUILD)/$*/3_place_large.png $@ --factor 3

# HAND-OFF VIEWS
# The top reads the slice through its abstract, its GDS and one timing view a
# corner. Their constraints are the functional ones without the driving cells,
# which write_timing_model would count into every arc, and with scan_en free,
# so that the top's shift mode sees the scan arcs.
SLICE_VIEWS  := $(BUILD)/tlsu_slice/views
VIEW_CORNERS := slow fast typical
view_library_corner_slow    := SS
view_library_corner_fast    := FF
view_library_corner_typical := TT

# $(call corner_libs,SS|FF|TT): the kit's NLDM files of one corner in every Vt, then the SRAM.
corner_libs = $(foreach vt,$(ASAP7_VTS), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

views-slice: final-slice
	$(MAKE) --no-print-directory $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/tlsu_slice_$(corner).lib) \
	  $(SLICE_VIEWS)/tlsu_slice.gds
	cp $(BUILD)/tlsu_slice/final.v $(BUILD)/tlsu_slice/final.spef $(BUILD)/tlsu_slice/scan_chains_cts.txt $(SLICE_VIEWS)/
	cp constraints/tlsu_slice.func.sdc constraints/tlsu_slice.shift.sdc $(SLICE_VIEWS)/

# A clean checkout routes the slice first, in the same make call, so that a
# parallel make never runs the slice's stages twice at once.
$(BUILD)/tlsu_slice/final.odb $(BUILD)/tlsu_slice/final.gds: $(if $(wildcard $(BUILD)/tlsu_slice/final.odb),,final-slice) ;

$(SLICE_VIEWS)/views.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v -e 'set_driving_cell' -e 'set_case_analysis.*scan_en' $< > $@

$(SLICE_VIEWS)/tlsu_slice_%.lib: $(BUILD)/tlsu_slice/final.odb $(SLICE_VIEWS)/views.sdc flow/write_views.tcl
	VIEW_LIB_FILES="$(strip $(call corner_libs,$(view_library_corner_$*)))" \
	VIEW_DB=$(abspath $(BUILD))/tlsu_slice/final.odb VIEW_SPEF=$(abspath $(BUILD))/tlsu_slice/final.spef \
	VIEW_SDC=$(abspath $(SLICE_VIEWS))/views.sdc VIEW_CELL=tlsu_slice VIEW_LIB=$(abspath $@).$$PPID \
	VIEW_LEF=$(if $(filter slow,$*),$(abspath $(SLICE_VIEWS))/tlsu_slice.lef.$$PPID) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/write_views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv -f $(abspath $@).$$PPID $(abspath $@)
	$(if $(filter slow,$*),mv -f $(abspath $(SLICE_VIEWS))/tlsu_slice.lef.$$PPID $(abspath $(SLICE_VIEWS))/tlsu_slice.lef)

$(SLICE_VIEWS)/tlsu_slice.gds: $(BUILD)/tlsu_slice/final.gds
	mkdir -p $(@D)
	cp $< $@

# SIGN-OFF
# The whole run of the slice takes many minutes and much memory, so only one
# runs at a time on a machine.
signoff-slice: final-slice
	$(SIGNOFF) run signoff/tlsu_slice.toml -j 4 --out $(BUILD)/signoff/tlsu_slice

# HAND-OFF VIEWS OF THE TOP
# The block as chip integration takes it: GDS, abstract, netlist, parasitics,
# constraints of both modes and one timing view a corner, written like the
# slice's.
TOP_VIEWS := $(BUILD)/tlsu_top/views

.PHONY: views views-top

# Both levels' hand-off views.
views: views-slice views-top

views-top: final-top views-slice
	$(MAKE) --no-print-directory $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/tlsu_top_$(corner).lib)
	cp $(BUILD)/tlsu_top/final.gds $(BUILD)/tlsu_top/final.v $(BUILD)/tlsu_top/final.spef $(TOP_VIEWS)/
	cp $(TOP_SDC) $(TOP_VIEWS)/tlsu_top.func.sdc
	cp constraints/tlsu_top.shift.sdc $(TOP_VIEWS)/tlsu_top.shift.sdc
	cp flow/tlsu_top/pin_order.csv $(BUILD)/tlsu_top/scan_chains_cts.txt $(TOP_VIEWS)/

$(TOP_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v -e 'set_driving_cell' -e 'set_case_analysis.*scan_en' $< > $@

$(TOP_VIEWS)/tlsu_top_%.lib: $(BUILD)/tlsu_top/final.odb $(TOP_VIEWS)/views.sdc flow/write_views.tcl
	VIEW_LIB_FILES="$(strip $(call corner_libs,$(view_library_corner_$*)) $(abspath $(SLICE_VIEWS))/tlsu_slice_$*.lib)" \
	VIEW_DB=$(abspath $(BUILD))/tlsu_top/final.odb VIEW_SPEF=$(abspath $(BUILD))/tlsu_top/final.spef \
	VIEW_SDC=$(abspath $(TOP_VIEWS))/views.sdc VIEW_CELL=tlsu_top VIEW_LIB=$(abspath $@).$$PPID \
	VIEW_LEF=$(if $(filter slow,$*),$(abspath $(TOP_VIEWS))/tlsu_top.lef.$$PPID) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/write_views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv -f $(abspath $@).$$PPID $(abspath $@)
	$(if $(filter slow,$*),mv -f $(abspath $(TOP_VIEWS))/tlsu_top.lef.$$PPID $(abspath $(TOP_VIEWS))/tlsu_top.lef)

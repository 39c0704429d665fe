# EQUIVALENCE OF THE LAST NETLISTS AGAINST THE RTL
EQUIV_CHECKER := eqcheck
EQUIV_TOOLS   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: equiv-slice equiv-top equiv-top-place

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so each proof runs in the resolved build folder with its inputs in in/.
equiv_folder = $(shell readlink -f $(BUILD))/$(1)/equiv

# $(call equiv_reference,TOP,FOLDER,RTL FILES,REMOVED PORTS,BLACK BOXES)
equiv_reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach port,$(4),--remove-port $(port)) $(foreach box,$(5),--blackbox $(box)) \
  --threads 4 --findings $(2)/in/ref_findings.txt -o $(2)/in/ref.v $(abspath $(3)) \
  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }

# The stages come from a second run of the flow's synthesis with the same
# inputs, because the flow's own run keeps none.
# $(call equiv_stages,TOP,FOLDER,SDC,RTL FILES,BLACK BOXES,KEPT MODULES)
equiv_stages = mkdir -p $(2)/synth && EQUIV_STAGES=$(2)/in/stages \
  $(call synthesize,$(1),$(2)/synth/synth.v,$(abspath $(3)),$(abspath $(4)),$(5),$(2)/synth,$(6))

# $(call equiv_job,JOB,FOLDER): the job file, with the slow-corner libraries.
equiv_job = { cat $(EQUIV_TOOLS)/$(1); echo "liberty_files:"; \
  printf "  - %s\n" $(SYNTH_LIBS); } > $(2)/job.yaml

# Only a pass ends with 0, and no answer (2) fails as a difference does.
equiv_run = cd $(1) && { $(EQUIV_CHECKER) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.out; exit $$status; }

# SLICE AFTER GLOBAL PLACEMENT
# The netlist carries stitched chains and placement buffers. scan_out is left
# out of both designs, since the RTL ties it low.
EQUIV_SLICE_FOLDER = $(call equiv_folder,tlsu_slice)
EQUIV_SLICE_FILES  = $(or $(SLICE_RTL_FILES),$(RTL_FILES))

equiv-slice: private SYNTH_SCRIPT := $(EQUIV_TOOLS)/equiv_synth.tcl
equiv-slice: place-slice
	rm -rf $(EQUIV_SLICE_FOLDER)
	mkdir -p $(EQUIV_SLICE_FOLDER)/in
	$(call equiv_reference,tlsu_slice,$(EQUIV_SLICE_FOLDER),$(EQUIV_SLICE_FILES),scan_out,)
	$(call equiv_stages,tlsu_slice,$(EQUIV_SLICE_FOLDER),$(SLICE_SDC),$(EQUIV_SLICE_FILES),,)
	DB_FILE=$(abspath $(BUILD))/tlsu_slice/3_place.odb NETLIST_FILE=$(EQUIV_SLICE_FOLDER)/in/place.v \
	  REMOVED_PORTS="scan_out*" $(PNR_EXE) -exit $(EQUIV_TOOLS)/equiv_netlist.tcl \
	  > $(EQUIV_SLICE_FOLDER)/netlist.log 2>&1 || { tail -20 $(EQUIV_SLICE_FOLDER)/netlist.log; exit 1; }
	$(call equiv_job,equiv_slice.yaml,$(EQUIV_SLICE_FOLDER))
	$(call equiv_run,$(EQUIV_SLICE_FOLDER))

# TOP AFTER SYNTHESIS
# The slices are black boxes, compared at their pins. A top whose netlist came
# by ECO names that netlist in EQUIV_TOP_NETLIST, and the proof waits for it.
EQUIV_TOP_FOLDER  = $(call equiv_folder,tlsu_top)
EQUIV_TOP_NETLIST ?= $(BUILD)/tlsu_top/synth.v

equiv-top: private SYNTH_SCRIPT := $(EQUIV_TOOLS)/equiv_synth.tcl
equiv-top: $(EQUIV_TOP_NETLIST)
	rm -rf $(EQUIV_TOP_FOLDER)
	mkdir -p $(EQUIV_TOP_FOLDER)/in
	$(call equiv_reference,tlsu_top,$(EQUIV_TOP_FOLDER),$(RTL_FILES),,tlsu_slice)
	$(call equiv_stages,tlsu_top,$(EQUIV_TOP_FOLDER),$(TOP_SDC),$(RTL_FILES),tlsu_slice,$(TOP_KEPT_MODULES))
	cp $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_FOLDER)/in/synth.v
	$(call equiv_job,equiv_top.yaml,$(EQUIV_TOP_FOLDER))
	$(call equiv_run,$(EQUIV_TOP_FOLDER))

# TOP AFTER GLOBAL PLACEMENT
# The netlist carries the top's stitched chains and placement buffers.
EQUIV_TOP_PLACE_FOLDER = $(shell readlink -f $(BUILD))/tlsu_top/equiv_place

equiv-top-place: private SYNTH_SCRIPT := $(EQUIV_TOOLS)/equiv_synth.tcl
equiv-top-place: place-top
	rm -rf $(EQUIV_TOP_PLACE_FOLDER)
	mkdir -p $(EQUIV_TOP_PLACE_FOLDER)/in
	$(call equiv_reference,tlsu_top,$(EQUIV_TOP_PLACE_FOLDER),$(RTL_FILES),,tlsu_slice)
	$(call equiv_stages,tlsu_top,$(EQUIV_TOP_PLACE_FOLDER),$(TOP_SDC),$(RTL_FILES),tlsu_slice,$(TOP_KEPT_MODULES))
	DB_FILE=$(abspath $(BUILD))/tlsu_top/3_place.odb NETLIST_FILE=$(EQUIV_TOP_PLACE_FOLDER)/in/place.v \
	  REMOVED_PORTS= $(PNR_EXE) -exit $(EQUIV_TOOLS)/equiv_netlist.tcl \
	  > $(EQUIV_TOP_PLACE_FOLDER)/netlist.log 2>&1 || { tail -20 $(EQUIV_TOP_PLACE_FOLDER)/netlist.log; exit 1; }
	$(call equiv_job,equiv_top_place.yaml,$(EQUIV_TOP_PLACE_FOLDER))
	$(call equiv_run,$(EQUIV_TOP_PLACE_FOLDER))

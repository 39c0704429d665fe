# Promontory-TLSU build
.DEFAULT_GOAL := help
BUILD   ?= build
SIGNOFF ?= signoff
PYTHON  ?= python3

include flow/flow.mk
include scripts/sim.mk
include scripts/flat_timing.mk
include tools/mutant_proofs.mk

.PHONY: help cases check-model check-eco pins check-pins model function-slice function-top signoff-top \
        early-slice early-top check-floorplan ci signoff own-checks final-tree

help:
	@echo "make ci               CI on the base: function, flow to global placement, equivalence, early checks"
	@echo "make ci-final         the same on the drop's levels; .ci/run runs both"
	@echo "make synth-slice      synthesis of one level (also synth-top)"
	@echo "make place-slice      floorplan and global placement of one level (also place-top)"
	@echo "make cases            regenerate tests/cases from the reference model"
	@echo "make model            the Murphi models (installs rumur; outside CI)"
	@echo "make final-slice      the slice to GDS (also cts-, grt-, route-; views writes both levels' hand-off views)"
	@echo "make signoff-slice    the whole sign-off of the slice"
	@echo "make xprop            four-state reset simulation; scan-sim-slice and scan-sim-top shift every chain"

# MODEL, CASES AND PINS
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) -m unittest model/test_model.py

check-eco:
	cd scripts && $(PYTHON) -m unittest test_eco_stage_rows.py test_eco_skip_enable.py

pins:
	$(PYTHON) scripts/pin_order.py

check-pins:
	$(PYTHON) scripts/pin_order.py --output $(BUILD)/pin_order.csv
	cmp $(BUILD)/pin_order.csv flow/tlsu_top/pin_order.csv

model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	scripts/run_models.sh $(abspath $(BUILD))/murphi

# FUNCTION
# The drop's checks name its own configurations here.
SLICE_SIGNOFF ?= signoff/tlsu_slice.toml
TOP_SIGNOFF   ?= signoff/tlsu_top.toml

function-slice:
	$(SIGNOFF) run $(SLICE_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_slice

function-top:
	$(SIGNOFF) run $(TOP_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_top

# EARLY CHECKS
early-slice: place-slice
	$(SIGNOFF) run $(SLICE_SIGNOFF) --early $(BUILD)/tlsu_slice/3_place.def --out $(BUILD)/signoff/early_slice

early-top: place-top views-slice
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(BUILD)/tlsu_top/3_place.def --out $(BUILD)/signoff/early_top

check-floorplan: place-slice place-top
	$(PYTHON) scripts/check_floorplan.py --slice-def $(BUILD)/tlsu_slice/3_place.def --top-def $(BUILD)/tlsu_top/3_place.def \
	  --slice-count $(BUILD)/tlsu_slice/synth_count.txt --top-count $(BUILD)/tlsu_top/synth_count.txt \
	  --slice-chains $(BUILD)/tlsu_slice/scan_chains.txt --top-chains $(BUILD)/tlsu_top/scan_chains.txt

# CI
ci: check-model check-eco check-pins function-slice function-top place-slice place-top equiv-slice equiv-top early-slice early-top \
    check-floorplan xprop scan-sim-slice scan-sim-top

# SIGN-OFF
# Every level from RTL to GDS, the whole sign-off run of each, then the
# project's own checks on the final databases.
signoff-top: final-top views-slice
	$(SIGNOFF) run signoff/tlsu_top.toml -j 4 --out $(BUILD)/signoff/tlsu_top

# Each level's flow runs once, so the steps of a whole sign-off go one after another.
.NOTPARALLEL: signoff own-checks
signoff: signoff-slice signoff-top views-top own-checks signoff-final

# OWN CHECKS
# Scan shift through every chain, the four-state reset run, the floorplan check
# and flat timing, on the routed databases and what sign-off exported. Every
# check runs even when one before it fails, and the target fails at the end.
own-checks:
	status=0; \
	$(MAKE) xprop || status=1; \
	$(MAKE) scan-sim-slice SCAN_SLICE_DB=$(BUILD)/tlsu_slice/final.odb SCAN_SLICE_CHAINS=$(BUILD)/tlsu_slice/scan_chains_cts.txt || status=1; \
	$(MAKE) scan-sim-top SCAN_TOP_DB=$(BUILD)/tlsu_top/final.odb SCAN_SLICE_DB=$(BUILD)/tlsu_slice/final.odb \
	  SCAN_TOP_CHAINS=$(BUILD)/tlsu_top/scan_chains_cts.txt SCAN_SLICE_CHAINS=$(BUILD)/tlsu_slice/scan_chains_cts.txt || status=1; \
	$(PYTHON) scripts/check_floorplan.py --slice-def $(BUILD)/tlsu_slice/final.def --top-def $(BUILD)/tlsu_top/final.def \
	  $(FLOORPLAN_CHECK_ARGS) || status=1; \
	$(MAKE) flat-timing-sessions || status=1; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAIL: see the failing check above"; fi; \
	exit $$status

# FINAL DROP
# The late drop's RTL, model and bench changes are patches in eco/, applied in
# name order to a copy of this tree, so that the base builds from its own files.
# The copy keeps its build folder between runs.
FINAL_TREE    ?= $(BUILD)/final/src
FINAL_PATCHES ?= $(sort $(wildcard eco/*.patch))
final-tree:
	mkdir -p $(FINAL_TREE)/build
	find $(FINAL_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(FINAL_TREE)
	for patch in $(FINAL_PATCHES); do patch -p1 -s -d $(FINAL_TREE) < $$patch || exit 1; done

# FINAL DROP LAYOUT
# The drop's top was routed with 7 staging rows and with the skip enable taken
# through two registers. The drop then set its sizing parameter to 6
# (eco/05-stage-rows.patch) and took the skip enable through one register
# (eco/07-skip-enable.patch). The top depends on the depth only through the
# reset value of the load engine's credits, and the second change removes one
# register, so the released drop takes its top by ECO from the routed top of a
# second tree that holds every patch but those two (specification, section
# Size and floorplan of the late drop). Each tree lays out its own slice into
# its own build folder. The 7-row top starts from the base top's floorplan,
# which holds the die, the rows, the pins and the slice placements. The stock
# flow refuses a floorplan DEF together with a die and core area, so the
# sub-make clears both, and it clears the pin and slice placement scripts so
# that nothing but the DEF places them. Later steps run without these
# settings, so that a slice rebuild never reads them.
FINAL_TOP_ECO_PATCHES := eco/05-stage-rows.patch eco/07-skip-enable.patch
FINAL_ROWS7_TREE     ?= $(BUILD)/final/rows7
FINAL_BASE_FLOORPLAN ?= $(abspath $(BUILD))/tlsu_top/2_floorplan.def
FINAL_TOP_START      := $(abspath $(FINAL_ROWS7_TREE))/build/tlsu_top/base_floorplan.def
FINAL_TOP_FLOORPLAN  := FLOORPLAN_DEF=$(FINAL_TOP_START) DIE_AREA= CORE_AREA= FOOTPRINT_TCL= MACRO_PLACEMENT_TCL=

.PHONY: final-drop
final-drop: $(FINAL_TOP_START)
	$(MAKE) --no-print-directory final-tree FINAL_TREE=$(FINAL_ROWS7_TREE) \
	  FINAL_PATCHES="$(filter-out $(FINAL_TOP_ECO_PATCHES),$(FINAL_PATCHES))"
	$(MAKE) --no-print-directory -C $(FINAL_ROWS7_TREE) views-slice BUILD=build NUM_CORES=4
	$(MAKE) --no-print-directory -C $(FINAL_ROWS7_TREE) route-top BUILD=build NUM_CORES=4 $(FINAL_TOP_FLOORPLAN)
	$(MAKE) --no-print-directory final-tree
	echo 'TOP_ECO_FROM := $(abspath $(FINAL_ROWS7_TREE))/build/tlsu_top' > $(FINAL_TREE)/build/top_eco.mk
	$(MAKE) --no-print-directory -C $(FINAL_TREE) views-slice BUILD=build NUM_CORES=4
	$(MAKE) --no-print-directory -C $(FINAL_TREE) final-top BUILD=build NUM_CORES=4
	$(MAKE) --no-print-directory -C $(FINAL_TREE) views-top BUILD=build NUM_CORES=4

# FINAL SIGN-OFF
# Both levels of the drop are signed off in the drop tree under their own
# configurations, whose frozen tables read the base's final databases, and the
# own checks then run there on the drop's databases.
# The drop lands near 55% (requirements), taken as 53 to 57%, and its CRC pins
# stand on the slice's north edge. The top's starting area is its netlist's
# after the ECO.
FINAL_FLOORPLAN_CHECK := --starting-range 53 57 --slice-north-pins 'crc_*' --top-count build/tlsu_top/synth_eco_count.txt
.PHONY: signoff-final
signoff-final: final-drop
	cd $(FINAL_TREE) && $(SIGNOFF) run signoff/tlsu_slice_final.toml -j 4 --out build/signoff/tlsu_slice
	cd $(FINAL_TREE) && $(SIGNOFF) run signoff/tlsu_top_final.toml -j 4 --out build/signoff/tlsu_top
	$(MAKE) --no-print-directory -C $(FINAL_TREE) own-checks BUILD=build FLOORPLAN_CHECK_ARGS="$(FINAL_FLOORPLAN_CHECK)"

# The DEF reader matches cells and nets by name, and the drop's synthesis names
# its cells anew, so the start keeps only the slices of the base's components,
# with their halos, and none of its nets. The floorplan step makes the tracks
# again, so they are left out too, or every track would be there twice.
$(FINAL_TOP_START): $(FINAL_BASE_FLOORPLAN)
	mkdir -p $(@D)
	awk -v count=$$(grep -c ' tlsu_slice + ' $<) ' \
	  /^(NETS|SPECIALNETS) / { skip = 1 } \
	  /^TRACKS / { next } \
	  /^COMPONENTS / { print "COMPONENTS " count " ;"; inside = 1; next } \
	  inside && /^END COMPONENTS/ { inside = 0; print; next } \
	  inside { if ($$3 == "tlsu_slice") print; next } \
	  skip { if (/^END /) skip = 0; next } \
	  { print }' $< > $@

# A clean checkout floorplans the base top first.
$(abspath $(BUILD))/tlsu_top/2_floorplan.def:
	$(MAKE) --no-print-directory floorplan-top

# CI OF THE DROP
# Each landing also applies the drop's patches and runs CI's checks on the
# drop's levels as final-drop lays them out: the slice of the drop tree, and
# the top of the 7-row tree, placed on that tree's routed slice from the base
# top's floorplan. That top is proved against its RTL after synthesis, as
# the base top is, and after placement. The drop tree proves the ECOs' edits
# of its synthesized netlist against the drop's RTL, and the floorplan check
# reads the drop slice and the 7-row top.
FINAL_ROWS7_TOP := $(abspath $(FINAL_ROWS7_TREE))/build/tlsu_top
FINAL_CONFIGS   := SLICE_SIGNOFF=signoff/tlsu_slice_final.toml TOP_SIGNOFF=signoff/tlsu_top_final.toml
final_make       = $(MAKE) --no-print-directory -C $(1) BUILD=build NUM_CORES=4

.PHONY: ci-final final-ci-trees final-ci-drop final-ci-eco final-ci-rows7-synth final-ci-rows7-slice \
        final-ci-rows7-equiv final-ci-rows7-place final-ci-rows7-checks final-ci-floorplan

ci-final: final-ci-drop final-ci-eco final-ci-rows7-equiv final-ci-rows7-checks final-ci-floorplan

final-ci-trees:
	$(MAKE) --no-print-directory final-tree FINAL_TREE=$(FINAL_ROWS7_TREE) \
	  FINAL_PATCHES="$(filter-out $(FINAL_TOP_ECO_PATCHES),$(FINAL_PATCHES))"
	$(MAKE) --no-print-directory final-tree

# Calls into one tree overlap only where they write different files, and one
# call at a time lays out a level there.
final-ci-drop: final-ci-trees
	$(call final_make,$(FINAL_TREE)) $(FINAL_CONFIGS) check-model xprop function-slice function-top \
	  equiv-slice early-slice scan-sim-slice

final-ci-rows7-synth: final-ci-trees
	$(call final_make,$(FINAL_ROWS7_TREE)) synth-top

final-ci-rows7-slice: final-ci-trees
	$(call final_make,$(FINAL_ROWS7_TREE)) views-slice

final-ci-rows7-equiv: final-ci-rows7-synth
	$(call final_make,$(FINAL_ROWS7_TREE)) equiv-top

final-ci-eco: final-ci-rows7-synth
	$(call final_make,$(FINAL_TREE)) equiv-top EQUIV_TOP_NETLIST=build/tlsu_top/synth_eco.v \
	  TOP_ECO_SOURCE=$(FINAL_ROWS7_TOP)/synth.v

# The start is cut from the base top's floorplan only after that is written.
final-ci-rows7-place: floorplan-top final-ci-rows7-synth final-ci-rows7-slice
	$(MAKE) --no-print-directory $(FINAL_TOP_START)
	$(call final_make,$(FINAL_ROWS7_TREE)) place-top $(FINAL_TOP_FLOORPLAN)

# Both levels are laid out by the calls above, so this call takes their stages
# as made rather than walking the slice's stages again (a minute of DEF writes).
final-ci-rows7-checks: final-ci-rows7-place
	$(call final_make,$(FINAL_ROWS7_TREE)) $(FINAL_CONFIGS) -o views-slice -o place-slice -o place-top \
	  early-top scan-sim-top equiv-top-place

final-ci-floorplan: final-ci-drop final-ci-eco final-ci-rows7-place
	cd $(FINAL_TREE) && $(PYTHON) scripts/check_floorplan.py --slice-def build/tlsu_slice/3_place.def \
	  --top-def $(FINAL_ROWS7_TOP)/3_place.def --slice-chains build/tlsu_slice/scan_chains.txt \
	  --top-chains $(FINAL_ROWS7_TOP)/scan_chains.txt --slice-count build/tlsu_slice/synth_count.txt \
	  $(FINAL_FLOORPLAN_CHECK)

# CONGESTION PICTURE
# M6 and M7 use of the top's global routes, with overflow in red.
runs/img/tlsu_top_congestion.png: $(BUILD)/tlsu_top/5_grt.odb flow/congestion_grid.tcl scripts/congestion_image.py
	GRID_DB=$(abspath $<) GRID_OUT=$(abspath $(BUILD))/tlsu_top/congestion_grid.txt \
	  $(PNR_EXE) -exit flow/congestion_grid.tcl > $(BUILD)/tlsu_top/congestion_grid.log 2>&1 || { tail -5 $(BUILD)/tlsu_top/congestion_grid.log; exit 1; }
	$(PYTHON) scripts/congestion_image.py $(BUILD)/tlsu_top/congestion_grid.txt $@

# ROUTED PICTURES
.SECONDARY: $(BUILD)/tlsu_slice/final.def $(BUILD)/tlsu_top/final.def
runs/img/%_route.png: $(BUILD)/%/final.def
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(BUILD))/$*/final_large.png IMAGE_WIDTH=1500 IMAGE_WIRES=1 \
	IMAGE_EXTRA_LEFS="$(if $(filter tlsu_top,$*),$(abspath $(BUILD))/tlsu_slice/views/tlsu_slice.lef)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -exit flow/save_image.tcl > $(BUILD)/$*/final_image.log 2>&1
	$(PYTHON) scripts/floorplan_image.py $(BUILD)/$*/final_large.png $@ --factor 3

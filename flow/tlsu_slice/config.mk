export DESIGN_NAME     = tlsu_slice
export DESIGN_NICKNAME = tlsu_slice
export PLATFORM        = asap7

# SYNTHESIS
# The netlist and the constraints come from the synthesis step of flow.mk.
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export SDC_FILE            = $(LEVEL_SDC)
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# FLOORPLAN
include $(FLOW_DIR)/floorplan.mk
export SLICE_SRAM_SOUTH_BAND SLICE_SRAM_GAP

# The core stays 0.54 um inside the die, so that the pins on the south edge have
# room for their first via.
export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(SLICE_CORE_MARGIN_X) $(SLICE_CORE_MARGIN_Y) \
                   $(shell echo "$(SLICE_WIDTH) - $(SLICE_CORE_MARGIN_X)" | bc) \
                   $(shell echo "$(SLICE_HEIGHT) - $(SLICE_CORE_MARGIN_Y)" | bc)
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5
export FOOTPRINT_TCL       = $(FLOW_DIR)/tlsu_slice/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tlsu_slice/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_DIR)/tlsu_slice/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_floorplan.tcl

# SCAN
# Chain k runs from scan_in[k] to scan_out[k], which the RTL ties low. The chain
# count is the package's.
SCAN_CHAIN_COUNT             := $(shell sed -n 's/.*localparam int SLICE_CHAINS *= *\([0-9]*\).*/\1/p' $(FLOW_DIR)/../rtl/tlsu_pkg.sv)
export SCAN_ENABLE_NET       = scan_en
export SCAN_CHAIN_INPUTS     = $(foreach k,$(shell seq 0 $$(( $(SCAN_CHAIN_COUNT) - 1 ))),scan_in[$(k)])
export SCAN_CHAIN_OUTPUTS    = $(foreach k,$(shell seq 0 $$(( $(SCAN_CHAIN_COUNT) - 1 ))),scan_out[$(k)])
export SCAN_MAX_CHAIN_LENGTH = 300
export SCAN_OUTPUT_BUFFER    = BUFx2_ASAP7_75t_L

# PLACEMENT
export PLACE_DENSITY                 = $(SLICE_PLACE_DENSITY)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/check_place.tcl
export POST_SYNTH_TCL                = $(FLOW_DIR)/check_constraints.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAM has a
# typical view only, which both corners read. Hold is repaired 10 ps past zero,
# for the difference between the flow's parasitics and sign-off's extraction.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export HOLD_SLACK_MARGIN     = 10
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# A tree of BUFx12f on M4 and M5. The skew bound keeps the port registers near
# the mean arrival that the port budgets count from. Timing is repaired after
# the tree by cts_repair.tcl, against the constraints read again.
export CTS_ARGS               = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
                                -max_skew 40 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_macro_clocks.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_global_route.tcl

# FINISHING
# The SRAM has no layout of its own, so the GDS holds it as an empty cell.
export GDS_ALLOW_EMPTY       = fakeram7_128x64
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl

export DESIGN_NAME     = tlsu_top
export DESIGN_NICKNAME = tlsu_top
export PLATFORM        = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export SDC_FILE            = $(LEVEL_SDC)
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# HARDENED SLICE
# The routed slice's abstract, GDS and timing views, written by its own flow.
SLICE_VIEWS            = $(dir $(LEVEL_DIR))tlsu_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/tlsu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/tlsu_slice_slow.lib
export ADDITIONAL_GDS  = $(SLICE_VIEWS)/tlsu_slice.gds

# FLOORPLAN
include $(FLOW_DIR)/floorplan.mk
export SLICE_WIDTH SLICE_HEIGHT TOP_STRIP_HEIGHT TOP_EDGE_MARGIN TOP_SLICE_CHANNEL TOP_ROW_CHANNEL
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0.54 0.54 $(shell echo "$(TOP_WIDTH) - 0.54" | bc) $(shell echo "$(TOP_HEIGHT) - 0.54" | bc)
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export FASTROUTE_TCL       = $(FLOW_DIR)/tlsu_top/fastroute.tcl
export TOP_PIN_ORDER      ?= $(FLOW_DIR)/tlsu_top/pin_order.csv
export FOOTPRINT_TCL       = $(FLOW_DIR)/tlsu_top/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/tlsu_top/macros.tcl
export MACRO_PLACE_HALO    = 0.54 0.54
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/tlsu_top/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_floorplan.tcl

# SCAN
# Top chain j enters on m_axi_rdata[k] and leaves on m_axi_wdata[k], where test
# mode selects it, with k = SLICES * SLICE_CHAINS + j after the slices' chains.
package_value    = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\).*/\1/p' $(FLOW_DIR)/../rtl/tlsu_pkg.sv)
SCAN_FIRST_CHAIN := $(shell echo $$(( $(call package_value,SLICES) * $(call package_value,SLICE_CHAINS) )))
SCAN_CHAIN_COUNT := $(call package_value,TOP_CHAINS)
SCAN_CHAIN_BITS  := $(shell seq $(SCAN_FIRST_CHAIN) $$(( $(SCAN_FIRST_CHAIN) + $(SCAN_CHAIN_COUNT) - 1 )))
export SCAN_ENABLE_NET       = scan_en
export SCAN_CHAIN_INPUTS     = $(foreach k,$(SCAN_CHAIN_BITS),m_axi_rdata[$(k)])
export SCAN_CHAIN_OUTPUTS    = $(foreach k,$(SCAN_CHAIN_BITS),m_axi_wdata[$(k)])
export SCAN_OUTPUT_ENABLE    = test_mode
export SCAN_OUTPUT_MERGE     = AO21x1_ASAP7_75t_L
export SCAN_MAX_CHAIN_LENGTH = 300
export SCAN_OUTPUT_BUFFER    = BUFx2_ASAP7_75t_L

# PLACEMENT
export PLACE_DENSITY                 = $(TOP_PLACE_DENSITY)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/tlsu_top/regions.tcl
export TOP_BLEND_REGION_DENSITY      = 0.35
export TOP_BLEND_REGION_MARGIN       = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/check_place.tcl
export POST_SYNTH_TCL                = $(FLOW_DIR)/check_constraints.tcl

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, each against
# the slice view of its corner.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tlsu_slice_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tlsu_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export HOLD_SLACK_MARGIN     = 10
export SKIP_REPORT_METRICS   = 1

# CLOCK TREE
# The tree builder balances the top's registers against the slices' clock
# latency, which their views give.
export CTS_ARGS               = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L \
                                -max_skew 40 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_timing.tcl
export CLOCK_TAPS_TCL         = $(FLOW_DIR)/tlsu_top/clock_taps.tcl
export TOP_CLOCK_TAP_REACH    = 150
export TOP_DIVIDER_CELL       = SDFHx4_ASAP7_75t_L
export TOP_DIVIDER_INVERTER_CELL = INVx5_ASAP7_75t_L

# ROUTING
# The stock repair after global routing buffered every long wire over the
# slices (44,413 buffers in 37,598 nets), and the rerouting after it overflowed.
# Only timing is repaired there instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/grt_timing.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/route_again.tcl

# FINISHING
# The SRAMs inside the slice GDS have no layout of their own.
export GDS_ALLOW_EMPTY       = fakeram7_128x64
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/report_final.tcl

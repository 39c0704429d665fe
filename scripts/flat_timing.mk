# FLAT TIMING ACROSS THE HIERARCHY
# Sign-off times each level alone, the top through the slice's timing views.
# Here both levels' netlists and parasitics, as sign-off exported and extracted
# them, are timed together, with each slice instance annotated from the slice's
# own parasitics, once for each mode and corner. Each session also measures
# the clock insertion at every sink and the skew of every checked path, and
# the check holds them to the clock plan's limits.
# Every session runs again on each call (under a minute each). A session that
# fails leaves its summary without its last line, which the check then fails.
FLAT_DIR           ?= $(BUILD)/flat_timing
FLAT_SIGNOFF       ?= $(BUILD)/signoff
FLAT_TOP_NETLIST   ?= $(FLAT_SIGNOFF)/tlsu_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/tlsu_slice/layout/final.v
flat_library_corner_slow := SS
flat_library_corner_fast := FF
FLAT_TOP_SPEF_slow   ?= $(FLAT_SIGNOFF)/tlsu_top/parasitics/SS.spef
FLAT_TOP_SPEF_fast   ?= $(FLAT_SIGNOFF)/tlsu_top/parasitics/FF.spef
FLAT_SLICE_SPEF_slow ?= $(FLAT_SIGNOFF)/tlsu_slice/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SIGNOFF)/tlsu_slice/parasitics/FF.spef

# $(call flat_session,MODE,CORNER)
flat_session = echo "flat timing: $(1) mode, $(2) corner" && mkdir -p $(FLAT_DIR)/$(1)_$(2) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(abspath $(FLAT_DIR))/$(1)_$(2) \
  FLAT_LIB_FILES="$(strip $(call corner_libs,$(flat_library_corner_$(2))))" \
  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF_$(2))) \
  FLAT_SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) FLAT_SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF_$(2))) \
  FLAT_TOP_SDC=$(abspath constraints/tlsu_top.$(1).sdc) FLAT_SLICE_SDC=$(abspath constraints/tlsu_slice.$(1).sdc) \
  $(PNR_EXE) -threads $(NUM_CORES) -exit $(FLOW_DIR)/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)/session.log 2>&1 \
  || { echo "flat timing: the $(1) session at the $(2) corner failed"; tail -5 $(FLAT_DIR)/$(1)_$(2)/session.log; }

.PHONY: flat-timing flat-timing-sessions
# It reads what the whole sign-off runs of both levels leave behind.
flat-timing: signoff-slice signoff-top
	$(MAKE) --no-print-directory flat-timing-sessions

# Runs on whatever netlists and parasitics the variables above name.
flat-timing-sessions:
	rm -rf $(FLAT_DIR)
	@$(call flat_session,func,slow)
	@$(call flat_session,func,fast)
	@$(call flat_session,shift,slow)
	@$(call flat_session,shift,fast)
	$(PYTHON) scripts/flat_timing.py $(FLAT_DIR)

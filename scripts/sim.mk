# SCAN SHIFT AND FOUR-STATE SIMULATIONS
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim.mk

.PHONY: scan-sim-slice scan-sim-top xprop

# SCAN SHIFT
# Each level's netlist after scan stitching is shifted in shift mode, and every
# chain must give back its pattern delayed by exactly its length. The top reads
# the slice's netlist too, so the slices' chains are flushed through the top's
# pins as well.
SCAN_SIM          ?= $(BUILD)/scan_sim
SCAN_SLICE_DB     ?= $(BUILD)/tlsu_slice/3_place.odb
SCAN_SLICE_CHAINS ?= $(BUILD)/tlsu_slice/scan_chains.txt
SCAN_TOP_DB       ?= $(BUILD)/tlsu_top/3_place.odb
SCAN_TOP_CHAINS   ?= $(BUILD)/tlsu_top/scan_chains.txt

$(SCAN_SIM)/cells/cells.f: $(ASAP7_CELL_MODELS) $(SIM_TOOLS)/sim.mk
	$(call cell_models,$(@D))

scan-sim-slice: place-slice $(SCAN_SIM)/cells/cells.f
	rm -rf $(SCAN_SIM)/tlsu_slice
	mkdir -p $(SCAN_SIM)/tlsu_slice
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SIM)/tlsu_slice/netlist.v)
	$(PYTHON) scripts/scan_sim.py prepare --netlist $(SCAN_SIM)/tlsu_slice/netlist.v \
	  --chains $(SCAN_SLICE_CHAINS) --output-port scan_out --out $(SCAN_SIM)/tlsu_slice
	$(call gate_sim,scan_shift_slice_tb,$(SCAN_SIM)/cells/cells.f, \
	  $(SCAN_SIM)/tlsu_slice/netlist.v tests/scan_shift_slice_tb.sv,$(SCAN_SIM)/tlsu_slice/sim.log, \
	  +patterns=$(SCAN_SIM)/tlsu_slice/patterns.txt +cycles=$$(cat $(SCAN_SIM)/tlsu_slice/cycles))
	$(PYTHON) scripts/scan_sim.py check --chains $(SCAN_SIM)/tlsu_slice/chains.json \
	  --log $(SCAN_SIM)/tlsu_slice/sim.log --report $(SCAN_SIM)/tlsu_slice/chains.txt

scan-sim-top: place-slice place-top $(SCAN_SIM)/cells/cells.f
	rm -rf $(SCAN_SIM)/tlsu_top
	mkdir -p $(SCAN_SIM)/tlsu_top
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_SIM)/tlsu_top/netlist.v)
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SIM)/tlsu_top/slice_netlist.v)
	$(PYTHON) scripts/scan_sim.py prepare --netlist $(SCAN_SIM)/tlsu_top/netlist.v \
	  --chains $(SCAN_TOP_CHAINS) --output-port m_axi_wdata \
	  --block-module tlsu_slice --block-netlist $(SCAN_SIM)/tlsu_top/slice_netlist.v \
	  --block-chains $(SCAN_SLICE_CHAINS) --block-output-port scan_out --out $(SCAN_SIM)/tlsu_top
	$(call gate_sim,scan_shift_top_tb,$(SCAN_SIM)/cells/cells.f, \
	  $(SCAN_SIM)/tlsu_top/slice_netlist.v $(SCAN_SIM)/tlsu_top/netlist.v tests/scan_shift_top_tb.sv, \
	  $(SCAN_SIM)/tlsu_top/sim.log, \
	  +patterns=$(SCAN_SIM)/tlsu_top/patterns.txt +cycles=$$(cat $(SCAN_SIM)/tlsu_top/cycles))
	$(PYTHON) scripts/scan_sim.py check --chains $(SCAN_SIM)/tlsu_top/chains.json \
	  --log $(SCAN_SIM)/tlsu_top/sim.log --report $(SCAN_SIM)/tlsu_top/chains.txt

# FOUR-STATE RTL SIMULATION
# The RTL starts with every register unknown. After each reset, alone and
# together, no control output of the top may be unknown. Each seed draws its
# own traffic between the resets.
XPROP       ?= $(BUILD)/xprop
XPROP_SEEDS ?= 1 2 3 4

xprop:
	mkdir -p $(XPROP)
	status=0; \
	for seed in $(XPROP_SEEDS); do \
	  log=$(XPROP)/seed_$$seed.log; \
	  $(call rtl_sim,xprop.f,xprop_tb,$$log,$$seed); \
	  echo "seed $$seed:"; \
	  grep -E '^XPROP (traffic|PASS)|^XPROP [a-z_]+ unknown|XPROP FAIL' $$log | sed 's/^/  /'; \
	  grep -q '^XPROP PASS' $$log || { status=1; grep -q '^XPROP' $$log || tail -20 $$log; }; \
	done; \
	exit $$status

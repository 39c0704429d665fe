# SIMULATION
SIMULATOR := poppy
SIM_TOOLS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# KIT CELL MODELS
# The kit's Verilog names its RVT cells only, and the netlists use every Vt of
# the synthesis libraries. Each file is copied once a Vt under the cell names of
# that Vt, with the primitives left in the RVT copy alone. The simulator wants a primitive
# declared ahead of an unnamed instance of it, so the file that declares them
# stands first in the list.
ASAP7_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
ASAP7_PRIMITIVES  := $(filter %_INVBUF_RVT_TT_201020.v,$(ASAP7_CELL_MODELS))
ASAP7_CELL_ORDER  := $(ASAP7_PRIMITIVES) $(sort $(filter-out $(ASAP7_PRIMITIVES),$(ASAP7_CELL_MODELS)))

# $(call cell_models,FOLDER): the copies, and FOLDER/cells.f that lists them.
cell_models = test "$(words $(ASAP7_CELL_MODELS))" = 5 -a -n "$(ASAP7_PRIMITIVES)" \
  || { echo "no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }; \
  mkdir -p $(1) && rm -f $(1)/cells.f && \
  for vt in R $(filter-out R,$(ASAP7_VTS)); do \
    for model in $(ASAP7_CELL_ORDER); do \
      copy=$(abspath $(1))/$$(basename $$model .v)_$$vt.v; \
      if [ $$vt = R ]; then cp $$model $$copy; \
      else sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model > $$copy; fi; \
      echo $$copy >> $(1)/cells.f; \
    done; \
  done

# $(call scan_netlist,DATABASE,NETLIST): the stitched netlist of a layout database.
scan_netlist = DB_FILE=$(abspath $(1)) NETLIST_FILE=$(abspath $(2)) \
  $(PNR_EXE) -exit $(SIM_TOOLS)/scan_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# $(call gate_sim,TOP,CELL LIST,FILES,LOG,PLUSARGS): a netlist in four states from
# the unknown start, without delays or timing checks.
gate_sim = $(SIMULATOR) sim -f $(SIM_TOOLS)/scan_sim.f -f $(2) $(3) -nospecify --timescale 1ns/1ps \
  --threads 4 --top $(1) $(5) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(call rtl_sim,FILE LIST,TOP,LOG,SEED): the RTL in four states from the unknown
# start. The seed draws the bench's random numbers.
rtl_sim = $(SIMULATOR) sim -f $(SIM_TOOLS)/$(1) --timescale 1ns/1ps --threads 4 --top $(2) --seed $(4) > $(3) 2>&1

# One testbench run in four states: make bench-4state TEST=workload
TEST ?= workload
.PHONY: bench-4state
bench-4state:
	$(SIMULATOR) sim -f tb/bench.f --top tlsu_tb +test=$(TEST) +period_ns=0.943

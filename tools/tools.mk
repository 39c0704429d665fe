# SYNTHESIS, LAYOUT AND SIMULATION TOOLS
SYNTHESIS       ?= gatesyn
PNR_EXE         ?= /usr/local/bin/laypnr
OPENROAD_VIEWER ?= openroad
TOOLS_DIR       := $(dir $(lastword $(MAKEFILE_LIST)))
SYNTH_SCRIPT    := $(abspath $(TOOLS_DIR)synth.tcl)

# SLOW CORNER LIBRARIES
# LVT is named first: flops, clock buffers, taps and ties come from it.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS     := L R SL
SYNTH_LIBS    := $(foreach vt,$(ASAP7_VTS), \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                 $(ASAP7_LIB_DIR)/fakeram7_128x64.lib

# Cells the layout steps bar, DFFHQx4 (no scan twin), asynchronous and
# negative-edge flops and latches, and flops of the second and third Vt, so
# that every register is an LVT DFFHQNx* with an SDFHx* twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

export SYNTH_LIBS SYNTH_DONT_USE

# One synthesis run: $(call synthesize,TOP,NETLIST,SDC,RTL FILES,BLACK BOXES,REPORT DIR,KEPT MODULES)
synthesize = TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(SYNTHESIS) $(SYNTH_SCRIPT) $(1) $(2) $(3) "$(4)" "$(5)" $(6) "$(7)" > $(6)/synth.log 2>&1 \
  || { tail -30 $(6)/synth.log; exit 1; }

# $(call write_def,ODB,DEF,LEVEL): a DEF of a saved database, for OpenROAD and sign-off.
write_def = DB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) \
  $(PNR_EXE) -exit $(abspath $(TOOLS_DIR)write_def.tcl) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

include $(TOOLS_DIR)equiv.mk

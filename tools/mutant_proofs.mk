# PROOFS FOR THE SURVIVING MUTANTS
# Each mutant is compared with the RTL from a reset by the equivalence checker,
# with free registers. The candidate is the synthesized mutant, so the same
# checker also proves that netlist against the mutated RTL. A check of the
# mutated unit alone, where the difference is real, must find it first.
MUTANT_PROOFS       := tests/proofs
MUTANT_PROOF_BUDGET ?= 1500
mutant_folder        = $(shell readlink -f $(BUILD))/mutant_proofs/$(1)
comma               := ,

.PHONY: mutant-proofs mutant-proof-store-stage mutant-proof-load-engine

mutant-proofs: mutant-proof-store-stage mutant-proof-load-engine

# $(call mutant_copy,FOLDER,RTL FILE,SED SCRIPT): the copy must differ from the RTL.
mutant_copy = mkdir -p $(1)/rtl && sed -f $(abspath $(3)) $(abspath $(2)) > $(1)/rtl/$(notdir $(2)) \
  && ! cmp -s $(2) $(1)/rtl/$(notdir $(2))

# $(call mutant_clock_sdc,FOLDER): the one clock, for a unit below the top.
mutant_clock_sdc = echo 'create_clock -name clk -period 0.943 [get_ports clk]' > $(1)/clock.sdc

# $(call mutant_job,FOLDER,TOP,RESET MAP,RESET CYCLES,CONSTANTS,BUDGET)
mutant_job = { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['synth/synth.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(2)"; \
  echo "verilog_design2_top: $(2)"; \
  echo "mode: reset"; \
  echo "reset: {$(3)}"; \
  echo "reset_cycles: $(4)"; \
  echo "unset_registers: coupled"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk]"; \
  $(if $(5),echo "constants: {$(5)}";) \
  echo "control_rule: off"; \
  echo "hints: ['in/stages']"; \
  echo "threads: 4"; \
  echo "budget_wall_s: $(6)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
  echo "trace_vcd: difference.vcd"; \
  echo "liberty_files:"; \
  printf "  - %s\n" $(SYNTH_LIBS); } > $(1)/job.yaml

# $(call mutant_run,FOLDER,EXIT): 0 for a proof, 1 for a difference that must be found.
mutant_run = cd $(1) && { start=$$(date +%s); $(EQUIV_CHECKER) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.out; echo "$(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s"; \
  test $$status -eq $(2); }

# $(call mutant_check,NAME,TOP,RTL FILES,MUTATED FILE,SED SCRIPT,SDC,BOXES,KEPT,RESET MAP,CYCLES,CONSTANTS,BUDGET,EXIT)
mutant_check = rm -rf $(call mutant_folder,$(1)) && mkdir -p $(call mutant_folder,$(1))/in && \
  $(call mutant_copy,$(call mutant_folder,$(1)),$(4),$(5)) && \
  $(call mutant_clock_sdc,$(call mutant_folder,$(1))) && \
  $(call equiv_reference,$(2),$(call mutant_folder,$(1)),$(3),,$(7)) && \
  $(call equiv_stages,$(2),$(call mutant_folder,$(1)),$(or $(6),$(call mutant_folder,$(1))/clock.sdc), \
    $(patsubst $(4),$(call mutant_folder,$(1))/rtl/$(notdir $(4)),$(abspath $(3))),$(7),$(8)) && \
  $(call mutant_job,$(call mutant_folder,$(1)),$(2),$(9),$(10),$(11),$(12)) && \
  $(call mutant_run,$(call mutant_folder,$(1)),$(13))

# STORE STAGE, LINE 142
# Alone, the stage takes pulls and returns that no slice gives it, and the
# difference shows. In its surroundings (the bank handshake, pulls only of
# announced shares, two open tiles and resets of eight cycles) it must not.
STORE_STAGE_FILES     := rtl/tlsu_pkg.sv rtl/tlsu_clock_gate.sv rtl/tlsu_pack_565.sv rtl/tlsu_store_stage.sv
STORE_STAGE_ENV_FILES := $(STORE_STAGE_FILES) $(MUTANT_PROOFS)/tlsu_store_stage_env.sv

mutant-proof-store-stage: private SYNTH_SCRIPT := $(EQUIV_TOOLS)/equiv_synth.tcl
mutant-proof-store-stage:
	$(call mutant_check,store_stage_alone,tlsu_store_stage,$(STORE_STAGE_FILES),$(abspath rtl/tlsu_store_stage.sv), \
	  $(MUTANT_PROOFS)/store_stage_142.sed,,,,rst_n: 0,2,scan_en: 0,300,1)
	$(call mutant_check,store_stage,tlsu_store_stage_env,$(STORE_STAGE_ENV_FILES),$(abspath rtl/tlsu_store_stage.sv), \
	  $(MUTANT_PROOFS)/store_stage_142.sed,,,,rst_n: 0,2,,$(MUTANT_PROOF_BUDGET),0)

# LOAD ENGINE, LINE 270
# Alone, the engine takes a dispatch into the slot it is reading. Under the
# sequencer's dispatch rule, and in the top with the slices as black boxes,
# the difference must not show.
LOAD_ENGINE_FILES     := rtl/tlsu_pkg.sv rtl/tlsu_clock_gate.sv rtl/tlsu_beat_map.sv rtl/tlsu_load_engine.sv
LOAD_ENGINE_ENV_FILES := $(LOAD_ENGINE_FILES) $(MUTANT_PROOFS)/tlsu_load_engine_env.sv

mutant-proof-load-engine: private SYNTH_SCRIPT := $(EQUIV_TOOLS)/equiv_synth.tcl
mutant-proof-load-engine:
	$(call mutant_check,load_engine_alone,tlsu_load_engine,$(LOAD_ENGINE_FILES),$(abspath rtl/tlsu_load_engine.sv), \
	  $(MUTANT_PROOFS)/load_engine_270.sed,,,,rst_n: 0,2,scan_en: 0,300,1)
	$(call mutant_check,load_engine_rule,tlsu_load_engine_env,$(LOAD_ENGINE_ENV_FILES),$(abspath rtl/tlsu_load_engine.sv), \
	  $(MUTANT_PROOFS)/load_engine_270.sed,,,,rst_n: 0,2,,$(MUTANT_PROOF_BUDGET),0)
	$(call mutant_check,load_engine,tlsu_top,$(RTL_FILES),$(abspath rtl/tlsu_load_engine.sv), \
	  $(MUTANT_PROOFS)/load_engine_270.sed,$(TOP_SDC),tlsu_slice,$(TOP_KEPT_MODULES), \
	  rst_n: 0$(comma) s_axil_aresetn: 0,8,scan_en: 0$(comma) test_mode: 0,$(MUTANT_PROOF_BUDGET),0)

# SIMULATION
CHECK_SIM_THREADS ?= 4
CHECK_SIM_TIMEOUT ?= 900
CHECK_CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_CELL_MODELS = $(CHECK_CELL_MODEL_DIR)/sg13g2_udp.v $(CHECK_CELL_MODEL_DIR)/sg13g2_stdcell.v
CHECK_SRAM_MODELS = $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Four states from X. FUNCTIONAL picks the SRAM's behavioural model, whose rows start
# unknown until written.
# $(call run_xsim,TOP,FILES,PLUSARGS)
run_xsim = timeout $(CHECK_SIM_TIMEOUT) poppy sim --threads $(CHECK_SIM_THREADS) -DFUNCTIONAL \
  --top $(1) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(2) $(3)

# Netlists run in zero delay, with the cells' specify blocks left out.
# $(call run_netlist_sim,TOP,FILES,PLUSARGS)
run_netlist_sim = timeout $(CHECK_SIM_TIMEOUT) poppy sim --threads $(CHECK_SIM_THREADS) -DFUNCTIONAL -nospecify \
  --top $(1) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(2) $(3)

# TIMING AND NETLIST SCRIPTS
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900

# Parasitics that name nets or pins that the netlist lacks were written for another
# netlist, so such a run fails whatever it reports.
# $(call run_check_script,ENVIRONMENT,SCRIPT,LOG)
run_check_script = ( $(1) THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) laypnr -exit $(2) > $(3) 2>&1; \
  status=$$?; \
  if grep -q -E '\[WARNING STA-16(47|50|54)\]' $(3); then \
    echo "the parasitics do not match the netlist: see $(3)"; status=1; \
  fi; \
  test $$status -eq 0 )

# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_DONT_USE = sg13g2_sdfrbp* sg13g2_sdfbbp* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dllrq_1 \
  sg13g2_sighold sg13g2_dfrbp_2
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Environment: SYNTH_TOP SYNTH_FILES SYNTH_LIBS SYNTH_LEFS SYNTH_SDC SYNTH_SDC_DIR SYNTH_OUT
define run_synth
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" gatesyn $(SYNTH_SCRIPT)
endef

# PLACE AND ROUTE
PNR_THREADS ?= 4
PNR_VERSION = laypnr -version

# $(call run_pnr,SCRIPT)
run_pnr = THREADS=$(PNR_THREADS) laypnr -exit $(1)

# EQUIVALENCE
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 3600
EQUIVALENCE_VERSION = eqcheck --version
EQUIVALENCE_FILES = tools/eqcheck.sh tools/eqcheck.yaml.in

# $(call run_equivalence,WORKDIR,TOP,NETLIST,STAGES,LIBS,CLOCKS,CONSTANTS,REMOVED_PORTS,RTL)
run_equivalence = EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=$(EQCHECK_WALL) \
  tools/eqcheck.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" $(9)

# EQUIVALENCE OF CHANGED RTL
# $(call run_rtl_equivalence,WORKDIR,UNIT,BASE_COMMIT,CLOCKS,RESETS,FILES,MACRO_LIBS,PARAMETERS)
EQUIVALENCE_RTL_FILES = tools/eqcheck_rtl.sh
run_rtl_equivalence = EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=900 EQCHECK_MACRO_LIBS="$(7)" \
  EQCHECK_PARAMETERS="$(8)" PLATFORM_DIR=$(PLATFORM_DIR) \
  tools/eqcheck_rtl.sh $(1) $(2) $(3) "$(4)" "$(5)" $(6)
# The line of a run that found the designs different
RTL_EQUIVALENCE_REFUSED = Verdict: NOT-EQUIVALENT (exit 1)
# The same with the files in CANDIDATE_DIR in place of those of the same name
# $(call run_rtl_equivalence_bad,WORKDIR,UNIT,BASE_COMMIT,CLOCKS,RESETS,FILES,MACRO_LIBS,CANDIDATE_DIR)
run_rtl_equivalence_bad = EQCHECK_CANDIDATE_DIR=$(8) $(call run_rtl_equivalence,$(1),$(2),$(3),$(4),$(5),$(6),$(7),)

# EQUIVALENCE OF MUTANTS
# A mutated copy in CANDIDATE_DIR against the unit in the working tree. CONSTANTS
# (NAME=VALUE ...) replace scan_en=0, and the reset is held for RESET_CYCLES ticks.
# The wall budget is 15 minutes, and timeout stops a run that overstays it.
# $(call run_mutant_equivalence,WORKDIR,UNIT,CLOCKS,RESETS,FILES,MACRO_LIBS,PARAMETERS,CANDIDATE_DIR,CONSTANTS,RESET_CYCLES)
run_mutant_equivalence = EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_WALL=900 EQCHECK_MACRO_LIBS="$(6)" \
  EQCHECK_PARAMETERS="$(7)" EQCHECK_CANDIDATE_DIR=$(8) EQCHECK_CONSTANTS="$(9)" EQCHECK_RESET_CYCLES=$(or $(10),1) \
  PLATFORM_DIR=$(PLATFORM_DIR) timeout 1200 tools/eqcheck_rtl.sh $(1) $(2) "" "$(3)" "$(4)" $(5)
# The verdict of a run from its exit status, then the checker's own verdict line
# $(call equivalence_verdict,STATUS,LOG)
equivalence_verdict = case $(1) in 0) word=equivalent;; 1) word="not equivalent";; 2|124) word=undecided;; \
  *) word="could not run";; esac; echo "$$word, $$(grep -ao 'Verdict: [^:]*' $(2) | tail -1 || echo 'no verdict line')"

# SIMULATION
SIM_VERSION = poppy --version
BENCH_SIM_THREADS ?= 4
BENCH_SIM_TIMEOUT ?= 3600

# The self-checking bench on netlists, from X in four states and zero delay, with the
# cells' specify blocks left out. FUNCTIONAL picks the SRAM's behavioural model. The
# simulator exits 0 after a BENCH FAIL, so the caller reads the verdict.
# $(call run_bench_netlist,FILES,PLUSARGS)
run_bench_netlist = timeout $(BENCH_SIM_TIMEOUT) poppy sim --threads $(BENCH_SIM_THREADS) -DFUNCTIONAL -nospecify \
  --top rxdsp_tb $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(1) $(2)

# PICTURES
# The place and route tool draws none, so the open placement tool reads the DEF.
# $(call run_picture,DEF,LEFS,PNG,MICRONS_PER_PIXEL)
run_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" \
  PICTURE_FILE=$(3).full.png PICTURE_RESOLUTION=$(4) openroad -exit -no_init flow/lib/picture.tcl < /dev/null && \
  pngquant --force --quality 60-90 --output $(3) $(3).full.png && rm -f $(3).full.png

# STREAM
# The GDS is merged by KLayout from the final DEF and the cells' and blocks' GDS.
# $(call run_stream,DEF,TOP,LEFS,GDS,OUT)
run_stream = STREAM_DEF=$(1) STREAM_TOP=$(2) STREAM_LEFS="$(3)" STREAM_GDS="$(4)" STREAM_OUT=$(5) \
  STREAM_TECH=$(PLATFORM_DIR)/sg13g2.lyt STREAM_MAP=$(PLATFORM_DIR)/sg13g2.map \
  STREAM_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -b -zz -r flow/lib/stream.py

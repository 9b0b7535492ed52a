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

# SIMULATION
SIM_VERSION = poppy --version

# PICTURES
# The place and route tool draws none, so the open placement tool reads the DEF.
# $(call run_picture,DEF,LEFS,PNG,MICRONS_PER_PIXEL)
run_picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" \
  PICTURE_FILE=$(3).full.png PICTURE_RESOLUTION=$(4) openroad -exit -no_init flow/lib/picture.tcl < /dev/null && \
  pngquant --force --quality 60-90 --output $(3) $(3).full.png && rm -f $(3).full.png

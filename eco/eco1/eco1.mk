# ECO 1: LANE FAULT BITS IN STATUS AND IRQ_EN
# Release 1.0's sources and layout stay as they are. The patches apply to a copy of
# the sources in build/eco1/src, which synthesis and the sign-off run read, and the
# change itself is made on the routed and filled top of release 1.0.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(sort $(wildcard rtl/*/*.v tb/*.sv model/*.sv))
ECO1_TOP_RTL := $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
ECO1_LAYOUT_INPUTS := $(TOP_SDC) constraints/rxdsp_top.shift.sdc $(FLOW_COMMON) $(TOP_SETUP) \
  flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/report.tcl eco/eco1/eco1.tcl

$(ECO1)/src.stamp: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES))

$(ECO1_SRC)/patched: $(ECO1)/src.stamp
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# Synthesis of the patched RTL, for the equivalence of the layout with it
$(ECO1)/synth.stamp: $(ECO1_SRC)/patched $(TOP_SDC) $(TOP_LIBS) FORCE
	$(call stamp,$(ECO1_TOP_RTL) $(TOP_SDC) $(TOP_LIBS) $(TOP_LEFS) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_DONT_USE))

$(ECO1)/synth/rxdsp_top.v: $(ECO1)/synth.stamp
	@rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth
	$(call logged,$(ECO1)/logs/synth.log,SYNTH_TOP=rxdsp_top SYNTH_FILES="$(abspath $(ECO1_TOP_RTL))" \
	  SYNTH_LIBS="$(CELL_LIB_slow) $(TOP_LIBS)" SYNTH_LEFS="$(TECH_LEFS) $(TOP_LEFS)" \
	  SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=$(SDC_DIR) SYNTH_OUT=$(abspath $(ECO1)/synth) $(run_synth))
	@grep -E "^(cells|registers|area) " $(ECO1)/logs/synth.log | tee $(ECO1)/synth/summary.txt

# The change on the routed top
$(ECO1)/eco.stamp: $(TOP)/12_fill.odb FORCE
	$(call stamp,$(TOP)/12_fill.odb $(ECO1_LAYOUT_INPUTS))

$(ECO1)/final.odb: $(ECO1)/eco.stamp
	$(call logged,$(ECO1)/logs/eco1.log,$(call pnr_env,rxdsp_top,$(ECO1),$(TOP_SDC)) FLOW_LIB=$(abspath flow/lib) \
	  ECO_START=$(abspath $(TOP)/12_fill.odb) $(call run_pnr,eco/eco1/eco1.tcl))
	@grep "^eco1: " $(ECO1)/logs/eco1.log | grep -v " on " 

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final_slow.spef $(ECO1)/final_fast.spef: $(ECO1)/final.odb ;

$(ECO1)/gds.stamp: $(ECO1)/final.odb FORCE
	$(call stamp,$(ECO1)/final.def flow/lib/stream.py $(TOP_LEFS) $(TOP_GDS))

$(ECO1)/final.gds: $(ECO1)/gds.stamp
	$(call logged,$(ECO1)/logs/stream.log,$(call run_stream,$(abspath $(ECO1)/final.def),rxdsp_top,$(abspath $(TECH_LEFS) $(TOP_LEFS)),$(abspath $(CELL_GDS) $(TOP_GDS)),$(abspath $@)))

.PHONY: eco eco1 signoff-eco1
eco eco1: $(ECO1)/synth/rxdsp_top.v $(ECO1)/final.gds

signoff-eco1:
	signoff run signoff/rxdsp_top_eco1.toml -j 6 --out $(BUILD)/signoff/rxdsp_top_eco1

# PROJECT CHECKS ON THE ECO LAYOUT
# The project's checks of release 1.0 run again on the ECO's layout, with its netlist,
# parasitics, sign-off run and patched sources, into build/checks_eco1. The floorplan
# targets are read from the final database, since the ECO has no placement stage.
ECO1_CHECKS := $(BUILD)/checks_eco1
ECO1_SIGNED := $(BUILD)/signoff/rxdsp_top_eco1
ECO1_CHECK_VARS = CHECKS=$(ECO1_CHECKS) TOP_CHECK_STAGE=final CHECK_TOP_NETLIST=$(ECO1)/final.v \
  CHECK_TOP_SPEF_slow=$(ECO1)/final_slow.spef CHECK_TOP_SPEF_fast=$(ECO1)/final_fast.spef \
  SIGNED_OFF_TOP_NETLIST=$(ECO1_SIGNED)/layout/final.v XCHECK_TOP_NETLIST=$(ECO1)/final.v \
  SIGNED_OFF_TOP_SPEF=$(ECO1_SIGNED)/parasitics/$(SIGNED_OFF_SPEF_$(LOOP_CORNER)) \
  NETLIST_BENCH_FILES="$(addprefix $(ECO1_SRC)/,$(sort $(wildcard model/*.sv)) tb/rxdsp_tb.sv) tb/rxdsp_netlist_watch.sv" \
  XCHECK_FILES="$(abspath $(addprefix $(ECO1_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/top/*.v))) tb/rxdsp_xcheck_tb.sv)"
ECO1_PROJECT_CHECKS := eco1-check-top $(addprefix eco1-,xcheck xcheck-netlist scan-shift flat-timing gray-table clock-check slew-netlist loop-latency)

.PHONY: eco1-check-top eco1-project-checks $(ECO1_PROJECT_CHECKS)

eco1-check-top: $(ECO1)/final.odb
	$(call logged,$(ECO1)/logs/check.log,CHECK_STAGE=final $(call pnr_env,rxdsp_top,$(ECO1),$(TOP_SDC)) $(call run_pnr,flow/lib/step_check.tcl))
	$(call logged,$(ECO1)/logs/check_floorplan.log,CHECK_STAGE=final $(call pnr_env,rxdsp_top,$(ECO1),$(TOP_SDC)) $(call run_pnr,flow/check_floorplan.tcl))

$(filter-out eco1-check-top,$(ECO1_PROJECT_CHECKS)): eco1-%: $(ECO1)/final.odb $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory $* $(ECO1_CHECK_VARS)

eco1-project-checks: $(ECO1_PROJECT_CHECKS)

# Close-up of the new cells for the run record
eco1-picture: $(ECO1)/final.gds eco/eco1/closeup.py
	CLOSEUP_GDS=$(ECO1)/final.gds CLOSEUP_LYP=$(PLATFORM_DIR)/sg13g2.lyp CLOSEUP_CELLS=$(ECO1)/eco1_cells.txt \
	  CLOSEUP_PNG=doc/rxdsp_top_eco1_cells.png.full.png klayout -b -zz -r eco/eco1/closeup.py && \
	  pngquant --force --quality 60-90 --output doc/rxdsp_top_eco1_cells.png doc/rxdsp_top_eco1_cells.png.full.png && \
	  rm -f doc/rxdsp_top_eco1_cells.png.full.png
.PHONY: eco1-picture

# The hand-off scripts read a level's final database under the fill stage's name
$(ECO1)/12_fill.odb: $(ECO1)/final.odb
	cp $< $@

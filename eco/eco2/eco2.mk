# Not included in the build since release 4.0, which lays the 4:1 block out from the
# revision B sources. These rules, the scripts beside them and the configurations in
# eco/eco2/signoff and eco/eco2/designs run from a checkout of release 3.1 (58080fa).
# ECO 2: AFE REVISION B AND THE ID WRITE ERROR
# Release 2.1's sources, scripts and layouts stay as they are. The patches apply to a
# copy of the sources in build/eco2/src, which synthesis and the sign-off runs read,
# and the change itself is made in metal on the routed and filled lane and top of
# release 2.1.
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_LANE := $(ECO2)/rxdsp_lane
ECO2_TOP := $(ECO2)/rxdsp_top
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_SOURCES := $(sort $(wildcard rtl/*/*.v tb/*.sv model/*.sv))
ECO2_LANE_RTL := $(addprefix $(ECO2_SRC)/,$(LANE_RTL))
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/,$(TOP_RTL))

# PATCHED SOURCES
$(ECO2)/src.stamp: $(ECO2_SOURCES) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES))

$(ECO2_SRC)/patched: $(ECO2)/src.stamp
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "patch $$patch"; patch -s -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The netlists that the ECO layouts are proved equal to. The top's reads the ECO
# lane's views.
ECO2_LANE_VIEWS := $(foreach corner,slow fast typ,$(ECO2_LANE)/abstract/rxdsp_lane_$(corner).lib) $(ECO2_LANE)/abstract/rxdsp_lane.lef
ECO2_TOP_LIBS := $(ECO2_LANE)/abstract/rxdsp_lane_slow.lib
ECO2_TOP_LEFS := $(ECO2_LANE)/abstract/rxdsp_lane.lef

# $(call eco2_synth_rules,BLOCK,DIR,RTL,SDC,LIBS,LEFS)
define eco2_synth_rules
$(2)/synth.stamp: $(ECO2_SRC)/patched $(5) FORCE
	$$(call stamp,$(3) $(4) $(5) $(6) $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH_DONT_USE))

$(2)/synth/$(1).v: $(2)/synth.stamp
	@rm -rf $(2)/synth && mkdir -p $(2)/synth
	$$(call logged,$(2)/logs/synth.log,SYNTH_TOP=$(1) SYNTH_FILES="$$(abspath $(3))" \
	  SYNTH_LIBS="$$(CELL_LIB_slow) $(5)" SYNTH_LEFS="$$(TECH_LEFS) $(6)" \
	  SYNTH_SDC=$$(abspath $(4)) SYNTH_SDC_DIR=$$(SDC_DIR) SYNTH_OUT=$$(abspath $(2)/synth) $$(run_synth))
	@grep -E "^(cells|registers|area) " $(2)/logs/synth.log | tee $(2)/synth/summary.txt
endef

$(eval $(call eco2_synth_rules,rxdsp_lane,$(ECO2_LANE),$(ECO2_LANE_RTL),$(LANE_SDC),$(LANE_LIBS),$(LANE_LEFS)))
$(eval $(call eco2_synth_rules,rxdsp_top,$(ECO2_TOP),$(ECO2_TOP_RTL),$(TOP_SDC),$(ECO2_TOP_LIBS),$(ECO2_TOP_LEFS)))
$(ECO2_TOP)/synth.stamp: $(ECO2_LANE_VIEWS)

# THE CHANGE IN METAL
# Per level: the edit on release 2.1's routed and filled database, the routing of the
# touched nets with every other net held, the new wires spliced into the edited DEF,
# and the final database, netlist and parasitics read back from it.
ECO2_SCRIPTS := eco/eco2/metal.tcl eco/eco2/route.tcl eco/eco2/splice.py eco/eco2/finish.tcl flow/lib/report.tcl

# $(call eco2_env,BLOCK,DIR,SDC,ABSTRACT_DIR)
eco2_env = BLOCK=$(1) RESULTS=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NETLIST=none \
  SDC_FILE=$(abspath $(3)) ABSTRACT_DIR=$(abspath $(4)) FLOW_LIB=$(abspath flow/lib) \
  ECO_START=$(abspath $(BUILD)/$(1)/12_fill.odb)

# $(call eco2_layout_rules,BLOCK,DIR,SDC,SETUP,ABSTRACT_DIR,LEFS,GDS,EXTRA)
define eco2_layout_rules
$(2)/layout.stamp: $(BUILD)/$(1)/12_fill.odb $(8) FORCE
	$$(call stamp,$(BUILD)/$(1)/12_fill.odb $(3) constraints/$(1).shift.sdc $$(FLOW_COMMON) $(4) $$(ECO2_SCRIPTS) eco/eco2/$(subst rxdsp_,,$(1)).tcl $(8))

$(2)/final.def: $(2)/layout.stamp
	$$(call logged,$(2)/logs/edit.log,$$(call eco2_env,$(1),$(2),$(3),$(5)) $$(call run_pnr,eco/eco2/$(subst rxdsp_,,$(1)).tcl))
	$$(call logged,$(2)/logs/route.log,$$(call eco2_env,$(1),$(2),$(3),$(5)) $$(call run_pnr,eco/eco2/route.tcl))
	@test -f $(2)/eco2_route.drc.rpt && test ! -s $(2)/eco2_route.drc.rpt || { echo "FAILED: the router left violations, see $(2)/eco2_route.drc.rpt"; exit 1; }
	cd $(2) && python3 $$(abspath eco/eco2/splice.py) eco2_edit.def eco2_route.def eco2_nets.txt eco2_kept.txt final.def
	$$(call logged,$(2)/logs/finish.log,$$(call eco2_env,$(1),$(2),$(3),$(5)) $$(call run_pnr,eco/eco2/finish.tcl))
	@grep -q "Found 0 net violations" $(2)/logs/finish.log || { echo "FAILED: antenna violations, see $(2)/logs/finish.log"; exit 1; }
	@grep -h "^eco2: " $(2)/logs/edit.log $(2)/logs/finish.log | tee $(2)/eco2_summary.txt

$(2)/final.odb $(2)/12_fill.odb $(2)/final.v $(2)/final_slow.spef $(2)/final_fast.spef: $(2)/final.def ;

$(2)/gds.stamp: $(2)/final.def FORCE
	$$(call stamp,$(2)/final.def flow/lib/stream.py $(6) $(7))

$(2)/final.gds: $(2)/gds.stamp
	$$(call logged,$(2)/logs/stream.log,$$(call run_stream,$$(abspath $(2)/final.def),$(1),$$(abspath $$(TECH_LEFS) $(6)),$$(abspath $$(CELL_GDS) $(7)),$$(abspath $$@)))
endef

$(eval $(call eco2_layout_rules,rxdsp_lane,$(ECO2_LANE),$(LANE_SDC),$(LANE_SETUP),$(LANE)/abstract,$(LANE_LEFS),$(LANE_GDS),))
$(eval $(call eco2_layout_rules,rxdsp_top,$(ECO2_TOP),$(TOP_SDC),$(TOP_SETUP),$(ECO2_LANE)/abstract,$(ECO2_TOP_LEFS),$(ECO2_LANE)/final.gds,$(ECO2_LANE_VIEWS) $(ECO2_TOP)/eco2_select.txt))

# The top's edit takes a net equal to the ID register's select from this list
$(ECO2_TOP)/eco2_select.txt: $(TOP)/final.v eco/eco2/find_select.py
	@mkdir -p $(@D)
	python3 eco/eco2/find_select.py $(TOP)/final.v $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@

# ECO LANE VIEWS
# Written again from the ECO lane, each corner in a session of its own, as for release 2.1
$(ECO2_LANE)/abstract.stamp: $(ECO2_LANE)/final.def FORCE
	$(call stamp,$(ECO2_LANE)/12_fill.odb $(LANE_VIEW_SDC_func) $(LANE_VIEW_SDC_shift) $(FLOW_COMMON) $(LANE_SETUP) \
	  flow/lib/step_abstract.tcl flow/lib/abstract.tcl flow/lib/clock.tcl flow/lib/merge_views.py)

$(ECO2_LANE)/abstract/rxdsp_lane.%.sdc: $(ECO2_LANE)/abstract.stamp
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $(LANE_VIEW_SDC_$*) > $@

define eco2_lane_view_rules
$(ECO2_LANE)/abstract/rxdsp_lane_$(1).$(2).lib: $(ECO2_LANE)/abstract/rxdsp_lane.$(2).sdc
	$$(call logged,$(ECO2_LANE)/logs/abstract_$(1)_$(2).log,CORNER=$(1) VIEW_MODE=$(2) \
	  $$(call pnr_env,rxdsp_lane,$(ECO2_LANE),$$<) ABSTRACT_DIR=$$(abspath $(ECO2_LANE)/abstract) \
	  $$(call run_pnr,flow/lib/step_abstract.tcl))
endef
$(foreach corner,slow fast typ,$(foreach mode,func ideal shift,$(eval $(call eco2_lane_view_rules,$(corner),$(mode)))))

$(ECO2_LANE)/abstract/rxdsp_lane_%.lib: $(ECO2_LANE)/abstract/rxdsp_lane_%.func.lib $(ECO2_LANE)/abstract/rxdsp_lane_%.ideal.lib \
  $(ECO2_LANE)/abstract/rxdsp_lane_%.shift.lib
	VIEW_ASYNC_PINS="$(LANE_ASYNC_PINS)" python3 flow/lib/merge_views.py $^ $@

$(ECO2_LANE)/abstract/rxdsp_lane.lef: $(ECO2_LANE)/abstract/rxdsp_lane_slow.func.lib ;

.PHONY: eco2 eco2-lane eco2-top
eco2-lane: $(ECO2_LANE)/synth/rxdsp_lane.v $(ECO2_LANE)/final.gds $(ECO2_LANE_VIEWS)
eco2-top: $(ECO2_TOP)/synth/rxdsp_top.v $(ECO2_TOP)/final.gds
eco2: eco2-lane eco2-top

# PROJECT CHECKS ON THE ECO LAYOUTS
# The project's checks of release 2.1 run again on both ECO layouts, with their
# netlists, parasitics, sign-off runs and patched sources, into build/eco2/checks. The
# floorplan check reads the final databases, since an ECO has no placement stage, and
# the outline's own figures from release 2.1's floorplan.
ECO2_CHECKS := $(ECO2)/checks
ECO2_SIGNED := $(BUILD)/signoff
ECO2_CHECK_VARS = CHECKS=$(ECO2_CHECKS) LANE_CHECK_STAGE=final TOP_CHECK_STAGE=final \
  CHECK_LANE_NETLIST=$(ECO2_LANE)/final.v CHECK_TOP_NETLIST=$(ECO2_TOP)/final.v \
  CHECK_LANE_SPEF_slow=$(ECO2_LANE)/final_slow.spef CHECK_LANE_SPEF_fast=$(ECO2_LANE)/final_fast.spef \
  CHECK_TOP_SPEF_slow=$(ECO2_TOP)/final_slow.spef CHECK_TOP_SPEF_fast=$(ECO2_TOP)/final_fast.spef \
  XCHECK_LANE_NETLIST=$(ECO2_LANE)/final.v XCHECK_TOP_NETLIST=$(ECO2_TOP)/final.v \
  XCHECK_TOP_BENCH=$(ECO2_SRC)/tb/rxdsp_xcheck_tb.sv XCHECK_LANE_BENCH=$(ECO2_SRC)/tb/rxdsp_lane_xcheck_tb.sv \
  XCHECK_FILES="$(abspath $(addprefix $(ECO2_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/top/*.v)) tb/rxdsp_xcheck_tb.sv))" \
  SIGNED_OFF_LANE_NETLIST=$(ECO2_SIGNED)/rxdsp_lane_eco2/layout/final.v \
  SIGNED_OFF_TOP_NETLIST=$(ECO2_SIGNED)/rxdsp_top_eco2/layout/final.v \
  SIGNED_OFF_LANE_SPEF=$(ECO2_SIGNED)/rxdsp_lane_eco2/parasitics/$(SIGNED_OFF_SPEF_$(LOOP_CORNER)) \
  SIGNED_OFF_TOP_SPEF=$(ECO2_SIGNED)/rxdsp_top_eco2/parasitics/$(SIGNED_OFF_SPEF_$(LOOP_CORNER)) \
  NETLIST_BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(sort $(wildcard model/*.sv)) tb/rxdsp_tb.sv) tb/rxdsp_netlist_watch.sv" \
  OUTLINE_LANE_GDS=$(ECO2_LANE)/final.gds OUTLINE_LANE_LEF=$(ECO2_LANE)/abstract/rxdsp_lane.lef
ECO2_SIM_CHECKS := xcheck xcheck-netlist scan-shift flat-timing gray-table clock-check outline-shapes slew-netlist loop-latency
ECO2_PROJECT_CHECKS := eco2-check-lane eco2-check-top $(addprefix eco2-,$(ECO2_SIM_CHECKS))

.PHONY: eco2-project-checks $(ECO2_PROJECT_CHECKS)

# $(call eco2_check,BLOCK,DIR,SDC,ABSTRACT_DIR)
define eco2_check
$(call logged,$(2)/logs/check.log,CHECK_STAGE=final CHECK_BASE_RESULTS=$(abspath $(BUILD)/$(1)) \
  $(call eco2_env,$(1),$(2),$(3),$(4)) $(call run_pnr,flow/lib/step_check.tcl))
$(call logged,$(2)/logs/check_floorplan.log,CHECK_STAGE=final CHECK_BASE_RESULTS=$(abspath $(BUILD)/$(1)) \
  $(call eco2_env,$(1),$(2),$(3),$(4)) $(call run_pnr,flow/check_floorplan.tcl))
@grep "^check: spares" $(2)/logs/check_floorplan.log
endef

eco2-check-lane: $(ECO2_LANE)/final.def
	$(call eco2_check,rxdsp_lane,$(ECO2_LANE),$(LANE_SDC),$(LANE)/abstract)

eco2-check-top: $(ECO2_TOP)/final.def
	$(call eco2_check,rxdsp_top,$(ECO2_TOP),$(TOP_SDC),$(ECO2_LANE)/abstract)

$(addprefix eco2-,$(ECO2_SIM_CHECKS)): eco2-%: $(ECO2_LANE)/final.def $(ECO2_TOP)/final.def $(ECO2_LANE_VIEWS) $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory $* $(ECO2_CHECK_VARS)

eco2-project-checks: $(ECO2_PROJECT_CHECKS)

# LANE VIEWS AGAINST RELEASE 2.1
# The pins whose arcs or capacitance moved, at each corner
.PHONY: eco2-liberty-changes
eco2-liberty-changes: $(ECO2_LANE_VIEWS) $(LANE_VIEWS)
	@$(foreach corner,slow typ fast,echo "corner $(corner)"; \
	  python3 eco/eco2/liberty_changes.py $(LANE)/abstract/rxdsp_lane_$(corner).lib $(ECO2_LANE)/abstract/rxdsp_lane_$(corner).lib;)

# PICTURES OF THE CHANGE
# The wires that the fix added (red) and took away (blue) over the new layout's first
# three metals: the lane's two spare inverters between the ADC capture register and
# the phase port, and the top's four spares beside the NAND and NOR of pslverr, in um
ECO2_WINDOW_lane := 665 0 815 55
ECO2_WINDOW_top := 1990 950 2100 1060
eco2_difference = DIFFERENCE_OLD=$(BUILD)/$(1)/final.gds DIFFERENCE_NEW=$(ECO2)/$(1)/final.gds \
  DIFFERENCE_BOX="$(ECO2_WINDOW_$(subst rxdsp_,,$(1)))" DIFFERENCE_PNG=$(2).full.png klayout -b -zz -r eco/eco2/difference.py && \
  pngquant --force --quality 60-90 --output $(2) $(2).full.png && rm -f $(2).full.png

.PHONY: eco2-pictures
eco2-pictures: $(LANE)/final.gds $(TOP)/final.gds $(ECO2_LANE)/final.gds $(ECO2_TOP)/final.gds eco/eco2/difference.py
	$(call eco2_difference,rxdsp_lane,doc/rxdsp_lane_eco2.png)
	$(call eco2_difference,rxdsp_top,doc/rxdsp_top_eco2.png)

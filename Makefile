include tools/tools.mk

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x16_c2_bm_bist
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_slow := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# OUTLINE
# The 4:1 block by default. OUTLINE=narrow builds the derivative for the AFE's 760 um
# pair pitch, from the same constraints, with the settings in flow/*_narrow and
# its own build folders, sign-off runs, checks and hand-off.
OUTLINE ?=
ifeq ($(OUTLINE),)
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),narrow)
OUTLINE_SUFFIX := _narrow
else
$(error OUTLINE must be empty or narrow)
endif
# SOURCES
# The 4:1 block is built for AFE revision B, from a copy of the sources with the
# revision B patches of ECO 2 applied (eco/eco2/*.patch, into build/eco2/src). The
# narrow outline is built for revision A, from the sources as they stand.
REVISION_B := $(BUILD)/eco2
REVISION_B_SRC := $(REVISION_B)/src
REVISION_B_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
REVISION_B_SOURCES := $(sort $(wildcard rtl/*/*.v tb/*.sv model/*.sv))
SRC := $(if $(OUTLINE),,$(REVISION_B_SRC)/)

$(REVISION_B)/src.stamp: $(REVISION_B_SOURCES) $(REVISION_B_PATCHES) FORCE
	$(call stamp,$(REVISION_B_SOURCES) $(REVISION_B_PATCHES))

$(REVISION_B_SRC)/patched: $(REVISION_B)/src.stamp
	@rm -rf $(REVISION_B_SRC) && mkdir -p $(REVISION_B_SRC)
	cp -r rtl tb model $(REVISION_B_SRC)/
	@for patch in $(REVISION_B_PATCHES); do \
	  echo "patch $$patch"; patch -s -d $(REVISION_B_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(REVISION_B_SRC)/%: $(REVISION_B_SRC)/patched ;

.PHONY: revision-b-src
revision-b-src: $(REVISION_B_SRC)/patched

# INPUTS
COMMON_RTL := $(addprefix $(SRC),$(sort $(wildcard rtl/common/*.v)))
LANE_RTL ?= $(addprefix $(SRC),$(sort $(wildcard rtl/lane/*.v))) $(COMMON_RTL)
TOP_RTL ?= $(addprefix $(SRC),$(sort $(wildcard rtl/top/*.v))) $(COMMON_RTL)
LANE_SDC ?= constraints/rxdsp_lane.func.sdc
TOP_SDC ?= constraints/rxdsp_top.func.sdc
SDC_DIR := /opt/signoff

# $(call settings,BLOCK): the folder of the block's flow settings under flow/
settings = $(1)$(OUTLINE_SUFFIX)

LANE := $(BUILD)/rxdsp_lane$(OUTLINE_SUFFIX)
TOP := $(BUILD)/rxdsp_top$(OUTLINE_SUFFIX)
FLOW_COMMON := flow/lib/setup.tcl
STAGE_floorplan := 2_floorplan
STAGE_scan_swap := 3_scan_swap
STAGE_pdn := 4_pdn
STAGE_global_place := 5_global_place
STAGE_scan_stitch := 6_scan_stitch
STAGE_place := 7_place
STAGE_clock := 8_clock
STAGE_global_route := 9_global_route
STAGE_route := 10_route
STAGE_eco := 11_eco
STAGE_fill := 12_fill
PREVIOUS_scan_swap := 2_floorplan
PREVIOUS_pdn := 3_scan_swap
PREVIOUS_global_place := 4_pdn
PREVIOUS_scan_stitch := 5_global_place
PREVIOUS_place := 6_scan_stitch
PREVIOUS_clock := 7_place
PREVIOUS_global_route := 8_clock
PREVIOUS_route := 9_global_route
PREVIOUS_eco := 10_route
PREVIOUS_fill := 11_eco
SCRIPTS_floorplan := flow/lib/floorplan.tcl
SCRIPTS_scan_swap := flow/lib/floorplan.tcl flow/lib/scan.tcl
SCRIPTS_pdn := flow/lib/floorplan.tcl flow/lib/pdn.tcl
SCRIPTS_global_place := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/ties.tcl
SCRIPTS_scan_stitch := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/spares.tcl
SCRIPTS_place := flow/lib/floorplan.tcl flow/lib/report.tcl
SCRIPTS_clock := flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/report.tcl flow/lib/shift_hold.tcl
SCRIPTS_global_route := flow/lib/floorplan.tcl flow/lib/antenna.tcl flow/lib/report.tcl
SCRIPTS_route := flow/lib/report.tcl
SCRIPTS_eco := flow/lib/floorplan.tcl flow/lib/report.tcl flow/lib/clock.tcl flow/lib/shift_hold.tcl
SCRIPTS_fill :=

# A stamp is rewritten only when the content of its inputs changes, so a stage reruns
# on new content and not on a new date alone. Its lines run under make -n too, so that
# a dry run lists only the stages that would really rerun.
define stamp
+@mkdir -p $(@D)
+@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } > $@.new
+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# $(call logged,LOGFILE,COMMAND)
define logged
@mkdir -p $(dir $(1))
@echo "run $(notdir $(basename $(1)))"
@start=$$(date +%s); \
  if ! ( $(2) ) > $(1) 2>&1; then tail -40 $(1); echo "FAILED: see $(1)"; exit 1; fi; \
  echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee $(basename $(1)).time
endef

# $(call pnr_env,BLOCK,DIR,SDC)
pnr_env = BLOCK=$(call settings,$(1)) RESULTS=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  NETLIST=$(abspath $(2)/synth/$(1).v) SDC_FILE=$(abspath $(3)) ABSTRACT_DIR=$(abspath $(LANE)/abstract)

# BLOCK RULES
# $(1) block, $(2) build folder, $(3) RTL, $(4) SDC, $(5) extra libraries, $(6) extra LEFs, $(7) setup inputs,
# $(8) extra GDS
define block_rules
$(2)/synth.stamp: $(3) $(4) $(5) FORCE
	$$(call stamp,$(3) $(4) $(5) $(6) $$(SYNTH_SCRIPT) tools/tools.mk,$$(SYNTH_DONT_USE))

$(2)/synth/$(1).v: $(2)/synth.stamp
	@rm -rf $(2)/synth && mkdir -p $(2)/synth
	$$(call logged,$(2)/logs/synth.log,SYNTH_TOP=$(1) SYNTH_FILES="$$(abspath $(3))" \
	  SYNTH_LIBS="$$(CELL_LIB_slow) $(5)" SYNTH_LEFS="$$(TECH_LEFS) $(6)" \
	  SYNTH_SDC=$$(abspath $(4)) SYNTH_SDC_DIR=$$(SDC_DIR) SYNTH_OUT=$$(abspath $(2)/synth) $$(run_synth))
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(2)/logs/synth.log | tee $(2)/synth/summary.txt

$(2)/floorplan.stamp: $(2)/synth/$(1).v FORCE
	$$(call stamp,$(2)/synth/$(1).v $(4) $$(FLOW_COMMON) $(7) flow/lib/step_floorplan.tcl $$(SCRIPTS_floorplan) flow/$(call settings,$(1))/floorplan.tcl flow/$(call settings,$(1))/pins.tcl $(6))

$(2)/2_floorplan.odb: $(2)/floorplan.stamp
	$$(call logged,$(2)/logs/floorplan.log,$$(call pnr_env,$(1),$(2),$(4)) $$(call run_pnr,flow/lib/step_floorplan.tcl))

$(foreach step,scan_swap pdn global_place scan_stitch place clock global_route route eco fill,
$(2)/$(step).stamp: $(2)/$$(PREVIOUS_$(step)).odb FORCE
	$$(call stamp,$(2)/$$(PREVIOUS_$(step)).odb $(4) $$(FLOW_COMMON) $(7) flow/lib/step_$(step).tcl $$(SCRIPTS_$(step)))

$(2)/$$(STAGE_$(step)).odb: $(2)/$(step).stamp
	$$(call logged,$(2)/logs/$(step).log,$$(call pnr_env,$(1),$(2),$(4)) $$(call run_pnr,flow/lib/step_$(step).tcl))
)

$(2)/final.def: $(2)/12_fill.odb ;

$(2)/gds.stamp: $(2)/12_fill.odb FORCE
	$$(call stamp,$(2)/final.def flow/lib/stream.py $(6) $(8))

$(2)/final.gds: $(2)/gds.stamp
	$$(call logged,$(2)/logs/stream.log,$$(call run_stream,$$(abspath $(2)/final.def),$(1),$$(abspath $$(TECH_LEFS) $(6)),$$(abspath $$(CELL_GDS) $(8)),$$(abspath $$@)))
endef

LANE_SETUP := flow/rxdsp_lane/setup.tcl flow/rxdsp_lane/clock.tcl flow/rxdsp_lane/eco.tcl
TOP_SETUP := flow/rxdsp_top/setup.tcl flow/rxdsp_top/clock.tcl flow/rxdsp_top/eco.tcl flow/rxdsp_lane/setup.tcl \
  constraints/rxdsp_top.shift.sdc
ifneq ($(OUTLINE_SUFFIX),)
LANE_SETUP += $(foreach file,setup clock eco,flow/rxdsp_lane$(OUTLINE_SUFFIX)/$(file).tcl) flow/lib/pin_rows.tcl
TOP_SETUP += $(foreach file,setup clock eco,flow/rxdsp_top$(OUTLINE_SUFFIX)/$(file).tcl) flow/lib/pin_rows.tcl
endif
LANE_LIBS := $(SRAM_LIB_slow)
LANE_LEFS := $(SRAM_DIR)/lef/$(SRAM).lef
TOP_LIBS := $(LANE)/abstract/rxdsp_lane_slow.lib
TOP_LEFS := $(LANE)/abstract/rxdsp_lane.lef
LANE_GDS := $(SRAM_DIR)/gds/$(SRAM).gds
TOP_GDS := $(LANE)/final.gds

$(eval $(call block_rules,rxdsp_lane,$(LANE),$(LANE_RTL),$(LANE_SDC),$(LANE_LIBS),$(LANE_LEFS),$(LANE_SETUP),$(LANE_GDS)))
$(eval $(call block_rules,rxdsp_top,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP_SETUP),$(TOP_GDS)))

# CHECKS
# $(1) block, $(2) build folder, $(3) SDC, $(4) stage checked, $(5) setup inputs
define check_rules
$(2)/check.stamp: $(2)/$(4).odb FORCE
	$$(call stamp,$(2)/$(4).odb $(3) $$(FLOW_COMMON) $(5) flow/lib/step_check.tcl flow/check_floorplan.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl)

$(2)/check.pass: $(2)/check.stamp
	$$(call logged,$(2)/logs/check.log,CHECK_STAGE=$(4) $$(call pnr_env,$(1),$(2),$(3)) $$(call run_pnr,flow/lib/step_check.tcl))
	@touch $$@

$(2)/floorplan_check.pass: $(2)/check.stamp
	$$(call logged,$(2)/logs/check_floorplan.log,CHECK_STAGE=$(4) $$(call pnr_env,$(1),$(2),$(3)) $$(call run_pnr,flow/check_floorplan.tcl))
	@touch $$@
endef

$(eval $(call check_rules,rxdsp_lane,$(LANE),$(LANE_SDC),7_place,$(LANE_SETUP)))
$(eval $(call check_rules,rxdsp_top,$(TOP),$(TOP_SDC),7_place,$(TOP_SETUP)))

# The checker must see a wrong setting fail: here the SRAM column is asked for in MX
check-floorplan-bad: $(LANE)/7_place.odb
	@mkdir -p $(LANE)/logs
	@if CHECK_STAGE=7_place CHECK_OVERRIDE='set macro_orientation MX' $(call pnr_env,rxdsp_lane,$(LANE),$(LANE_SDC)) \
	    $(call run_pnr,flow/check_floorplan.tcl) > $(LANE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "FAILED: the floorplan check passed a wrong setting"; exit 1; \
	else \
	  grep "^check: FAIL" $(LANE)/logs/check_floorplan_bad.log; echo "floorplan check refused the wrong setting, as it must"; \
	fi

# The spare targets must see a hole: a copy of the placed lane without the spare groups
# of its south-east corner
SPARES_CUT_BOX := 640 0 1024.8 340

check-spares-bad: $(LANE)/7_place.odb flow/checks/spares_cut.tcl
	@mkdir -p $(LANE)/logs
	@$(call pnr_env,rxdsp_lane,$(LANE),$(LANE_SDC)) SPARES_CUT_BOX="$(SPARES_CUT_BOX)" $(call run_pnr,flow/checks/spares_cut.tcl) \
	  > $(LANE)/logs/spares_cut.log 2>&1 || { tail -20 $(LANE)/logs/spares_cut.log; echo "FAILED: see $(LANE)/logs/spares_cut.log"; exit 1; }
	@grep "^spares:" $(LANE)/logs/spares_cut.log
	@if CHECK_STAGE=7_place.spares_cut $(call pnr_env,rxdsp_lane,$(LANE),$(LANE_SDC)) \
	    $(call run_pnr,flow/check_floorplan.tcl) > $(LANE)/logs/check_spares_bad.log 2>&1; then \
	  echo "FAILED: the floorplan check passed a lane without the spares of a corner"; exit 1; \
	fi
	@grep "^check: spares:" $(LANE)/logs/check_spares_bad.log
	@grep "^check: FAIL every point of the rows within" $(LANE)/logs/check_spares_bad.log || \
	  { echo "FAILED: the floorplan check failed for another reason, see $(LANE)/logs/check_spares_bad.log"; exit 1; }
	@echo "floorplan check refused the lane without the spares of a corner, as it must"

# The derivative's channel check must see each fault: a copy of the placed top with the
# c-d channel at 40.02 um, and one without the b-c channel's VSS strap
# $(call channel_bad,FAULT,EXPECTED)
define channel_bad
@$(call pnr_env,rxdsp_top,$(TOP),$(TOP_SDC)) CHANNEL_CUT=$(1) $(call run_pnr,flow/checks/channel_cut.tcl) \
  > $(TOP)/logs/channel_$(1).log 2>&1 || { tail -20 $(TOP)/logs/channel_$(1).log; exit 1; }
@grep "^channels:" $(TOP)/logs/channel_$(1).log
@if CHECK_STAGE=7_place.channel_$(1) $(call pnr_env,rxdsp_top,$(TOP),$(TOP_SDC)) \
    $(call run_pnr,flow/check_floorplan.tcl) > $(TOP)/logs/check_channel_$(1).log 2>&1; then \
  echo "FAILED: the floorplan check passed the top with fault $(1)"; exit 1; fi
@grep "^check: FAIL" $(TOP)/logs/check_channel_$(1).log
@test "$$(grep -c '^check: FAIL' $(TOP)/logs/check_channel_$(1).log)" -eq 1 && \
  grep -q "^check: FAIL $(2)" $(TOP)/logs/check_channel_$(1).log || \
  { echo "FAILED: the floorplan check failed for another reason, see $(TOP)/logs/check_channel_$(1).log"; exit 1; }
endef

check-channels-bad: $(TOP)/7_place.odb flow/checks/channel_cut.tcl
	@test -n "$(OUTLINE_SUFFIX)" || { echo "check-channels-bad is for OUTLINE=narrow"; exit 1; }
	@mkdir -p $(TOP)/logs
	$(call channel_bad,wide,channel west of u_lane_d 40.02 um)
	$(call channel_bad,vss,0 VSS strap on TopMetal1 in the channel from 1480.20)
	@echo "floorplan check refused the wide channel and the channel without VSS, as it must"

# EQUIVALENCE
LANE_CLOCKS := smp rxclk txclk test_clk
TOP_CLOCKS := smp_a smp_b smp_c smp_d rxclk txclk pclk test_clk
LANE_EQ_LIBS := $(abspath $(CELL_LIB_slow) $(LANE_LIBS))
TOP_EQ_LIBS := $(abspath $(CELL_LIB_slow) $(TOP_LIBS))

$(LANE)/equivalence.stamp: $(LANE)/7_place.odb FORCE
	$(call stamp,$(LANE)/7_place.v $(LANE_RTL) $(EQUIVALENCE_FILES))

$(LANE)/equivalence.pass: $(LANE)/equivalence.stamp
	$(call logged,$(LANE)/logs/equivalence.log,$(call run_equivalence,$(LANE)/equivalence,rxdsp_lane,$(LANE)/7_place.v,$(LANE)/synth/stages,$(LANE_EQ_LIBS),$(LANE_CLOCKS),scan_en: 0,scan_out,$(abspath $(LANE_RTL))))
	@touch $@

$(TOP)/equivalence.stamp: $(TOP)/7_place.odb FORCE
	$(call stamp,$(TOP)/7_place.v $(TOP_RTL) $(EQUIVALENCE_FILES))

$(TOP)/equivalence.pass: $(TOP)/equivalence.stamp
	$(call logged,$(TOP)/logs/equivalence.log,$(call run_equivalence,$(TOP)/equivalence,rxdsp_top,$(TOP)/7_place.v,$(TOP)/synth/stages,$(TOP_EQ_LIBS),$(TOP_CLOCKS),scan_en: 0,scan_out,$(abspath $(TOP_RTL))))
	@touch $@

# LANE ABSTRACT
# Each corner's view is written in a session of its own, from constraints without the
# driving cells, which name the slow library. Each view holds the functional clocks'
# arcs, from the func constraints, and the test_clk arcs, from the shift constraints.
# The asynchronous pins' functional arcs come from a view with ideal clocks, since the
# top bounds those paths without clock latency, and a setup arc less the lane's
# insertion would hide up to 1.3 ns there.
LANE_VIEW_SDC_func := $(LANE_SDC)
LANE_VIEW_SDC_ideal := $(LANE_SDC)
LANE_VIEW_SDC_shift := constraints/rxdsp_lane.shift.sdc
LANE_ASYNC_PINS := rst_smp_n rst_rxclk_n rst_txclk_n cfg_data* cfg_toggle err_value* err_seq* err_toggle \
  cfg_ack cfg_reload lane_status* fifo_wr_gray*

$(LANE)/abstract.stamp: $(LANE)/12_fill.odb FORCE
	$(call stamp,$(LANE)/12_fill.odb $(LANE_VIEW_SDC_func) $(LANE_VIEW_SDC_shift) $(FLOW_COMMON) $(LANE_SETUP) \
	  flow/lib/step_abstract.tcl flow/lib/abstract.tcl flow/lib/clock.tcl flow/lib/merge_views.py)

$(LANE)/abstract/rxdsp_lane.%.sdc: $(LANE)/abstract.stamp
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $(LANE_VIEW_SDC_$*) > $@

define lane_view_rules
$(LANE)/abstract/rxdsp_lane_$(1).$(2).lib: $(LANE)/abstract/rxdsp_lane.$(2).sdc
	$$(call logged,$(LANE)/logs/abstract_$(1)_$(2).log,CORNER=$(1) VIEW_MODE=$(2) \
	  $$(call pnr_env,rxdsp_lane,$(LANE),$$<) $$(call run_pnr,flow/lib/step_abstract.tcl))
endef
$(foreach corner,slow fast typ,$(foreach mode,func ideal shift,$(eval $(call lane_view_rules,$(corner),$(mode)))))

$(LANE)/abstract/rxdsp_lane_%.lib: $(LANE)/abstract/rxdsp_lane_%.func.lib $(LANE)/abstract/rxdsp_lane_%.ideal.lib \
  $(LANE)/abstract/rxdsp_lane_%.shift.lib
	VIEW_ASYNC_PINS="$(LANE_ASYNC_PINS)" python3 flow/lib/merge_views.py $^ $@

$(LANE)/abstract/rxdsp_lane.lef: $(LANE)/abstract/rxdsp_lane_slow.func.lib ;

LANE_VIEWS := $(foreach corner,slow fast typ,$(LANE)/abstract/rxdsp_lane_$(corner).lib) $(LANE)/abstract/rxdsp_lane.lef

# PLACED DEF FOR THE EARLY SIGN-OFF RUN
$(LANE)/placed.def: $(LANE)/7_place.odb
	cp $(LANE)/7_place.def $@

$(TOP)/placed.def: $(TOP)/7_place.odb
	cp $(TOP)/7_place.def $@

# OUTLINE FROM THE SYNTHESIZED AREA
outline-lane: $(LANE)/synth/rxdsp_lane.v
	@tclsh flow/lib/outline.tcl $$(awk '/^area /{print $$2; exit}' $(LANE)/synth/summary.txt) 0.52 162.54 7.56

# OUTLINE OF THE NARROW DERIVATIVE
# From the 4:1 lane's freeze area, the 760 um pair pitch and release 2.1's placed top
outline-narrow: build/rxdsp_lane/synth/rxdsp_lane.v build/rxdsp_top/7_place.odb flow/lib/outline_narrow.py
	@python3 flow/lib/outline_narrow.py $$(awk '/^set freeze_area /{print $$3}' flow/rxdsp_lane_narrow/setup.tcl) \
	  $$(awk '/^area /{print $$2; exit}' build/rxdsp_lane/synth/summary.txt) 760.0 40.0 0.52 2 0.60 \
	  build/rxdsp_top/7_place.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef signoff/rxdsp_top.limits.toml

# PICTURES
picture-lane: $(LANE)/12_fill.odb
	$(call logged,$(LANE)/logs/picture.log,$(call run_picture,$(abspath $(LANE)/final.def),$(abspath $(LANE_LEFS)),$(abspath doc/rxdsp_lane_routed$(OUTLINE_SUFFIX).png),1.6))

picture-top: $(TOP)/12_fill.odb
	$(call logged,$(TOP)/logs/picture.log,$(call run_picture,$(abspath $(TOP)/final.def),$(abspath $(TOP_LEFS)),$(abspath doc/rxdsp_top_routed$(OUTLINE_SUFFIX).png),3.5))

# Close-ups of the merged GDS: the west edge of lane c beside the b-c channel, and the
# port strip under lane a at a supply strap, in um
CLOSEUP_channel_edge := 2118 728 2140 746
CLOSEUP_port_strip := 228 0 254 16
closeup = CLOSEUP_GDS=$(TOP)/final.gds CLOSEUP_LYP=$(PLATFORM_DIR)/sg13g2.lyp CLOSEUP_BOX="$(CLOSEUP_$(1))" \
  CLOSEUP_PNG=$(2).full.png klayout -b -zz -r flow/lib/closeup.py && \
  pngquant --force --quality 60-90 --output $(2) $(2).full.png && rm -f $(2).full.png

picture-closeups: $(TOP)/final.gds flow/lib/closeup.py
	$(call closeup,channel_edge,doc/rxdsp_top_channel_edge.png)
	$(call closeup,port_strip,doc/rxdsp_top_port_strip.png)

# TARGETS
.PHONY: all check lane top synth-lane floorplan-lane scan-swap-lane pdn-lane global-place-lane \
  scan-stitch-lane place-lane check-lane equivalence-lane abstract-lane \
  clock-lane global-route-lane route-lane eco-lane fill-lane gds-lane \
  synth-top floorplan-top place-top check-top equivalence-top ci-flow check-floorplan-bad check-spares-bad \
  clock-top global-route-top route-top eco-top fill-top gds-top \
  outline-lane outline-narrow picture-lane picture-top picture-closeups clean-lane clean-top versions

all: lane top
check: check-lane check-top

synth-lane: $(LANE)/synth/rxdsp_lane.v
floorplan-lane: $(LANE)/2_floorplan.odb
scan-swap-lane: $(LANE)/3_scan_swap.odb
pdn-lane: $(LANE)/4_pdn.odb
global-place-lane: $(LANE)/5_global_place.odb
scan-stitch-lane: $(LANE)/6_scan_stitch.odb
place-lane: $(LANE)/7_place.odb $(LANE)/placed.def
check-lane: $(LANE)/floorplan_check.pass $(LANE)/check.pass
clock-lane: $(LANE)/8_clock.odb
global-route-lane: $(LANE)/9_global_route.odb
route-lane: $(LANE)/10_route.odb
eco-lane: $(LANE)/11_eco.odb
fill-lane: $(LANE)/12_fill.odb
gds-lane: $(LANE)/final.gds
equivalence-lane: $(LANE)/equivalence.pass
abstract-lane: $(LANE_VIEWS)
lane: place-lane equivalence-lane gds-lane abstract-lane

synth-top: $(TOP)/synth/rxdsp_top.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/7_place.odb $(TOP)/placed.def
check-top: $(TOP)/floorplan_check.pass $(TOP)/check.pass
clock-top: $(TOP)/8_clock.odb
global-route-top: $(TOP)/9_global_route.odb
route-top: $(TOP)/10_route.odb
eco-top: $(TOP)/11_eco.odb
fill-top: $(TOP)/12_fill.odb
gds-top: $(TOP)/final.gds
equivalence-top: $(TOP)/equivalence.pass
top: place-top equivalence-top gds-top

$(TOP)/synth.stamp: $(LANE_VIEWS)

# CI: the lane from synthesis to placement, its equivalence, the floorplan check and
# its failure on a wrong setting and on missing spares, then the constraint checks
ci-flow: place-lane equivalence-lane $(LANE)/floorplan_check.pass check-floorplan-bad check-spares-bad $(LANE)/check.pass
	@cat $(LANE)/logs/*.time

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(EQUIVALENCE_VERSION); $(SIM_VERSION); $(TIMER_VERSION)

# CONTINUOUS INTEGRATION
# Sign-off checks of the sources and the bench, the lane's flow through
# placement with its equivalence proof, the top placed on the lane's views,
# the floorplan targets, and the early constraint checks of both levels. Each
# sign-off run gets its own folder, since a run empties it first.
SIGNOFF_CI := $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow place-top check-top ci-early narrow-ci-narrow

# Mutants are drawn at the top, over the RTL of both levels, and coverage
# counts from the RTL freeze on. The 4:1 block runs the revision B sources and bench,
# and the narrow top the sources as they stand.
ci-function: $(REVISION_B_SRC)/patched
	signoff run signoff/rxdsp_top.toml --only lock,design,bench,coverage,mutants -j 12 --out $(SIGNOFF_CI)/rxdsp_top.function
	signoff run signoff/rxdsp_lane.toml --only lock,design,bench -j 12 --out $(SIGNOFF_CI)/rxdsp_lane.function
	signoff run signoff/rxdsp_top_narrow.toml --only lock,design,bench -j 12 --out $(SIGNOFF_CI)/rxdsp_top_narrow.function

ci-early: place-lane place-top
	signoff run signoff/rxdsp_lane$(OUTLINE_SUFFIX).toml --early $(LANE)/placed.def --out $(SIGNOFF_CI)/rxdsp_lane$(OUTLINE_SUFFIX).early
	signoff run signoff/rxdsp_top$(OUTLINE_SUFFIX).toml --early $(TOP)/placed.def --out $(SIGNOFF_CI)/rxdsp_top$(OUTLINE_SUFFIX).early

# The narrow outline through placement, its floorplan checks with the two faulty
# channels, and the early sign-off of both its levels
ci-narrow: place-lane place-top check-lane check-top check-channels-bad ci-early

# CHECKS BY SIMULATION AND FLAT TIMING
# Four-state reset, scan shift, flat timing of both levels, the Gray bus table, the
# clock tree, the bench on the signed-off netlists and the timing recovery loop. Each
# *-bad target feeds its check a faulty input and passes only if the check refuses it.
include tools/checks.mk

CHECKS := $(BUILD)/checks$(OUTLINE_SUFFIX)
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CHECK_SDC_func ?= constraints/rxdsp_top.func.sdc
CHECK_SDC_shift ?= constraints/rxdsp_top.shift.sdc

# NETLISTS AND PARASITICS
# The routed netlists once they exist, else the placed ones. Any stage can be named.
# Each level and corner takes the routed SPEF where it is given or found. Without it a
# routed layout is extracted here and an unrouted one gets placement estimates, one
# file for both corners.
LANE_CHECK_STAGE ?= $(if $(wildcard $(LANE)/final.v),final,7_place)
TOP_CHECK_STAGE ?= $(if $(wildcard $(TOP)/final.v),final,7_place)
CHECK_LANE_NETLIST ?= $(LANE)/$(LANE_CHECK_STAGE).v
CHECK_TOP_NETLIST ?= $(TOP)/$(TOP_CHECK_STAGE).v
check_routed_spef = $(wildcard $(1)/final_$(2).spef)
CHECK_LANE_SPEF_slow ?= $(call check_routed_spef,$(LANE),slow)
CHECK_LANE_SPEF_fast ?= $(call check_routed_spef,$(LANE),fast)
CHECK_TOP_SPEF_slow ?= $(call check_routed_spef,$(TOP),slow)
CHECK_TOP_SPEF_fast ?= $(call check_routed_spef,$(TOP),fast)
check_lane_spef = $(or $(CHECK_LANE_SPEF_$(1)),$(CHECKS)/parasitics/rxdsp_lane.$(LANE_CHECK_STAGE).spef)
check_top_spef = $(or $(CHECK_TOP_SPEF_$(1)),$(CHECKS)/parasitics/rxdsp_top.$(TOP_CHECK_STAGE).spef)
CHECK_ROUTED_STAGES := 10_route 11_eco 12_fill final
CHECK_TREE_STAGES := 8_clock 9_global_route $(CHECK_ROUTED_STAGES)
check_stage_parasitics = $(if $(filter $(CHECK_ROUTED_STAGES),$(1)),extracted RC,placement estimates)
# $(call check_parasitics,CORNER)
check_parasitics = $(if $(CHECK_LANE_SPEF_$(1)),routed SPEF,$(call check_stage_parasitics,$(LANE_CHECK_STAGE))) for the lane \
  and $(if $(CHECK_TOP_SPEF_$(1)),routed SPEF,$(call check_stage_parasitics,$(TOP_CHECK_STAGE))) for the top
check_stage_name = $(if $(filter $(CHECK_ROUTED_STAGES),$(1)),routed,$(1))
CHECK_NETLISTS = the lane's $(call check_stage_name,$(LANE_CHECK_STAGE)) and the top's $(call check_stage_name,$(TOP_CHECK_STAGE)) netlists
CHECK_CLOCK_TREE ?= $(if $(filter-out $(CHECK_TREE_STAGES),$(LANE_CHECK_STAGE) $(TOP_CHECK_STAGE)),0,1)

# $(call parasitics_env,BLOCK,DIR,STAGE,SPEF)
parasitics_env = BLOCK=$(call settings,$(1)) RESULTS=$(abspath $(2)) STAGE=$(3) SPEF_FILE=$(abspath $(4)) \
  KIND=$(if $(filter $(CHECK_ROUTED_STAGES),$(3)),extracted,estimated) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ABSTRACT_DIR=$(abspath $(LANE)/abstract)

$(CHECKS)/parasitics/rxdsp_lane.%.spef: $(LANE)/%.v flow/checks/parasitics.tcl
	@mkdir -p $(@D) $(CHECKS)/logs
	@$(call run_check_script,$(call parasitics_env,rxdsp_lane,$(LANE),$*,$@),flow/checks/parasitics.tcl,$(CHECKS)/logs/parasitics_lane_$*.log)

$(CHECKS)/parasitics/rxdsp_top.%.spef: $(TOP)/%.v flow/checks/parasitics.tcl
	@mkdir -p $(@D) $(CHECKS)/logs
	@$(call run_check_script,$(call parasitics_env,rxdsp_top,$(TOP),$*,$@),flow/checks/parasitics.tcl,$(CHECKS)/logs/parasitics_top_$*.log)

# $(call flat_env,MODE,CORNER,OUT,LANE_NETLIST,TOP_NETLIST,LANE_SPEF,TOP_SPEF)
flat_env = MODE=$(1) CORNER=$(2) OUT=$(abspath $(3)) BLOCK=$(call settings,rxdsp_top) RESULTS=$(abspath $(TOP)) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ABSTRACT_DIR=$(abspath $(LANE)/abstract) \
  SDC_FILE=$(abspath $(CHECK_SDC_$(1))) LANE_NETLIST=$(abspath $(4)) TOP_NETLIST=$(abspath $(5)) \
  LANE_SPEF=$(abspath $(6)) TOP_SPEF=$(abspath $(7)) PARASITICS="$(call check_parasitics,$(2))" CLOCK_TREE=$(CHECK_CLOCK_TREE)
# $(call flat_now,MODE,CORNER,OUT): the netlists and parasitics checked
flat_now = $(call flat_env,$(1),$(2),$(3),$(CHECK_LANE_NETLIST),$(CHECK_TOP_NETLIST),$(call check_lane_spef,$(2)),$(call check_top_spef,$(2)))
flat_inputs = $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(call check_lane_spef,$(1)) $(call check_top_spef,$(1)) \
  flow/checks/flat_design.tcl $(FLOW_COMMON) $(TOP_SETUP)

# A copy of the top's SPEF without the net at one lane pin, for the *-bad targets. The
# lane's half of that net still annotates its driver, so the timer's own count of
# drivers without parasitics stays as it was.
# $(call drop_lane_net,SPEF,LANE,PIN,OUT)
drop_lane_net = awk -v lane=$(2) -v pin='$(3)' ' \
  $$0 == "*NAME_MAP" { names = 1 } \
  names && $$2 == lane { id = $$1 } \
  /^\*D_NET / { block = ""; held = 1 } \
  held { block = block $$0 "\n" } \
  held && $$1 == "*I" && ($$2 == id ":" pin || $$2 == lane ":" pin) { drop = 1 } \
  held && $$1 == "*END" { if (drop) dropped++; else printf "%s", block; held = 0; drop = 0; next } \
  !held { print } \
  END { exit (dropped != 1) }' $(1) > $(4) || { echo "FAILED: no single net at $(2)/$(3) in $(1)"; exit 1; }

# Lane a's first skew FIFO pointer bit, from its lane pin to the top's synchronizer
GRAY_CUT := $(CHECKS)/bad/rxdsp_top.gray_cut
define gray_cut_rule
$(GRAY_CUT).$(1).spef: $(call check_top_spef,$(1)) FORCE
	@mkdir -p $$(@D)
	@$$(call drop_lane_net,$$<,u_lane_a,fifo_wr_gray[0],$$@)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call gray_cut_rule,$(corner))))

# FOUR-STATE RESET
XCHECK_FILES := $(abspath $(LANE_RTL) $(addprefix $(SRC),$(sort $(wildcard rtl/top/*.v)) tb/rxdsp_xcheck_tb.sv))

xcheck:
	@mkdir -p $(CHECKS)/logs
	@echo "run xcheck"
	@$(call run_xsim,rxdsp_xcheck_tb,$(XCHECK_FILES)) > $(CHECKS)/logs/xcheck.log 2>&1; status=$$?; \
	  grep "^xcheck:" $(CHECKS)/logs/xcheck.log | head -40; \
	  test $$status -eq 0 && grep -q "^xcheck: PASS" $(CHECKS)/logs/xcheck.log || \
	  { echo "FAILED: see $(CHECKS)/logs/xcheck.log"; exit 1; }

# The resets are never asserted, so every register stays unknown
xcheck-bad:
	@mkdir -p $(CHECKS)/logs
	@if $(call run_xsim,rxdsp_xcheck_tb,$(XCHECK_FILES),+skip_reset) > $(CHECKS)/logs/xcheck_bad.log 2>&1; then \
	  echo "FAILED: xcheck passed without a reset"; exit 1; fi
	@grep -m3 "^xcheck: FAIL" $(CHECKS)/logs/xcheck_bad.log || \
	  { echo "FAILED: xcheck failed for another reason, see $(CHECKS)/logs/xcheck_bad.log"; exit 1; }
	@echo "xcheck refused the run without a reset, as it must"

# FOUR-STATE RESET ON THE NETLISTS
# The top's bench runs unchanged on the top's netlist with the lane's in each lane.
# The lane's own bench drives the lane netlist alone, as the top would. Both watch
# the window 2 store by its RTL names, which a view bound into the lane netlist
# gives back.
XCHECK_LANE_NETLIST ?= $(LANE)/final.v
XCHECK_TOP_NETLIST ?= $(TOP)/final.v
XCHECK_TOP_BENCH ?= $(SRC)tb/rxdsp_xcheck_tb.sv
XCHECK_LANE_BENCH ?= $(SRC)tb/rxdsp_lane_xcheck_tb.sv
XCHECK_VIEWS := tb/rxdsp_xcheck_netlist_views.sv
XCHECK_INPUTS = $(XCHECK_TOP_BENCH) $(XCHECK_LANE_BENCH) $(XCHECK_VIEWS)

# $(call xcheck_netlist,BENCH,FILES,LOG): prints the bench's lines, or the first of
# the log where the bench printed none, and the run time
xcheck_netlist = ( start=$$(date +%s); \
  $(call run_netlist_sim,$(1),$(abspath $(2) $(XCHECK_VIEWS))) > $(3) 2>&1; status=$$?; \
  if grep -q "^xcheck:" $(3); then grep "^xcheck:" $(3) | head -40; else head -5 $(3); fi; \
  echo "run time $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q "^xcheck: PASS$$" $(3) && ! grep -q "^xcheck: FAIL" $(3) )

# Both levels run, whatever the first gives
xcheck-netlist: $(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST) $(XCHECK_INPUTS)
	@mkdir -p $(CHECKS)/logs
	@echo "run xcheck on $(XCHECK_TOP_NETLIST) with $(XCHECK_LANE_NETLIST) in each lane"
	@$(call xcheck_netlist,rxdsp_xcheck_tb,$(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST) $(XCHECK_TOP_BENCH),$(CHECKS)/logs/xcheck_netlist_top.log); \
	  top=$$?; \
	  echo "run xcheck on $(XCHECK_LANE_NETLIST) alone"; \
	  $(call xcheck_netlist,rxdsp_lane_xcheck_tb,$(XCHECK_LANE_NETLIST) $(XCHECK_LANE_BENCH),$(CHECKS)/logs/xcheck_netlist_lane.log); \
	  lane=$$?; \
	  test $$top -eq 0 || echo "FAILED: the top, see $(CHECKS)/logs/xcheck_netlist_top.log"; \
	  test $$lane -eq 0 || echo "FAILED: the lane, see $(CHECKS)/logs/xcheck_netlist_lane.log"; \
	  test $$top -eq 0 && test $$lane -eq 0

# Copies with the reset pin of one register tied high: the top bit of tap 10 of
# pair a's DFE, whose clock gate stays closed in reset, and the lane's reload
# request. Each holds its value while its domain is in reset, so it stays unknown
# past the release. A register that only follows reset registers would not show,
# since it fills while the clocks run in reset. The alignment flag served before
# release 4.2, whose synthesis clears it from the reset state of its inputs.
XCHECK_BAD := $(CHECKS)/bad/xcheck

# $(call tie_reset,REGISTER): the netlist on standard input, with the reset pin of
# the flop of REGISTER tied high
tie_reset = awk -v tie="1'b1" '/^ sg13g2_sdfrbpq_[0-9]+ $(1)\$$/ { found = 1 } \
  found && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(" tie ")"); found = 0 } { print }'

$(XCHECK_BAD)/rxdsp_top.dfe_tap.v: $(XCHECK_TOP_NETLIST) FORCE
	@mkdir -p $(@D)
	$(call tie_reset,\\u_dfe_a\.tap_10\[13\]) < $< > $@
	@if cmp -s $< $@; then echo "FAILED: no register of the DFE tap in $<"; exit 1; fi

$(XCHECK_BAD)/rxdsp_lane.cfg_reload.v: $(XCHECK_LANE_NETLIST) FORCE
	@mkdir -p $(@D)
	$(call tie_reset,\\u_config\.cfg_reload) < $< > $@
	@if cmp -s $< $@; then echo "FAILED: no register of the reload request in $<"; exit 1; fi

xcheck-netlist-bad: $(XCHECK_BAD)/rxdsp_top.dfe_tap.v $(XCHECK_BAD)/rxdsp_lane.cfg_reload.v $(XCHECK_LANE_NETLIST) \
    $(XCHECK_INPUTS)
	@mkdir -p $(CHECKS)/logs
	@if $(call xcheck_netlist,rxdsp_xcheck_tb,$(XCHECK_LANE_NETLIST) $(XCHECK_BAD)/rxdsp_top.dfe_tap.v $(XCHECK_TOP_BENCH),$(CHECKS)/logs/xcheck_netlist_bad_top.log); then \
	  echo "FAILED: xcheck passed a top whose DFE tap has no reset"; exit 1; fi
	@grep -q "^xcheck: FAIL at [0-9]* ps: rx_dec of pair 0 is x*$$" $(CHECKS)/logs/xcheck_netlist_bad_top.log || \
	  { echo "FAILED: xcheck failed the top for another reason, see $(CHECKS)/logs/xcheck_netlist_bad_top.log"; exit 1; }
	@if $(call xcheck_netlist,rxdsp_lane_xcheck_tb,$(XCHECK_BAD)/rxdsp_lane.cfg_reload.v $(XCHECK_LANE_BENCH),$(CHECKS)/logs/xcheck_netlist_bad_lane.log); then \
	  echo "FAILED: xcheck passed a lane whose reload request has no reset"; exit 1; fi
	@grep -q "^xcheck: FAIL at [0-9]* ps: cfg_reload is x$$" $(CHECKS)/logs/xcheck_netlist_bad_lane.log || \
	  { echo "FAILED: xcheck failed the lane for another reason, see $(CHECKS)/logs/xcheck_netlist_bad_lane.log"; exit 1; }
	@echo "xcheck refused the top and the lane with a reset left out, as it must"

.PHONY: xcheck-netlist xcheck-netlist-bad

# SCAN SHIFT
# The chains are traced in each netlist, and their lengths drive the shift benches.
# These and the timing runs below take seconds, so they run every time, whatever
# netlists and parasitics are named.
# $(call chain_env,NETLISTS,TOP,PORTS,OUT)
chain_env = NETLISTS="$(abspath $(1))" TOP=$(2) PORTS=$(3) OUT=$(abspath $(4)) \
  LEFS="$(abspath $(TECH_LEFS) $(LANE_LEFS))" LIBS="$(abspath $(CELL_LIB_slow) $(SRAM_LIB_slow))"

# $(call trace_chains,NETLISTS,TOP,PORTS,OUT,LOG)
trace_chains = $(call run_check_script,$(call chain_env,$(1),$(2),$(3),$(4)),flow/checks/scan_chains.tcl,$(5))

$(CHECKS)/scan/rxdsp_lane.chains: $(CHECK_LANE_NETLIST) flow/checks/scan_chains.tcl FORCE
	@mkdir -p $(@D) $(CHECKS)/logs
	@$(call trace_chains,$(CHECK_LANE_NETLIST),rxdsp_lane,4,$@,$(CHECKS)/logs/chains_lane.log) || \
	  { grep "^scan:" $(CHECKS)/logs/chains_lane.log; rm -f $@; exit 1; }

$(CHECKS)/scan/rxdsp_top.chains: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) flow/checks/scan_chains.tcl FORCE
	@mkdir -p $(@D) $(CHECKS)/logs
	@$(call trace_chains,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),rxdsp_top,20,$@,$(CHECKS)/logs/chains_top.log) || \
	  { grep "^scan:" $(CHECKS)/logs/chains_top.log; rm -f $@; exit 1; }

# $(call scan_shift,LEVEL,NETLISTS,CHAINS,LOG)
scan_shift = ( $(call run_netlist_sim,$(1)_scan_tb,$(abspath $(2) tb/rxdsp_scan_shift_tb.sv),+chains=$(abspath $(3))) \
  > $(4) 2>&1; status=$$?; grep "^scan:" $(4) | head -40; test $$status -eq 0 && grep -q "^scan: PASS" $(4) )

scan-shift: $(CHECKS)/scan/rxdsp_lane.chains $(CHECKS)/scan/rxdsp_top.chains
	@echo "run scan shift, lane"
	@$(call scan_shift,rxdsp_lane,$(CHECK_LANE_NETLIST),$(CHECKS)/scan/rxdsp_lane.chains,$(CHECKS)/logs/scan_lane.log) || \
	  { echo "FAILED: see $(CHECKS)/logs/scan_lane.log"; exit 1; }
	@echo "run scan shift, top with the lane netlists"
	@$(call scan_shift,rxdsp_top,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),$(CHECKS)/scan/rxdsp_top.chains,$(CHECKS)/logs/scan_top.log) || \
	  { echo "FAILED: see $(CHECKS)/logs/scan_top.log"; exit 1; }

# Two copies of the lane. In the first, flop number 1000 has its scan enable tied low,
# which the trace cannot see and the shift must. In the second its scan input is cut,
# which the trace must refuse.
SCAN_BAD := $(CHECKS)/bad/scan

$(SCAN_BAD)/rxdsp_lane.enable_low.v: $(CHECK_LANE_NETLIST) FORCE
	@mkdir -p $(@D)
	awk -v tie="1'b0" '/\.SCE\(/ && ++count == 1000 { sub(/\.SCE\([^)]*\)/, ".SCE(" tie ")") } { print }' $< > $@

$(SCAN_BAD)/rxdsp_lane.input_cut.v: $(CHECK_LANE_NETLIST) FORCE
	@mkdir -p $(@D)
	awk -v tie="1'b0" '/\.SCD\(/ && ++count == 1000 { sub(/\.SCD\([^)]*\)/, ".SCD(" tie ")") } { print }' $< > $@

scan-shift-bad: $(SCAN_BAD)/rxdsp_lane.enable_low.v $(SCAN_BAD)/rxdsp_lane.input_cut.v flow/checks/scan_chains.tcl
	@mkdir -p $(CHECKS)/logs
	@$(call trace_chains,$(SCAN_BAD)/rxdsp_lane.enable_low.v,rxdsp_lane,4,$(SCAN_BAD)/enable_low.chains,$(CHECKS)/logs/chains_bad_enable.log) || \
	  { echo "FAILED: the chains of the copy with a low scan enable were not traced"; exit 1; }
	@if $(call scan_shift,rxdsp_lane,$(SCAN_BAD)/rxdsp_lane.enable_low.v,$(SCAN_BAD)/enable_low.chains,$(CHECKS)/logs/scan_bad_enable.log); then \
	  echo "FAILED: the shift passed a chain with a flop out of shift"; exit 1; fi
	@if $(call trace_chains,$(SCAN_BAD)/rxdsp_lane.input_cut.v,rxdsp_lane,4,$(SCAN_BAD)/input_cut.chains,$(CHECKS)/logs/chains_bad_cut.log); then \
	  echo "FAILED: the trace passed a cut chain"; exit 1; fi
	@grep "^scan: FAIL" $(CHECKS)/logs/chains_bad_cut.log
	@echo "scan shift refused both broken chains, as it must"

# FLAT TIMING
# One session a mode and corner, each writing a summary line and its reports
define flat_rule
$(CHECKS)/flat/$(1).$(2).summary: $(call flat_inputs,$(2)) $(CHECK_SDC_$(1)) flow/checks/flat_timing.tcl FORCE
	@mkdir -p $$(@D) $(CHECKS)/logs
	@echo "run flat timing, $(1) at $(2)"
	@$$(call run_check_script,$$(call flat_now,$(1),$(2),$(CHECKS)/flat/$(1).$(2)),flow/checks/flat_timing.tcl,$(CHECKS)/logs/flat_$(1)_$(2).log) || \
	  { tail -20 $(CHECKS)/logs/flat_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

FLAT_SUMMARIES := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat/$(mode).$(corner).summary))
FLAT_LINE := '^(func|shift) +(slow|fast) +(-?[0-9]+\.[0-9]+ +){4}[0-9]+ +[0-9]+ (pass|fail)$$'

$(CHECKS)/flat_timing.txt: $(FLAT_SUMMARIES)
	@{ echo "Flat timing of $(CHECK_TOP_NETLIST) with $(CHECK_LANE_NETLIST) in each lane"; \
	  $(foreach corner,$(CHECK_CORNERS),echo "Parasitics at $(corner): $(call check_parasitics,$(corner))";) \
	  echo "Hold is judged only on a built clock tree, here $(if $(filter 1,$(CHECK_CLOCK_TREE)),built,not built yet)."; \
	  echo "Times in ns. 'No RC' counts the drivers whose nets have no parasitics, and 'judged' those of"; \
	  echo "them that a constrained path runs through. A run with a judged driver fails."; \
	  echo ""; \
	  printf "%-6s %-5s %9s %9s %9s %9s %6s %6s %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "no RC" judged result; \
	  cat $^; \
	  echo ""; \
	  echo "Drivers without RC by class"; \
	  printf "%-6s %-5s %6s %6s  %s\n" mode corner count judged class; \
	  cat $(^:.summary=.rc); } > $@

# Every run must give one well-formed line, and every line must pass
flat-timing: $(CHECKS)/flat_timing.txt
	@cat $<
	@test $$(cat $(FLAT_SUMMARIES) | grep -c -E $(FLAT_LINE)) -eq $(words $(FLAT_SUMMARIES)) || \
	  { echo "FAILED: a flat timing summary is missing or unreadable"; exit 1; }
	@if grep -q " fail$$" $(FLAT_SUMMARIES); then \
	  grep -h "^flat: FAIL" $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/logs/flat_$(mode)_$(corner).log)) | head -20; \
	  echo "FAILED: flat timing misses, see $(CHECKS)/flat/*.rpt"; exit 1; fi

# The func constraints with every 8 ns clock at 5 ns
$(CHECKS)/bad/rxdsp_top.func.fast_clocks.sdc: $(CHECK_SDC_func)
	@mkdir -p $(@D)
	sed 's/-period 8\.0 /-period 5.0 /' $< > $@

# Each of two inputs must fail: the fast clocks, and the top's SPEF without the net of
# lane a's fifo_wr_gray[0] pin, whose slacks all stay met
flat-timing-bad: $(CHECKS)/bad/rxdsp_top.func.fast_clocks.sdc $(GRAY_CUT).slow.spef $(call flat_inputs,slow) flow/checks/flat_timing.tcl
	@mkdir -p $(CHECKS)/logs
	@$(call run_check_script,$(call flat_now,func,slow,$(CHECKS)/bad/flat_func_slow) SDC_FILE=$(abspath $<),flow/checks/flat_timing.tcl,$(CHECKS)/logs/flat_bad.log) || \
	  { echo "FAILED: flat timing did not run on the fast clocks"; exit 1; }
	@cat $(CHECKS)/bad/flat_func_slow.summary
	@grep -q " fail$$" $(CHECKS)/bad/flat_func_slow.summary || { echo "FAILED: flat timing passed 5 ns clocks"; exit 1; }
	@echo "flat timing refused the 5 ns clocks, as it must"
	@$(call run_check_script,$(call flat_now,func,slow,$(CHECKS)/bad/flat_gray_cut) TOP_SPEF=$(abspath $(GRAY_CUT).slow.spef),flow/checks/flat_timing.tcl,$(CHECKS)/logs/flat_bad_gray_cut.log) || \
	  { echo "FAILED: flat timing did not run without the top's net"; exit 1; }
	@cat $(CHECKS)/bad/flat_gray_cut.summary $(CHECKS)/bad/flat_gray_cut.rc
	@grep "^flat: FAIL" $(CHECKS)/logs/flat_bad_gray_cut.log
	@grep -q -E '^func +slow +([0-9]+\.[0-9]+ +){4}[0-9]+ +[1-9][0-9]* fail$$' $(CHECKS)/bad/flat_gray_cut.summary && \
	  grep -q "^flat: FAIL u_lane_a/.* has no RC and lies on a judged path (lane pin nets without the top's RC)" $(CHECKS)/logs/flat_bad_gray_cut.log || \
	  { echo "FAILED: flat timing did not refuse the lane pin net without the top's RC, see $(CHECKS)/logs/flat_bad_gray_cut.log"; exit 1; }
	@echo "flat timing refused the lane pin net without the top's RC, as it must"

# GRAY-CODED BUSES
define gray_rule
$(CHECKS)/gray/$(1).rows: $(call flat_inputs,$(1)) $(CHECK_SDC_func) flow/checks/gray_buses.tcl FORCE
	@mkdir -p $$(@D) $(CHECKS)/logs
	@echo "run Gray buses at $(1)"
	@$$(call run_check_script,$$(call flat_now,func,$(1),$(CHECKS)/gray/$(1)),flow/checks/gray_buses.tcl,$(CHECKS)/logs/gray_$(1).log) || \
	  { tail -20 $(CHECKS)/logs/gray_$(1).log; rm -f $$@; exit 1; }
	@grep "^gray: $(1) drivers without RC" $(CHECKS)/logs/gray_$(1).log
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call gray_rule,$(corner))))

# $(call gray_table,OUT,ROWS)
gray_table = tclsh flow/checks/gray_table.tcl $(1) "$(call check_parasitics,slow)" "$(CHECK_NETLISTS)" $(2)

# The table is built with the layout, commit and build that it comes from below its
# title. Only gray-table-doc copies it into doc/gray_buses.rst (the 4:1 block) or
# doc/gray_buses_narrow.rst, so a build leaves the checkout as it was.
GRAY_TABLE := $(CHECKS)/gray_table.rst
GRAY_TABLE_LAYOUT := routed lane and top$(if $(OUTLINE), of the $(OUTLINE) outline, of the 4:1 block)

gray-table: $(CHECK_CORNERS:%=$(CHECKS)/gray/%.rows) flow/checks/gray_table.tcl
	@rm -f $(CHECKS)/gray/table.rst $(GRAY_TABLE)
	@$(call gray_table,$(CHECKS)/gray/table.rst,$(CHECK_CORNERS:%=$(CHECKS)/gray/%.rows)); status=$$?; \
	  { sed -n 1,3p $(CHECKS)/gray/table.rst; \
	    echo "This table is generated by \`\`make gray-table\`\` (flow/checks/gray_table.tcl) from the"; \
	    echo "$(GRAY_TABLE_LAYOUT) of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow constraints eco || echo ' with local changes')," \
	      "built in \`\`$(BUILD)\`\`,"; \
	    echo "and copied here by \`\`make $(GRAY_TABLE_TARGET)\`\`. It is not edited by hand."; \
	    echo; sed -n '4,$$p' $(CHECKS)/gray/table.rst; } > $(GRAY_TABLE); \
	  cat $(GRAY_TABLE); \
	  exit $$status

GRAY_TABLE_TARGET := $(if $(OUTLINE),$(OUTLINE)-)gray-table-doc

gray-table-doc: gray-table
	cp $(GRAY_TABLE) doc/gray_buses$(OUTLINE_SUFFIX).rst

# Two faulty inputs, each of which must fail the table: one bit of lane b's skew FIFO
# pointer reaching its synchronizer 1.5 ns late, and the top's SPEF without the net of
# lane a's fifo_wr_gray[0] pin
gray-table-bad: $(foreach corner,$(CHECK_CORNERS),$(call flat_inputs,$(corner)) $(GRAY_CUT).$(corner).spef) $(CHECK_SDC_func) \
    flow/checks/gray_buses.tcl flow/checks/late_gray_bit.tcl flow/checks/gray_table.tcl
	@mkdir -p $(CHECKS)/bad $(CHECKS)/logs
	@$(foreach corner,$(CHECK_CORNERS),\
	  $(call run_check_script,$(call flat_now,func,$(corner),$(CHECKS)/bad/gray_$(corner)) EDIT_FILE=$(abspath flow/checks/late_gray_bit.tcl),flow/checks/gray_buses.tcl,$(CHECKS)/logs/gray_bad_$(corner).log) || \
	  { echo "FAILED: the Gray buses were not measured with the late bit"; exit 1; };)
	@if $(call gray_table,$(CHECKS)/bad/gray_table.rst,$(CHECK_CORNERS:%=$(CHECKS)/bad/gray_%.rows)); then \
	  echo "FAILED: the Gray table passed a late bit"; exit 1; fi
	@echo "the Gray table refused the late bit, as it must"
	@$(foreach corner,$(CHECK_CORNERS),\
	  $(call run_check_script,$(call flat_now,func,$(corner),$(CHECKS)/bad/gray_cut_$(corner)) TOP_SPEF=$(abspath $(GRAY_CUT).$(corner).spef),flow/checks/gray_buses.tcl,$(CHECKS)/logs/gray_bad_cut_$(corner).log) || \
	  { echo "FAILED: the Gray buses were not measured without the top's net"; exit 1; };)
	@grep -h "runs through .* which has no RC" $(CHECKS)/logs/gray_bad_cut_*.log
	@if $(call gray_table,$(CHECKS)/bad/gray_cut_table.rst,$(CHECK_CORNERS:%=$(CHECKS)/bad/gray_cut_%.rows)) > $(CHECKS)/logs/gray_bad_cut_table.log; then \
	  echo "FAILED: the Gray table passed a bus without RC"; exit 1; fi
	@grep "^gray: FAIL" $(CHECKS)/logs/gray_bad_cut_table.log
	@test $$(grep -c "^gray: FAIL fifo_pointer of u_lane_a at [a-z]*: drivers without RC on its paths: 1$$" $(CHECKS)/logs/gray_bad_cut_table.log) -eq 2 && \
	  ! grep "^gray: FAIL [a-z]" $(CHECKS)/logs/gray_bad_cut_table.log | grep -v -q "drivers without RC" || \
	  { echo "FAILED: the Gray table failed for another reason, see $(CHECKS)/logs/gray_bad_cut_table.log"; exit 1; }
	@echo "the Gray table refused lane a's skew FIFO pointer without the top's RC, as it must"

# CLOCK TREE
# $(call clock_check,CORNER,OUT,LANE_NETLIST,TOP_NETLIST,LANE_SPEF,TOP_SPEF,LOG)
clock_check = $(call run_check_script,$(call flat_env,func,$(1),$(2),$(3),$(4),$(5),$(6)),flow/checks/clock_tree.tcl,$(7))
CHECK_CLOCK_INPUTS := flow/checks/clock_tree.tcl flow/rxdsp_lane/clock.tcl flow/rxdsp_top/clock.tcl $(CHECK_SDC_func) \
  $(if $(OUTLINE_SUFFIX),flow/rxdsp_lane$(OUTLINE_SUFFIX)/clock.tcl flow/rxdsp_top$(OUTLINE_SUFFIX)/clock.tcl)

clock-check: $(foreach corner,$(CHECK_CORNERS),$(call flat_inputs,$(corner))) $(CHECK_CLOCK_INPUTS)
	@mkdir -p $(CHECKS)/clock $(CHECKS)/logs
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),echo "run clock check at $(corner)"; \
	  $(call clock_check,$(corner),$(CHECKS)/clock/$(corner),$(CHECK_LANE_NETLIST),$(CHECK_TOP_NETLIST),$(call check_lane_spef,$(corner)),$(call check_top_spef,$(corner)),$(CHECKS)/logs/clock_$(corner).log) || status=1; \
	  grep "^clock:" $(CHECKS)/logs/clock_$(corner).log | head -60;) \
	test $$status -eq 0 || { echo "FAILED: see $(CHECKS)/logs/clock_*.log"; exit 1; }

# The placed netlists, which have no tree
clock-check-bad: $(LANE)/7_place.v $(TOP)/7_place.v $(CHECKS)/parasitics/rxdsp_lane.7_place.spef \
    $(CHECKS)/parasitics/rxdsp_top.7_place.spef $(CHECK_CLOCK_INPUTS)
	@mkdir -p $(CHECKS)/bad $(CHECKS)/logs
	@if $(call clock_check,slow,$(CHECKS)/bad/clock_slow,$(LANE)/7_place.v,$(TOP)/7_place.v,$(CHECKS)/parasitics/rxdsp_lane.7_place.spef,$(CHECKS)/parasitics/rxdsp_top.7_place.spef,$(CHECKS)/logs/clock_bad.log); then \
	  echo "FAILED: the clock check passed a design without a tree"; exit 1; fi
	@grep "^clock: FAIL the clock tree is missing" $(CHECKS)/logs/clock_bad.log || \
	  { echo "FAILED: the clock check failed for another reason, see $(CHECKS)/logs/clock_bad.log"; exit 1; }
	@echo "the clock check refused the placed netlists, as it must"

# LANE SHAPES AGAINST ITS OUTLINE
# The top sees the lane only through its abstract, so no shape of the lane's GDS may
# reach past the outline that the abstract gives.
outline_shapes = OUTLINE_LEF=$(1) OUTLINE_GDS=$(2) OUTLINE_CELL=rxdsp_lane klayout -b -zz -r flow/checks/outline_shapes.py
OUTLINE_LANE_GDS ?= $(LANE)/final.gds
OUTLINE_LANE_LEF ?= $(LANE)/abstract/rxdsp_lane.lef

$(CHECKS)/outline_shapes.pass: $(OUTLINE_LANE_GDS) $(OUTLINE_LANE_LEF) flow/checks/outline_shapes.py
	@mkdir -p $(CHECKS)/logs
	$(call outline_shapes,$(OUTLINE_LANE_LEF),$(OUTLINE_LANE_GDS)) | tee $(CHECKS)/logs/outline_shapes.log
	@touch $@

outline-shapes: $(CHECKS)/outline_shapes.pass

outline-shapes-bad: $(LANE)/final.gds $(LANE)/abstract/rxdsp_lane.lef flow/checks/outline_shapes.py
	@mkdir -p $(CHECKS)/bad $(CHECKS)/logs
	@awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 - 0.5) } { print }' \
	  $(LANE)/abstract/rxdsp_lane.lef > $(CHECKS)/bad/rxdsp_lane.narrow.lef
	@if $(call outline_shapes,$(CHECKS)/bad/rxdsp_lane.narrow.lef,$(LANE)/final.gds) > $(CHECKS)/logs/outline_shapes_bad.log; then \
	  echo "FAILED: the outline check passed an outline 0.5 um narrower"; exit 1; fi
	@grep "^outline: FAIL" $(CHECKS)/logs/outline_shapes_bad.log
	@echo "the outline check refused a narrower outline, as it must"

# BENCH ON THE SIGNED-OFF NETLISTS
# The bench drives and reads the ports alone, so the top's final netlist with the
# lane's in each lane takes the place of the RTL unchanged. A watch bound into the
# bench fails any unknown output, which the bench itself would read as 0.
SIGNED_OFF ?= $(BUILD)/signoff
SIGNED_OFF_LANE_NETLIST ?= $(SIGNED_OFF)/rxdsp_lane$(OUTLINE_SUFFIX)/layout/final.v
SIGNED_OFF_TOP_NETLIST ?= $(SIGNED_OFF)/rxdsp_top$(OUTLINE_SUFFIX)/layout/final.v
NETLIST_BENCH_FILES := $(addprefix $(SRC),$(sort $(wildcard model/*.sv)) tb/rxdsp_tb.sv) tb/rxdsp_netlist_watch.sv
NETLIST_TEST ?= slew

# $(call bench_netlist,LANE_NETLIST,LOG): prints the checks, the first failures, the
# verdict, the figures and the run time
bench_netlist = ( start=$$(date +%s); \
  $(call run_bench_netlist,$(abspath $(1) $(SIGNED_OFF_TOP_NETLIST) $(NETLIST_BENCH_FILES)),+test=$(NETLIST_TEST)) > $(2) 2>&1; \
  status=$$?; grep -E "^(CHECK|BENCH|FIGURE) " $(2) | awk '/^BENCH FAIL [a-z_]+ t=/ && !/watchdog/ && ++shown > 8 { next } { print }'; \
  echo "run time $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q "^BENCH PASS$$" $(2) && grep -q "^CHECK unknown_output ok$$" $(2) && ! grep -q "^BENCH FAIL" $(2) )

slew-netlist: $(SIGNED_OFF_LANE_NETLIST) $(SIGNED_OFF_TOP_NETLIST) $(NETLIST_BENCH_FILES)
	@mkdir -p $(CHECKS)/logs
	@echo "run test=$(NETLIST_TEST) on $(SIGNED_OFF_TOP_NETLIST) with $(SIGNED_OFF_LANE_NETLIST)"
	@$(call bench_netlist,$(SIGNED_OFF_LANE_NETLIST),$(CHECKS)/logs/$(NETLIST_TEST)_netlist.log) || \
	  { echo "FAILED: see $(CHECKS)/logs/$(NETLIST_TEST)_netlist.log"; exit 1; }

# Both outlines' results side by side, into doc/netlist_slew.rst
slew-table: flow/checks/slew_table.py
	python3 flow/checks/slew_table.py doc/netlist_slew.rst $(BUILD)/checks/logs/slew_netlist.log \
	  $(BUILD)/checks_narrow/logs/slew_netlist.log

# A copy of the lane whose register of phase code bit 0 takes an unknown value. The
# bench alone reads it as 0 until the code turns odd, and the watch must fail it at once.
$(CHECKS)/bad/netlist/rxdsp_lane.phase_unknown.v: $(SIGNED_OFF_LANE_NETLIST) FORCE
	@mkdir -p $(@D)
	awk -v tie="1'bx" '/u_phase_out\.afe_phase\[0\]/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" tie ")"); found = 0 } { print }' $< > $@
	@if cmp -s $< $@; then echo "FAILED: no register of phase code bit 0 in $<"; exit 1; fi

slew-netlist-bad: $(CHECKS)/bad/netlist/rxdsp_lane.phase_unknown.v $(SIGNED_OFF_TOP_NETLIST) $(NETLIST_BENCH_FILES)
	@mkdir -p $(CHECKS)/logs
	@if $(call bench_netlist,$<,$(CHECKS)/logs/$(NETLIST_TEST)_netlist_bad.log); then \
	  echo "FAILED: the bench passed a lane with an unknown phase code bit"; exit 1; fi
	@grep -q "^BENCH FAIL unknown_output t=" $(CHECKS)/logs/$(NETLIST_TEST)_netlist_bad.log && \
	  grep -q "^BENCH FAIL afe_phase " $(CHECKS)/logs/$(NETLIST_TEST)_netlist_bad.log || \
	  { echo "FAILED: the bench failed for another reason, see $(CHECKS)/logs/$(NETLIST_TEST)_netlist_bad.log"; exit 1; }
	@echo "the watch and the bench refused the lane with an unknown phase code bit, as they must"

# TIMING RECOVERY LOOP
# The registers from the skew FIFO read pointer to afe_phase, found by their RTL names
# in the signed-off netlists and joined one path per edge, and the last segment timed
# at the slow corner on the signed-off parasitics
LOOP_CORNER := slow
LOOP_LIMIT_CYCLES := 7
SIGNED_OFF_SPEF_slow := slow_1p08V_125C.spef
SIGNED_OFF_LANE_SPEF ?= $(SIGNED_OFF)/rxdsp_lane$(OUTLINE_SUFFIX)/parasitics/$(SIGNED_OFF_SPEF_$(LOOP_CORNER))
SIGNED_OFF_TOP_SPEF ?= $(SIGNED_OFF)/rxdsp_top$(OUTLINE_SUFFIX)/parasitics/$(SIGNED_OFF_SPEF_$(LOOP_CORNER))
LOOP_INPUTS := $(SIGNED_OFF_LANE_NETLIST) $(SIGNED_OFF_LANE_SPEF) flow/checks/loop_latency.tcl flow/checks/flat_design.tcl \
  $(CHECK_SDC_func) $(FLOW_COMMON) $(TOP_SETUP)

# $(call loop_env,OUT,TOP_NETLIST,TOP_SPEF)
loop_env = MODE=func CORNER=$(LOOP_CORNER) OUT=$(abspath $(1)) BLOCK=$(call settings,rxdsp_top) RESULTS=$(abspath $(TOP)) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ABSTRACT_DIR=$(abspath $(LANE)/abstract) \
  SDC_FILE=$(abspath $(CHECK_SDC_func)) LANE_NETLIST=$(abspath $(SIGNED_OFF_LANE_NETLIST)) TOP_NETLIST=$(abspath $(2)) \
  LANE_SPEF=$(abspath $(SIGNED_OFF_LANE_SPEF)) TOP_SPEF=$(abspath $(3)) PARASITICS="signed-off SPEF" CLOCK_TREE=1 \
  LIMIT_CYCLES=$(LOOP_LIMIT_CYCLES)

loop-latency: $(LOOP_INPUTS) $(SIGNED_OFF_TOP_NETLIST) $(SIGNED_OFF_TOP_SPEF)
	@mkdir -p $(CHECKS)/logs
	@rm -f $(CHECKS)/loop_latency.txt $(CHECKS)/loop_latency.rpt
	@echo "run loop latency at $(LOOP_CORNER)"
	@$(call run_check_script,$(call loop_env,$(CHECKS)/loop_latency,$(SIGNED_OFF_TOP_NETLIST),$(SIGNED_OFF_TOP_SPEF)),flow/checks/loop_latency.tcl,$(CHECKS)/logs/loop_latency.log) || \
	  { grep "^loop: " $(CHECKS)/logs/loop_latency.log | head -20; echo "FAILED: see $(CHECKS)/logs/loop_latency.log"; exit 1; }
	@cat $(CHECKS)/loop_latency.txt

# The top's register of phase code bit 15 of pair b renamed, in its netlist and its
# parasitics alike, so that only the name is missing
LOOP_BAD := $(CHECKS)/bad/loop

$(LOOP_BAD)/rxdsp_top.v: $(SIGNED_OFF_TOP_NETLIST) FORCE
	@mkdir -p $(@D)
	sed 's/\\u_timing_recovery_b\.phase\[15\]\$$/\\u_timing_recovery_b.spare_phase[15]$$/' $< > $@
	@if cmp -s $< $@; then echo "FAILED: no register of phase code bit 15 of pair b in $<"; exit 1; fi

$(LOOP_BAD)/rxdsp_top.spef: $(SIGNED_OFF_TOP_SPEF) FORCE
	@mkdir -p $(@D)
	sed 's/u_timing_recovery_b\\\.phase\\\[15\\\]\\\$$/u_timing_recovery_b\\.spare_phase\\[15\\]\\$$/' $< > $@
	@if cmp -s $< $@; then echo "FAILED: no register of phase code bit 15 of pair b in $<"; exit 1; fi

# The signed-off top's SPEF without the net of lane a's fifo_rd_data[0] pin, which the
# loop's second step crosses
$(LOOP_BAD)/rxdsp_top.read_data_cut.spef: $(SIGNED_OFF_TOP_SPEF) FORCE
	@mkdir -p $(@D)
	@$(call drop_lane_net,$<,u_lane_a,fifo_rd_data[0],$@)

loop-latency-bad: $(LOOP_INPUTS) $(LOOP_BAD)/rxdsp_top.v $(LOOP_BAD)/rxdsp_top.spef $(LOOP_BAD)/rxdsp_top.read_data_cut.spef
	@mkdir -p $(CHECKS)/logs
	@if $(call run_check_script,$(call loop_env,$(LOOP_BAD)/loop_latency,$(LOOP_BAD)/rxdsp_top.v,$(LOOP_BAD)/rxdsp_top.spef),flow/checks/loop_latency.tcl,$(CHECKS)/logs/loop_latency_bad.log); then \
	  echo "FAILED: the loop latency passed a netlist without a register of the path"; exit 1; fi
	@grep "^loop: " $(CHECKS)/logs/loop_latency_bad.log
	@grep -q "^loop: missing register u_timing_recovery_b.phase\[15\] " $(CHECKS)/logs/loop_latency_bad.log || \
	  { echo "FAILED: the loop latency failed for another reason, see $(CHECKS)/logs/loop_latency_bad.log"; exit 1; }
	@echo "the loop latency refused the netlist without the register, as it must"
	@if $(call run_check_script,$(call loop_env,$(LOOP_BAD)/loop_read_data_cut,$(SIGNED_OFF_TOP_NETLIST),$(LOOP_BAD)/rxdsp_top.read_data_cut.spef),flow/checks/loop_latency.tcl,$(CHECKS)/logs/loop_latency_bad_cut.log); then \
	  echo "FAILED: the loop latency passed a lane pin net without the top's RC"; exit 1; fi
	@grep "^loop: " $(CHECKS)/logs/loop_latency_bad_cut.log
	@grep -q "^loop: no RC at u_lane_a/.* (lane pin nets without the top's RC) on pair a after edge 1$$" $(CHECKS)/logs/loop_latency_bad_cut.log && \
	  grep -q "^loop: FAIL drivers without RC on the loop: 1$$" $(CHECKS)/logs/loop_latency_bad_cut.log || \
	  { echo "FAILED: the loop latency failed for another reason, see $(CHECKS)/logs/loop_latency_bad_cut.log"; exit 1; }
	@echo "the loop latency refused the lane pin net without the top's RC, as it must"

# RTL EQUIVALENCE WITH RELEASE 1.1
# The units that the power work of release 2.0 changed are proved equal, from reset, to
# their RTL at RTL_BASE, which is release 1.1 with ECO 1 folded in. A clock gate stands
# for the enable of its registers and scan_en is held low. Units are proved alone, with
# the parameters that the lane gives them. The bad run drops the level
# term from the DFE's threshold enable, which must be found. Release 4.0 changed the
# function of top_config_receiver, top_error_return, lane_lms, lane_tx_store and
# lane_config (the ADC lead and the views of other domains' resets), and release 4.2
# took the reset off the skew FIFO's words, so only the DFE is still compared with
# release 1.1.
RTL_BASE := 8014451
RTL_EQUIVALENCE := $(CHECKS)/rtl_equivalence
RTL_UNITS := top_dfe
RTL_FILES_top_dfe := rtl/top/top_dfe.v rtl/top/top_dfe_change.v rtl/top/top_dfe_limit.v rtl/top/top_dfe_term.v \
  rtl/top/top_dfe_update.v rtl/common/rxdsp_clock_gate.v
RTL_FILES_top_config_receiver := rtl/top/top_config_receiver.v rtl/common/rxdsp_sync.v rtl/common/rxdsp_clock_gate.v
RTL_FILES_top_error_return := rtl/top/top_error_return.v rtl/common/rxdsp_clock_gate.v
RTL_FILES_lane_lms := rtl/lane/lane_lms.v rtl/lane/lane_bank_shift.v rtl/lane/lane_coefficient_step.v \
  rtl/common/rxdsp_sync.v rtl/common/rxdsp_clock_gate.v
RTL_FILES_lane_tx_store := rtl/lane/lane_tx_store.v rtl/common/rxdsp_sync.v rtl/common/rxdsp_clock_gate.v \
  rtl/common/rxdsp_sram_2p256x16.v
RTL_FILES_lane_config := rtl/lane/lane_config.v rtl/common/rxdsp_sync.v rtl/common/rxdsp_clock_gate.v
RTL_MACRO_LIBS_lane_tx_store := $(abspath $(SRAM_LIB_slow))
# The lane builds both with 16 direct echo taps
RTL_PARAMETERS_lane_lms := ECHO_DIRECT_TAPS=16
RTL_PARAMETERS_lane_tx_store := ECHO_DIRECT_TAPS=16
RTL_CLOCKS_top_dfe := clk
RTL_CLOCKS_top_config_receiver := clk
RTL_CLOCKS_top_error_return := clk
RTL_RESETS_top_dfe := rst_n
RTL_RESETS_top_config_receiver := rst_n
RTL_RESETS_top_error_return := rst_n
RTL_CLOCKS_lane_lms := clk
RTL_CLOCKS_lane_tx_store := clk_tx clk_smp
RTL_CLOCKS_lane_config := clk_smp clk_tx
RTL_RESETS_lane_lms := reset_n
RTL_RESETS_lane_tx_store := reset_tx_n reset_smp_n
RTL_RESETS_lane_config := reset_smp_n reset_tx_n

define rtl_unit_rule
$(RTL_EQUIVALENCE)/$(1).pass: $(RTL_FILES_$(1)) $(EQUIVALENCE_RTL_FILES)
	$$(call logged,$(CHECKS)/logs/rtl_equivalence_$(1).log,$$(call run_rtl_equivalence,$(RTL_EQUIVALENCE)/$(1),$(1),$(RTL_BASE),$(RTL_CLOCKS_$(1)),$(RTL_RESETS_$(1)),$(RTL_FILES_$(1)),$(RTL_MACRO_LIBS_$(1)),$(RTL_PARAMETERS_$(1))))
	@touch $$@
endef
$(foreach unit,$(RTL_UNITS),$(eval $(call rtl_unit_rule,$(unit))))

rtl-equivalence: $(foreach unit,$(RTL_UNITS),$(RTL_EQUIVALENCE)/$(unit).pass)

rtl-equivalence-bad:
	@rm -rf $(RTL_EQUIVALENCE)/bad && mkdir -p $(RTL_EQUIVALENCE)/bad/candidate
	sed 's/(slicer_level != level_used) | //' rtl/top/top_dfe.v > $(RTL_EQUIVALENCE)/bad/candidate/top_dfe.v
	@! cmp -s rtl/top/top_dfe.v $(RTL_EQUIVALENCE)/bad/candidate/top_dfe.v || { echo "FAILED: the bad copy is unchanged"; exit 1; }
	@if $(call run_rtl_equivalence_bad,$(RTL_EQUIVALENCE)/bad/top_dfe,top_dfe,$(RTL_BASE),$(RTL_CLOCKS_top_dfe),$(RTL_RESETS_top_dfe),$(RTL_FILES_top_dfe),,$(RTL_EQUIVALENCE)/bad/candidate) \
	  > $(CHECKS)/logs/rtl_equivalence_bad.log 2>&1; then \
	  echo "FAILED: the equivalence passed a threshold enable without its level term"; exit 1; fi
	@grep -q "$(RTL_EQUIVALENCE_REFUSED)" $(CHECKS)/logs/rtl_equivalence_bad.log || \
	  { echo "FAILED: the equivalence failed for another reason, see $(CHECKS)/logs/rtl_equivalence_bad.log"; exit 1; }
	@echo "the equivalence refused the threshold enable without its level term, as it must"

# MUTANT PROOFS
# Surviving mutants that no output of the specification can show are compared with
# their unit in the working tree, from reset in functional mode (scan_en and test_mode
# low). The copies come from flow/checks/mutant_copies.py. A run that ends undecided
# or times out fails. The lane's SRAM write clock mutant (lane 16) gets no run, since
# macros are compared at their pins.
MUTANT_PROOFS := $(CHECKS)/mutant_proofs
MUTANTS := top_dfe_threshold_gate lane_clocks_rxclk_test lane_lms_deadline lane_tx_store_next_rows
# deadline and next_rows clear only at clock edges in reset. The equivalence takes the
# first reset at its length but any later one as free, down to a pulse with no edge,
# which the specification's 8 cycle minimum rules out, so it finds them different.
# Their runs need a verdict, but not equivalence.
MUTANTS_EQUIVALENT := lane_clocks_rxclk_test
# The top_dfe copy ends undecided: the equivalence rejects its own proof of the netlist
# with the always-open gate, while the unchanged unit proves against itself. It is
# expected undecided, so that a verdict either way fails the target and is looked at.
MUTANTS_UNDECIDED := top_dfe_threshold_gate
MUTANT_UNIT_top_dfe_threshold_gate := top_dfe
MUTANT_UNIT_lane_clocks_rxclk_test := lane_clocks
MUTANT_UNIT_lane_lms_deadline := lane_lms
MUTANT_UNIT_lane_tx_store_next_rows := lane_tx_store
RTL_FILES_lane_clocks := rtl/lane/lane_clocks.v rtl/common/rxdsp_clock_mux.v rtl/common/rxdsp_reset_sync.v \
  rtl/common/rxdsp_reset_view.v
RTL_CLOCKS_lane_clocks := smp rxclk txclk test_clk
RTL_RESETS_lane_clocks := rst_smp_n rst_rxclk_n rst_txclk_n
# lane_clocks has no scan_en
MUTANT_CONSTANTS_lane_clocks_rxclk_test := test_mode=0
# The specification's shortest reset
MUTANT_RESET_CYCLES_lane_lms_deadline := 8
MUTANT_RESET_CYCLES_lane_tx_store_next_rows := 8

$(MUTANT_PROOFS)/copies/done: flow/checks/mutant_copies.py $(foreach mutant,$(MUTANTS),$(RTL_FILES_$(MUTANT_UNIT_$(mutant))))
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 flow/checks/mutant_copies.py $(@D)
	@touch $@

# $(call mutant_proof_args,MUTANT,WORKDIR)
define mutant_proof_args
$(2),$(MUTANT_UNIT_$(1)),$(RTL_CLOCKS_$(MUTANT_UNIT_$(1))),$(RTL_RESETS_$(MUTANT_UNIT_$(1))),$(RTL_FILES_$(MUTANT_UNIT_$(1))),$(RTL_MACRO_LIBS_$(MUTANT_UNIT_$(1))),$(RTL_PARAMETERS_$(MUTANT_UNIT_$(1))),$(MUTANT_PROOFS)/copies/$(1)
endef

# Each proof writes its line and passes, so that every mutant is run; mutant-proofs
# then fails on any line that is not the verdict expected.
define mutant_proof_rule
mutant-proof-$(1): $(MUTANT_PROOFS)/copies/done
	@mkdir -p $(CHECKS)/logs && echo "run mutant_proof_$(1)"
	@start=$$$$(date +%s); status=0; \
	  $$(call run_mutant_equivalence,$(call mutant_proof_args,$(1),$(MUTANT_PROOFS)/$(1)),$(MUTANT_CONSTANTS_$(1)),$(MUTANT_RESET_CYCLES_$(1))) \
	  > $(CHECKS)/logs/mutant_proof_$(1).log 2>&1 || status=$$$$?; \
	  seconds=$$$$(( $$$$(date +%s) - start )); \
	  echo "$(1): $$$$($$(call equivalence_verdict,$$$$status,$(CHECKS)/logs/mutant_proof_$(1).log)), $$$$seconds s" \
	  > $(MUTANT_PROOFS)/$(1).verdict
endef
$(foreach mutant,$(MUTANTS),$(eval $(call mutant_proof_rule,$(mutant))))

mutant-proofs: $(foreach mutant,$(MUTANTS),mutant-proof-$(mutant))
	@cat $(foreach mutant,$(MUTANTS),$(MUTANT_PROOFS)/$(mutant).verdict)
	@echo "lane_window1_write_clock: no proof, the SRAM is compared at its pins"
	@failed=0; for mutant in $(MUTANTS); do \
	  case " $(MUTANTS_EQUIVALENT) " in \
	    *" $$mutant "*) expected="equivalent" problem="is not proved equivalent";; \
	    *) case " $(MUTANTS_UNDECIDED) " in \
	         *" $$mutant "*) expected="undecided" problem="no longer ends undecided";; \
	         *) expected="(not )?equivalent" problem="ended without a verdict";; \
	       esac;; \
	  esac; \
	  grep -Eq "^$$mutant: $$expected, " $(MUTANT_PROOFS)/$$mutant.verdict || { echo "FAILED: $$mutant $$problem"; failed=1; }; \
	done; exit $$failed

# The lane_clocks copy with test_mode high passes the tied test clock, which must be found
mutant-proofs-bad: $(MUTANT_PROOFS)/copies/done
	@mkdir -p $(CHECKS)/logs
	@if $(call run_mutant_equivalence,$(MUTANT_PROOFS)/bad,lane_clocks,$(RTL_CLOCKS_lane_clocks),$(RTL_RESETS_lane_clocks),$(RTL_FILES_lane_clocks),,,$(MUTANT_PROOFS)/copies/lane_clocks_rxclk_test,test_mode=1,) \
	  > $(CHECKS)/logs/mutant_proof_bad.log 2>&1; then \
	  echo "FAILED: the equivalence passed the tied rxclk test clock in test mode"; exit 1; fi
	@grep -q "$(RTL_EQUIVALENCE_REFUSED)" $(CHECKS)/logs/mutant_proof_bad.log || \
	  { echo "FAILED: the equivalence failed for another reason, see $(CHECKS)/logs/mutant_proof_bad.log"; exit 1; }
	@echo "the equivalence refused the tied rxclk test clock in test mode, as it must"

.PHONY: mutant-proofs mutant-proofs-bad $(foreach mutant,$(MUTANTS),mutant-proof-$(mutant))

# POWER BREAKDOWN
# The power of each level by group and unit, from the sign-off's own power run of it
# (its instance powers and annotated activity) with the final layout and parasitics.
POWER_BREAKDOWN := $(CHECKS)/power
BREAKDOWN_CLOCKS_rxdsp_lane := smp rxclk txclk test_clk
BREAKDOWN_CLOCKS_rxdsp_top := smp_a smp_b smp_c smp_d rxclk txclk pclk test_clk
POWER_RUN ?= $(BUILD)/signoff

define breakdown_rule
$(POWER_BREAKDOWN)/$(1).tsv: $(POWER_RUN)/$(1)/report.json flow/lib/power_breakdown.tcl
	@mkdir -p $$(@D) $(CHECKS)/logs
	BREAKDOWN_LEVEL=$(1) BREAKDOWN_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $$(wildcard $(POWER_RUN)/$(1)/power/macro*.lib)" \
	  BREAKDOWN_ODB=$(POWER_RUN)/$(1)/layout/final.odb BREAKDOWN_SPEF=$(POWER_RUN)/$(1)/parasitics/typ_1p20V_25C.spef \
	  BREAKDOWN_ACTIVITY=$(POWER_RUN)/$(1)/activity/activity.tcl BREAKDOWN_INSTANCES=$(POWER_RUN)/$(1)/power/instances.tsv \
	  BREAKDOWN_CLOCKS="$(BREAKDOWN_CLOCKS_$(1))" BREAKDOWN_OUT=$$@.new \
	  openroad -exit -no_init flow/lib/power_breakdown.tcl < /dev/null > $(CHECKS)/logs/power_breakdown_$(1).log 2>&1 || \
	  { tail -20 $(CHECKS)/logs/power_breakdown_$(1).log; exit 1; }
	@mv $$@.new $$@
	@python3 flow/lib/power_table.py $$@
endef
$(foreach level,rxdsp_lane rxdsp_top,$(eval $(call breakdown_rule,$(level))))

power-breakdown: $(POWER_BREAKDOWN)/rxdsp_lane.tsv $(POWER_BREAKDOWN)/rxdsp_top.tsv

.PHONY: rtl-equivalence rtl-equivalence-bad power-breakdown

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad flat-timing flat-timing-bad gray-table gray-table-doc gray-table-bad \
  clock-check clock-check-bad outline-shapes outline-shapes-bad slew-netlist slew-netlist-bad loop-latency \
  loop-latency-bad checks-bad
checks-bad: rtl-equivalence-bad xcheck-bad xcheck-netlist-bad scan-shift-bad flat-timing-bad gray-table-bad clock-check-bad outline-shapes-bad \
  slew-netlist-bad loop-latency-bad check-spares-bad

# SIGN-OFF
# Every level from the sources to GDS, the whole sign-off of the lane and
# then of the top, and the project's own checks. The lane runs first, since
# the top's levels check reads its report.
.PHONY: signoff project-checks

PROJECT_CHECKS := check-lane check-top rtl-equivalence outline-shapes xcheck xcheck-netlist scan-shift flat-timing gray-table \
  clock-check slew-netlist loop-latency
project-checks: $(PROJECT_CHECKS)

# THE NARROW OUTLINE FROM THE MAIN BUILD
# narrow-TARGET makes TARGET for the derivative, in its own folders
ifeq ($(OUTLINE),)
narrow:
	@$(MAKE) --no-print-directory OUTLINE=narrow all

narrow-%:
	@$(MAKE) --no-print-directory OUTLINE=narrow $*
endif

# The derivative's project checks. rtl-equivalence compares units that revision B
# leaves as they are, so it runs once.
NARROW_PROJECT_CHECKS := $(addprefix narrow-,check-lane check-top outline-shapes xcheck xcheck-netlist scan-shift \
  flat-timing gray-table clock-check slew-netlist loop-latency)

# Each step runs whatever the ones before it gave, and the verdicts are listed at
# the end. The target fails if any step failed. The 4:1 lane runs first, then the 4:1
# top and the narrow lane side by side, then the narrow top, which reads its lane's
# report. The project's checks then run on both outlines.
SIGNOFF_PARALLEL_STEPS := signoff-top narrow-signoff-lane
SIGNOFF_PARALLEL_TOPS := narrow-signoff-top
SIGNOFF_STEPS = $(PROJECT_CHECKS) $(NARROW_PROJECT_CHECKS)

# $(call signoff_side_by_side,STEPS)
define signoff_side_by_side
@for step in $(1); do \
  ( if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
    echo "$$verdict $$step" > $(BUILD)/signoff/$$step.verdict ) & \
done; wait; \
for step in $(1); do \
  cat $(BUILD)/signoff/$$step.log; \
  cat $(BUILD)/signoff/$$step.verdict 2>/dev/null >> $(BUILD)/signoff/verdicts.txt || echo "FAIL $$step" >> $(BUILD)/signoff/verdicts.txt; \
done
endef

signoff: all narrow
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/verdicts.txt
	@if $(MAKE) --no-print-directory signoff-lane; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict signoff-lane" >> $(BUILD)/signoff/verdicts.txt
	$(call signoff_side_by_side,$(SIGNOFF_PARALLEL_STEPS))
	$(call signoff_side_by_side,$(SIGNOFF_PARALLEL_TOPS))
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step" >> $(BUILD)/signoff/verdicts.txt; \
	done
	@echo "VERDICTS"; cat $(BUILD)/signoff/verdicts.txt
	@! grep -q "^FAIL" $(BUILD)/signoff/verdicts.txt

# SIGNOFF_RECORD=--record renews runs/signoff.csv from these runs, after a change that
# moves the recorded figures.
.PHONY: signoff-lane signoff-top
signoff-lane:
	signoff run signoff/rxdsp_lane$(OUTLINE_SUFFIX).toml -j 12 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rxdsp_lane$(OUTLINE_SUFFIX)

signoff-top:
	signoff run signoff/rxdsp_top$(OUTLINE_SUFFIX).toml -j 12 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/rxdsp_top$(OUTLINE_SUFFIX)

# ECO 2
# ECO 2 made AFE revision B in metal on the layouts of release 2.1. Since release 4.0
# the 4:1 block is laid out from the revision B sources, so its metal scripts, sign-off
# configurations and release comparison stay in eco/eco2 and compare.mk outside the
# build, and run from a checkout of release 3.1 (58080fa).

# HAND-OFF
# The views of both levels for the port's integration, built from the final databases
# and the sign-off runs of this layout, into build/handoff with a manifest
include handoff.mk

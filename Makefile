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

# INPUTS
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
LANE_RTL ?= $(sort $(wildcard rtl/lane/*.v)) $(COMMON_RTL)
TOP_RTL ?= $(sort $(wildcard rtl/top/*.v)) $(COMMON_RTL)
LANE_SDC ?= constraints/rxdsp_lane.func.sdc
TOP_SDC ?= constraints/rxdsp_top.func.sdc
SDC_DIR := /opt/signoff

LANE := $(BUILD)/rxdsp_lane
TOP := $(BUILD)/rxdsp_top
FLOW_COMMON := flow/lib/setup.tcl
STAGE_floorplan := 2_floorplan
STAGE_scan_swap := 3_scan_swap
STAGE_pdn := 4_pdn
STAGE_global_place := 5_global_place
STAGE_scan_stitch := 6_scan_stitch
STAGE_place := 7_place
PREVIOUS_scan_swap := 2_floorplan
PREVIOUS_pdn := 3_scan_swap
PREVIOUS_global_place := 4_pdn
PREVIOUS_scan_stitch := 5_global_place
PREVIOUS_place := 6_scan_stitch
SCRIPTS_floorplan := flow/lib/floorplan.tcl
SCRIPTS_scan_swap := flow/lib/floorplan.tcl flow/lib/scan.tcl
SCRIPTS_pdn := flow/lib/pdn.tcl
SCRIPTS_global_place :=
SCRIPTS_scan_stitch := flow/lib/floorplan.tcl flow/lib/scan.tcl
SCRIPTS_place := flow/lib/report.tcl

# A stamp is rewritten only when the content of its inputs changes, so a stage reruns
# on new content and not on a new date alone.
define stamp
@mkdir -p $(@D)
@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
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
pnr_env = BLOCK=$(1) RESULTS=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  NETLIST=$(abspath $(2)/synth/$(1).v) SDC_FILE=$(abspath $(3)) ABSTRACT_DIR=$(abspath $(LANE)/abstract)

# BLOCK RULES
# $(1) block, $(2) build folder, $(3) RTL, $(4) SDC, $(5) extra libraries, $(6) extra LEFs, $(7) setup inputs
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
	$$(call stamp,$(2)/synth/$(1).v $(4) $$(FLOW_COMMON) $(7) flow/lib/step_floorplan.tcl $$(SCRIPTS_floorplan) flow/$(1)/floorplan.tcl $(6))

$(2)/2_floorplan.odb: $(2)/floorplan.stamp
	$$(call logged,$(2)/logs/floorplan.log,$$(call pnr_env,$(1),$(2),$(4)) $$(call run_pnr,flow/lib/step_floorplan.tcl))

$(foreach step,scan_swap pdn global_place scan_stitch place,
$(2)/$(step).stamp: $(2)/$$(PREVIOUS_$(step)).odb FORCE
	$$(call stamp,$(2)/$$(PREVIOUS_$(step)).odb $(4) $$(FLOW_COMMON) $(7) flow/lib/step_$(step).tcl $$(SCRIPTS_$(step)))

$(2)/$$(STAGE_$(step)).odb: $(2)/$(step).stamp
	$$(call logged,$(2)/logs/$(step).log,$$(call pnr_env,$(1),$(2),$(4)) $$(call run_pnr,flow/lib/step_$(step).tcl))
)
endef

LANE_SETUP := flow/rxdsp_lane/setup.tcl flow/rxdsp_lane/clock.tcl flow/rxdsp_lane/eco.tcl
TOP_SETUP := flow/rxdsp_top/setup.tcl flow/rxdsp_top/clock.tcl flow/rxdsp_top/eco.tcl flow/rxdsp_lane/setup.tcl
LANE_LIBS := $(SRAM_LIB_slow)
LANE_LEFS := $(SRAM_DIR)/lef/$(SRAM).lef
TOP_LIBS := $(LANE)/abstract/rxdsp_lane_slow.lib
TOP_LEFS := $(LANE)/abstract/rxdsp_lane.lef

$(eval $(call block_rules,rxdsp_lane,$(LANE),$(LANE_RTL),$(LANE_SDC),$(LANE_LIBS),$(LANE_LEFS),$(LANE_SETUP)))
$(eval $(call block_rules,rxdsp_top,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP_SETUP)))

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
# driving cells, which name the slow library.
$(LANE)/abstract.stamp: $(LANE)/7_place.odb FORCE
	$(call stamp,$(LANE)/7_place.odb $(LANE_SDC) $(FLOW_COMMON) $(LANE_SETUP) flow/lib/step_abstract.tcl)

$(LANE)/abstract/rxdsp_lane.views.sdc: $(LANE)/abstract.stamp
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $(LANE_SDC) > $@

$(LANE)/abstract/rxdsp_lane_%.lib: $(LANE)/abstract/rxdsp_lane.views.sdc
	$(call logged,$(LANE)/logs/abstract_$*.log,CORNER=$* $(call pnr_env,rxdsp_lane,$(LANE),$<) \
	  $(call run_pnr,flow/lib/step_abstract.tcl))

$(LANE)/abstract/rxdsp_lane.lef: $(LANE)/abstract/rxdsp_lane_slow.lib ;

LANE_VIEWS := $(foreach corner,slow fast typ,$(LANE)/abstract/rxdsp_lane_$(corner).lib) $(LANE)/abstract/rxdsp_lane.lef

# PLACED DEF FOR THE EARLY SIGN-OFF RUN
$(LANE)/placed.def: $(LANE)/7_place.odb
	cp $(LANE)/7_place.def $@

$(TOP)/placed.def: $(TOP)/7_place.odb
	cp $(TOP)/7_place.def $@

# OUTLINE FROM THE SYNTHESIZED AREA
outline-lane: $(LANE)/synth/rxdsp_lane.v
	@tclsh flow/lib/outline.tcl $$(awk '/^area /{print $$2; exit}' $(LANE)/synth/summary.txt) 0.52 162.54

# PICTURES
picture-lane: $(LANE)/7_place.odb
	$(call logged,$(LANE)/logs/picture.log,$(call run_picture,$(abspath $(LANE)/7_place.def),$(abspath $(LANE_LEFS)),$(abspath doc/rxdsp_lane_placed.png),1.6))

picture-top: $(TOP)/7_place.odb
	$(call logged,$(TOP)/logs/picture.log,$(call run_picture,$(abspath $(TOP)/7_place.def),$(abspath $(TOP_LEFS)),$(abspath doc/rxdsp_top_placed.png),3.5))

# TARGETS
.PHONY: all check lane top synth-lane floorplan-lane scan-swap-lane pdn-lane global-place-lane \
  scan-stitch-lane place-lane check-lane equivalence-lane abstract-lane \
  synth-top floorplan-top place-top check-top equivalence-top ci-flow check-floorplan-bad \
  outline-lane picture-lane picture-top clean-lane clean-top versions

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
equivalence-lane: $(LANE)/equivalence.pass
abstract-lane: $(LANE_VIEWS)
lane: place-lane equivalence-lane abstract-lane

synth-top: $(TOP)/synth/rxdsp_top.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/7_place.odb $(TOP)/placed.def
check-top: $(TOP)/floorplan_check.pass $(TOP)/check.pass
equivalence-top: $(TOP)/equivalence.pass
top: place-top equivalence-top

$(TOP)/synth.stamp: $(LANE_VIEWS)

# CI: the lane from synthesis to placement, its equivalence, the floorplan check and
# its failure on a wrong setting, then the constraint checks
ci-flow: place-lane equivalence-lane $(LANE)/floorplan_check.pass check-floorplan-bad $(LANE)/check.pass
	@cat $(LANE)/logs/*.time

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(EQUIVALENCE_VERSION); $(SIM_VERSION)

# CONTINUOUS INTEGRATION
# Sign-off checks of the sources and the bench, the lane's flow through
# placement with its equivalence proof, the top placed on the lane's views,
# the floorplan targets, and the early constraint checks of both levels. Each
# sign-off run gets its own folder, since a run empties it first.
SIGNOFF_CI := $(BUILD)/signoff/ci

.PHONY: ci ci-function ci-early

ci: ci-function ci-flow place-top check-top ci-early

ci-function:
	signoff run signoff/rxdsp_top.toml --only lock,design,bench --out $(SIGNOFF_CI)/rxdsp_top.function
	signoff run signoff/rxdsp_lane.toml --only lock,design,bench --out $(SIGNOFF_CI)/rxdsp_lane.function

ci-early: place-lane place-top
	signoff run signoff/rxdsp_lane.toml --early $(LANE)/placed.def --out $(SIGNOFF_CI)/rxdsp_lane.early
	signoff run signoff/rxdsp_top.toml --early $(TOP)/placed.def --out $(SIGNOFF_CI)/rxdsp_top.early

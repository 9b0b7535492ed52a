include tools/handoff.mk

HANDOFF := $(BUILD)/handoff$(OUTLINE_SUFFIX)
HANDOFF_WORK := $(BUILD)/handoff_work$(OUTLINE_SUFFIX)
SIGNOFF_RUNS := $(BUILD)/signoff
HANDOFF_LEVELS := rxdsp_lane rxdsp_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_COMMIT := $(or $(shell git describe --always --dirty --abbrev=12 2>/dev/null),unknown)

# RELEASE
# Release 4.2: the 4:1 block for AFE revision B, and with OUTLINE=narrow the narrow
# outline for revision A, into its own folder. Earlier releases are built from clones
# of their own commits (the document "Releases").
RELEASE := 4.2
HANDOFF_LANE_DIR := $(LANE)
HANDOFF_TOP_DIR := $(TOP)
HANDOFF_LAYOUT := release $(RELEASE), $(if $(OUTLINE),the narrow outline,the 4:1 block): rxdsp_top from $(TOP), rxdsp_lane from $(LANE)
HANDOFF_LANE_VIEWS := $(foreach corner,slow fast typ,$(HANDOFF_LANE_DIR)/abstract/rxdsp_lane_$(corner).lib) \
  $(HANDOFF_LANE_DIR)/abstract/rxdsp_lane.lef
# $(call signoff_run,LEVEL): the sign-off run of the level's layout in this release
signoff_run = $(SIGNOFF_RUNS)/$(1)$(OUTLINE_SUFFIX)

# CORNERS
# The sign-off runs name each corner by its cell library. The SRAM's fast view is
# characterized at -55 C.
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C

cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(signoff_corner_$(1)).lib
# $(call macro_libs,LEVEL,CORNER) and $(call macro_lefs,LEVEL): the blocks inside a level
macro_libs = $(if $(filter rxdsp_lane,$(1)),$(SRAM_DIR)/lib/$(SRAM)_$(sram_corner_$(2)).lib,$(HANDOFF)/lib/rxdsp_lane_$(2).lib)
macro_lefs = $(if $(filter rxdsp_lane,$(1)),$(LANE_LEFS),$(HANDOFF)/lef/rxdsp_lane.lef)

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),\
  $(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
  $(HANDOFF)/netlist/$(level).v $(HANDOFF)/netlist/$(level).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib $(HANDOFF)/spef/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(level).$(mode).$(corner).sdc)))

# RECORDS
# Each view keeps the commit and the command that made it, for the manifest
quoted = '$(subst ','\'',$(1))'

# $(call handoff_record,VIEWS,COMMAND)
define handoff_record
@for view in $(1); do \
  record=$(HANDOFF_WORK)/records/$${view#$(HANDOFF)/}.cmd; mkdir -p $$(dirname $$record); \
  printf '%s\t%s\n' $(HANDOFF_COMMIT) $(call quoted,$(2)) > $$record; \
done
endef

# $(call handoff_copy,SOURCE)
define handoff_copy
@mkdir -p $(@D)
cp $(1) $@
$(call handoff_record,$@,cp $(1) $@)
endef

# SIGN-OFF OF THIS LAYOUT
# Every layout and constraint file that the level's sign-off run read must be the one
# built now, or the parasitics and budgets would belong to another layout.
$(HANDOFF_WORK)/rxdsp_lane.signed: $(call signoff_run,rxdsp_lane)/report.json $(HANDOFF_LANE_DIR)/final.def \
  $(HANDOFF_LANE_DIR)/final.gds constraints/rxdsp_lane.func.sdc constraints/rxdsp_lane.shift.sdc flow/checks/signed_inputs.py
$(HANDOFF_WORK)/rxdsp_top.signed: $(call signoff_run,rxdsp_top)/report.json $(HANDOFF_TOP_DIR)/final.def \
  $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_LANE_VIEWS) \
  constraints/rxdsp_top.func.sdc constraints/rxdsp_top.shift.sdc flow/checks/signed_inputs.py

$(HANDOFF_WORK)/%.signed:
	@mkdir -p $(@D)
	@python3 flow/checks/signed_inputs.py $(call signoff_run,$*)/report.json > $@.log; status=$$?; cat $@.log; \
	  test $$status -eq 0 || { echo "FAILED: the sign-off run of $* is not of this layout, run make signoff"; exit 1; }
	@mv $@.log $@

# VIEWS OF A LEVEL
# $(1) level, $(2) its build folder, $(3) its functional SDC
define handoff_level_rules
$(HANDOFF)/gds/$(1).gds: $(2)/final.gds $(HANDOFF_WORK)/$(1).signed
	$$(call handoff_copy,$(2)/final.gds)

$(HANDOFF)/netlist/$(1).v: $(2)/12_fill.odb $(HANDOFF_WORK)/$(1).signed flow/lib/step_netlist.tcl $(FLOW_COMMON)
	@mkdir -p $$(@D)
	$$(call logged,$(HANDOFF_WORK)/logs/netlist_$(1).log,$$(call handoff_pnr,$(1),$(2),$(3),step_netlist))
	$$(call handoff_record,$$@ $(HANDOFF)/netlist/$(1).pg.v,$$(call handoff_pnr,$(1),$(2),$(3),step_netlist))

$(HANDOFF)/netlist/$(1).pg.v: $(HANDOFF)/netlist/$(1).v ;

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/spef/$(1)_$(corner).spef: $(call signoff_run,$(1))/parasitics/$(signoff_corner_$(corner)).spef $(HANDOFF_WORK)/$(1).signed
	$$(call handoff_copy,$(call signoff_run,$(1))/parasitics/$(signoff_corner_$(corner)).spef)
)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/sdc/$(1).$(mode).$(corner).sdc: constraints/$(1).$(mode).sdc $(2)/final.def $(HANDOFF)/netlist/$(1).v \
    $(HANDOFF)/spef/$(1)_$(corner).spef $(call macro_libs,$(1),$(corner)) $(call macro_lefs,$(1)) \
    flow/lib/handoff_sdc.tcl flow/checks/handoff_sdc.tcl $(HANDOFF_WORK)/$(1).signed
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	$$(call logged,$(HANDOFF_WORK)/logs/sdc_$(1)_$(mode)_$(corner).log,$$(call handoff_sdc,$(1),$(2),$(mode),$(corner)))
	$$(call logged,$(HANDOFF_WORK)/logs/check_sdc_$(1)_$(mode)_$(corner).log,$$(call handoff_sdc_check,$(1),$(mode),$(corner),$$@))
	@grep "^handoff_sdc:" $(HANDOFF_WORK)/logs/check_sdc_$(1)_$(mode)_$(corner).log
	$$(call handoff_record,$$@,$$(call handoff_sdc,$(1),$(2),$(mode),$(corner)))
))
endef

# $(call handoff_pnr,LEVEL,DIR,SDC,SCRIPT)
handoff_pnr = $(call pnr_env,$(1),$(2),$(3)) ABSTRACT_DIR=$(abspath $(HANDOFF_LANE_DIR)/abstract) \
  HANDOFF_DIR=$(abspath $(HANDOFF)) $(call run_pnr,flow/lib/$(4).tcl)

# Budgets resolved on the final layout with the sign-off parasitics of the corner
# $(call handoff_sdc,LEVEL,DIR,MODE,CORNER)
handoff_sdc = BLOCK=$(1) LIBS="$(call cell_lib,$(4)) $(call macro_libs,$(1),$(4))" \
  LEFS="$(TECH_LEFS) $(call macro_lefs,$(1))" DEF_FILE=$(2)/final.def \
  SPEF_FILE=$(HANDOFF)/spef/$(1)_$(4).spef SDC_FILE=constraints/$(1).$(3).sdc \
  RAW_FILE=$(HANDOFF_WORK)/sdc/$(1).$(3).$(4).raw.sdc OUT=$(HANDOFF)/sdc/$(1).$(3).$(4).sdc \
  $(call run_signoff_timer,flow/lib/handoff_sdc.tcl)

# The written file alone, with the netlist, Liberty and parasitics of the hand-off
# $(call handoff_sdc_check,LEVEL,MODE,CORNER,SDC[,SPEF])
handoff_sdc_check = BLOCK=$(1) LIBS="$(call cell_lib,$(3)) $(call macro_libs,$(1),$(3))" \
  NETLIST=$(HANDOFF)/netlist/$(1).v SPEF_FILE=$(or $(5),$(HANDOFF)/spef/$(1)_$(3).spef) SDC_FILE=$(4) \
  SIGNOFF_FACTS=$(call signoff_run,$(1))/timing/$(2)/$(signoff_corner_$(3))/sta.tsv \
  SIGNOFF_LOG=$(call signoff_run,$(1))/timing/$(2)/$(signoff_corner_$(3))/sta.log \
  $(call run_open_timer,flow/checks/handoff_sdc.tcl)

$(eval $(call handoff_level_rules,rxdsp_lane,$(HANDOFF_LANE_DIR),$(LANE_SDC)))
$(eval $(call handoff_level_rules,rxdsp_top,$(HANDOFF_TOP_DIR),$(TOP_SDC)))

# LANE VIEWS
# The lane's abstract as the top's sign-off used it
$(HANDOFF)/lef/rxdsp_lane.lef: $(HANDOFF_LANE_DIR)/abstract/rxdsp_lane.lef $(HANDOFF_WORK)/rxdsp_lane.signed
	$(call handoff_copy,$<)

$(HANDOFF)/lib/rxdsp_lane_%.lib: $(HANDOFF_LANE_DIR)/abstract/rxdsp_lane_%.lib $(HANDOFF_WORK)/rxdsp_lane.signed
	$(call handoff_copy,$<)

# TOP VIEWS
# Each corner's Liberty is written in a session of its own, from constraints without the
# driving cells, which name the slow library. The slow session also writes the abstract.
$(HANDOFF_WORK)/rxdsp_top.views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" $< > $@

handoff_views = CORNER=$(1) SPEF_FILE=$(abspath $(HANDOFF)/spef/rxdsp_top_$(1).spef) \
  $(call handoff_pnr,rxdsp_top,$(HANDOFF_TOP_DIR),$(HANDOFF_WORK)/rxdsp_top.views.sdc,step_views)

define top_views_rule
$(HANDOFF)/lib/rxdsp_top_$(1).lib: $(HANDOFF_WORK)/rxdsp_top.views.sdc $(HANDOFF_TOP_DIR)/12_fill.odb \
    $(HANDOFF)/spef/rxdsp_top_$(1).spef $(HANDOFF_LANE_VIEWS) flow/lib/step_views.tcl flow/lib/abstract.tcl \
    $(FLOW_COMMON) $(HANDOFF_WORK)/rxdsp_top.signed
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef
	$$(call logged,$(HANDOFF_WORK)/logs/views_top_$(1).log,$$(call handoff_views,$(1)))
	$$(call handoff_record,$$@ $(if $(filter slow,$(1)),$(HANDOFF)/lef/rxdsp_top.lef),$$(call handoff_views,$(1)))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_views_rule,$(corner))))

$(HANDOFF)/lef/rxdsp_top.lef: $(HANDOFF)/lib/rxdsp_top_slow.lib ;

# MANIFEST
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_VIEWS) flow/lib/manifest.py
	HANDOFF_LAYOUT="$(HANDOFF_LAYOUT)" python3 flow/lib/manifest.py $(HANDOFF) $(HANDOFF_WORK)/records $@

# VIEW CHECK
# Every view must be there and hold something, and the manifest must list exactly them
# $(call check_views,VIEWS)
check_views = status=0; \
  for view in $(1); do \
    if [ ! -e $$view ]; then echo "handoff: missing $$view"; status=1; \
    elif [ ! -s $$view ]; then echo "handoff: empty $$view"; status=1; fi; \
  done; \
  test $$status -eq 0

.PHONY: handoff handoff-views handoff-bad clean-handoff

# Both outlines
handoff: handoff-views
ifeq ($(OUTLINE),)
handoff: narrow-handoff-views
endif

handoff-views: $(HANDOFF)/MANIFEST.tsv
	@$(call check_views,$(HANDOFF_VIEWS) $<) || { echo "FAILED: a view is missing or empty"; exit 1; }
	@diff <(printf '%s\n' $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) | sort) <(grep -v '^#' $< | tail -n +2 | cut -f1 | sort) || \
	  { echo "FAILED: the manifest does not list exactly the views"; exit 1; }
	@cat $(HANDOFF_WORK)/*.signed
	@head -1 $<
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in $<"

# The sign-off guard gets a run of another layout, and the view check one view removed
# from the list and one left empty. The constraint check gets the lane's budgets with
# the reference pins dropped and no arrival added, the project's own file, which
# sources the sign-off helper, and the top's parasitics.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

$(HANDOFF_BAD)/rxdsp_lane.func.slow.sdc: $(HANDOFF)/sdc/rxdsp_lane.func.slow.sdc
	@mkdir -p $(@D)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_WORK)/sdc/rxdsp_lane.func.slow.raw.sdc > $@

# The lane's sign-off report with another final DEF recorded
$(HANDOFF_BAD)/report.json: $(call signoff_run,rxdsp_lane)/report.json
	@mkdir -p $(@D)
	sed -E 's|("$(HANDOFF_LANE_DIR)/final.def": *")[0-9a-f]+|\1other|' $< > $@

# $(call refused_sdc,SDC,LOG[,SPEF])
refused_sdc = if $(call handoff_sdc_check,rxdsp_lane,func,slow,$(1),$(3)) > $(2) 2>&1; then \
    echo "FAILED: the constraint check passed $(1) $(3)"; exit 1; fi; \
  grep "^handoff_sdc: FAIL" $(2) || { echo "FAILED: the constraint check failed for another reason, see $(2)"; exit 1; }

handoff-bad: handoff-views $(HANDOFF_BAD)/rxdsp_lane.func.slow.sdc $(HANDOFF_BAD)/report.json
	@if python3 flow/checks/signed_inputs.py $(HANDOFF_BAD)/report.json; then \
	  echo "FAILED: the sign-off guard passed a run of another layout"; exit 1; fi
	@: > $(HANDOFF_BAD)/rxdsp_top_typ.lib
	@if $(call check_views,$(filter-out $(HANDOFF)/netlist/rxdsp_top.v $(HANDOFF)/lib/rxdsp_top_typ.lib,$(HANDOFF_VIEWS)) \
	    $(HANDOFF_BAD)/rxdsp_top.v $(HANDOFF_BAD)/rxdsp_top_typ.lib); then \
	  echo "FAILED: the view check passed a missing and an empty view"; exit 1; fi
	@$(call refused_sdc,$(HANDOFF_BAD)/rxdsp_lane.func.slow.sdc,$(HANDOFF_WORK)/logs/check_sdc_bad_bare.log)
	@$(call refused_sdc,constraints/rxdsp_lane.func.sdc,$(HANDOFF_WORK)/logs/check_sdc_bad_project.log)
	@$(call refused_sdc,$(HANDOFF)/sdc/rxdsp_lane.func.slow.sdc,$(HANDOFF_WORK)/logs/check_sdc_bad_spef.log,$(HANDOFF)/spef/rxdsp_top_slow.spef)
	@echo "the hand-off checks refused another layout's sign-off, a missing and an empty view, bare budgets," \
	  "a sourcing file and another level's parasitics, as they must"

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

# OUTLINE AND PINS AGAINST AN EARLIER RELEASE
# make compare-views BASE_VIEWS=DIR compares this release's abstracts with those in
# DIR/lef, the hand-off of the earlier release built at its own commit. The bad run
# moves one pin of a copy and must be refused.
.PHONY: compare-views compare-views-bad
compare-views: $(HANDOFF)/lef/rxdsp_lane.lef $(HANDOFF)/lef/rxdsp_top.lef
	@test -n "$(BASE_VIEWS)" || { echo "BASE_VIEWS must name the hand-off folder of the earlier release"; exit 1; }
	python3 flow/lib/compare_views.py $(BASE_VIEWS)/lef/rxdsp_lane.lef $(HANDOFF)/lef/rxdsp_lane.lef
	python3 flow/lib/compare_views.py $(BASE_VIEWS)/lef/rxdsp_top.lef $(HANDOFF)/lef/rxdsp_top.lef

compare-views-bad: $(HANDOFF)/lef/rxdsp_lane.lef
	@mkdir -p $(HANDOFF_WORK)/bad
	awk '/^  PIN txclk$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}' $< > $(HANDOFF_WORK)/bad/rxdsp_lane.lef
	@if python3 flow/lib/compare_views.py $< $(HANDOFF_WORK)/bad/rxdsp_lane.lef; then \
	  echo "FAILED: the comparison passed a moved pin"; exit 1; fi
	@echo "the comparison refused the moved pin, as it must"

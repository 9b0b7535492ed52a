# RELEASE 2.2 AGAINST ITS RECORD
# runs/release_2.2_views.tsv holds a digest of each view of release 2.2's hand-off, and
# runs/release_2.2_figures.tsv the figures of its sign-off runs and project checks, both
# taken from a clean clone of d7a4956. make compare-release compares this build's with
# them, and with REFERENCE_HANDOFF=DIR it also compares each view with the one in DIR,
# layer by layer for the GDS. Nothing is built here, so a missing view, run or check
# output fails the comparison.
COMPARE_SCRIPT := flow/lib/compare_handoff.py
FIGURES_SCRIPT := flow/lib/release_figures.py
RELEASE_VIEWS := runs/release_2.2_views.tsv
RELEASE_FIGURES := runs/release_2.2_figures.tsv
COMPARE_HANDOFF ?= $(HANDOFF)
COMPARE_BUILD ?= $(BUILD)
COMPARE_WORK ?= $(BUILD)/compare
REFERENCE_HANDOFF ?=
LAYER_NAMES ?= $(PLATFORM_DIR)/sg13g2.lyp

.PHONY: compare-release compare-release-bad mask-changes

# Each part runs whatever the one before gave, and the target fails if any failed
compare-release:
	@mkdir -p $(COMPARE_WORK) && rm -f $(COMPARE_WORK)/views.tsv $(COMPARE_WORK)/figures.tsv $(COMPARE_WORK)/reference.log
	@status=0; \
	  python3 $(COMPARE_SCRIPT) digest $(COMPARE_HANDOFF) --out $(COMPARE_WORK)/views.tsv || status=1; \
	  python3 $(COMPARE_SCRIPT) table views $(RELEASE_VIEWS) $(COMPARE_WORK)/views.tsv || status=1; \
	  python3 $(FIGURES_SCRIPT) $(COMPARE_BUILD) --out $(COMPARE_WORK)/figures.tsv || status=1; \
	  python3 $(COMPARE_SCRIPT) table figures $(RELEASE_FIGURES) $(COMPARE_WORK)/figures.tsv || status=1; \
	  $(if $(REFERENCE_HANDOFF),echo "compare each view with $(REFERENCE_HANDOFF) (every layer in $(COMPARE_WORK)/reference.log)"; \
	    python3 $(COMPARE_SCRIPT) views $(REFERENCE_HANDOFF) $(COMPARE_HANDOFF) --names $(LAYER_NAMES) \
	      > $(COMPARE_WORK)/reference.log || status=1; \
	    grep -v -E "^(layer|view|equal) " $(COMPARE_WORK)/reference.log;) \
	  test $$status -eq 0 || { echo "FAILED: this build differs from release 2.2 or could not be compared with it"; exit 1; }
	@echo "compare-release: the views and figures of this build are those of release 2.2"

# BAD COPIES
# A copy of the hand-off with one pin of the lane's abstract moved by 0.48 um, a 2 um
# box added on Metal5 in the lane's GDS, the top's GDS cut short and one constraint file
# left out, and a copy of this build's figures with the lane's power changed and the
# top's setup slack left out. Each comparison must name exactly these.
COMPARE_BAD := $(COMPARE_WORK)/bad
BAD_BOX := 67 0 100000 500000 102000 502000
BAD_VIEWS := lef/rxdsp_lane.lef gds/rxdsp_lane.gds gds/rxdsp_top.gds sdc/rxdsp_top.shift.typ.sdc

comma := ,

# $(call refused,LOG,PATTERN,REASON)
refused = grep -q -E '$(2)' $(1) || { echo "FAILED: the comparison did not report $(3), see $(1)"; exit 1; }

compare-release-bad:
	@rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/handoff
	@for view in $$(cd $(COMPARE_HANDOFF) && find . -type f ! -path ./MANIFEST.tsv | sed 's|^\./||'); do \
	  mkdir -p $(COMPARE_BAD)/handoff/$$(dirname $$view); \
	  ln -s $(abspath $(COMPARE_HANDOFF))/$$view $(COMPARE_BAD)/handoff/$$view; \
	done
	@rm $(addprefix $(COMPARE_BAD)/handoff/,$(BAD_VIEWS))
	awk '/^  PIN txclk$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}' \
	  $(COMPARE_HANDOFF)/lef/rxdsp_lane.lef > $(COMPARE_BAD)/handoff/lef/rxdsp_lane.lef
	python3 flow/checks/gds_add_box.py $(COMPARE_HANDOFF)/gds/rxdsp_lane.gds $(COMPARE_BAD)/handoff/gds/rxdsp_lane.gds \
	  rxdsp_lane $(BAD_BOX)
	head -c 1000000 $(COMPARE_HANDOFF)/gds/rxdsp_top.gds > $(COMPARE_BAD)/handoff/gds/rxdsp_top.gds
	@python3 $(COMPARE_SCRIPT) digest $(COMPARE_HANDOFF) --out $(COMPARE_BAD)/views.tsv
	@if python3 $(COMPARE_SCRIPT) digest $(COMPARE_BAD)/handoff --out $(COMPARE_BAD)/bad_views.tsv > $(COMPARE_BAD)/digest.log; then \
	  echo "FAILED: the digest passed a GDS cut short"; exit 1; fi
	@cat $(COMPARE_BAD)/digest.log
	@$(call refused,$(COMPARE_BAD)/digest.log,^failed gds/rxdsp_top.gds: ,the GDS cut short)
	@if python3 $(COMPARE_SCRIPT) table views $(COMPARE_BAD)/views.tsv $(COMPARE_BAD)/bad_views.tsv > $(COMPARE_BAD)/table.log; then \
	  echo "FAILED: the digests passed the bad copy"; exit 1; fi
	@cat $(COMPARE_BAD)/table.log
	@$(call refused,$(COMPARE_BAD)/table.log,^views: 2 differ$(comma) 2 missing$(comma) 0 extra$(comma) [0-9]+ equal,exactly the four bad views)
	@$(call refused,$(COMPARE_BAD)/table.log,^differs lef/rxdsp_lane.lef: ,the moved pin)
	@$(call refused,$(COMPARE_BAD)/table.log,^differs gds/rxdsp_lane.gds: ,the added box)
	@$(call refused,$(COMPARE_BAD)/table.log,^missing gds/rxdsp_top.gds: ,the GDS cut short)
	@$(call refused,$(COMPARE_BAD)/table.log,^missing sdc/rxdsp_top.shift.typ.sdc: ,the missing constraint file)
	@echo "the digests refused the bad copy of the hand-off, as they must"
	@if python3 $(COMPARE_SCRIPT) views $(COMPARE_HANDOFF) $(COMPARE_BAD)/handoff --names $(LAYER_NAMES) > $(COMPARE_BAD)/views.log; then \
	  echo "FAILED: the view comparison passed the bad copy"; exit 1; fi
	@grep -v -E "^(layer|view|equal) " $(COMPARE_BAD)/views.log
	@$(call refused,$(COMPARE_BAD)/views.log,^views: 2 differ$(comma) 1 missing$(comma) 1 could not be compared$(comma) [0-9]+ equal,exactly the four bad views)
	@$(call refused,$(COMPARE_BAD)/views.log,^differs lef/rxdsp_lane.lef: 1 lines only in the base and 1 only in the new view.* became .RECT ,the moved pin)
	@$(call refused,$(COMPARE_BAD)/views.log,^differs gds/rxdsp_lane.gds: 1 of [0-9]+ layers differ: 67/0 ,the box on Metal5 alone)
	@$(call refused,$(COMPARE_BAD)/views.log,^failed gds/rxdsp_top.gds: ,the GDS cut short)
	@$(call refused,$(COMPARE_BAD)/views.log,^missing sdc/rxdsp_top.shift.typ.sdc: ,the missing constraint file)
	@echo "the view comparison refused the bad copy of the hand-off, as it must"
	@python3 $(FIGURES_SCRIPT) $(COMPARE_BUILD) --out $(COMPARE_BAD)/figures.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "rxdsp_lane.figure.power_mw" {$$2 = $$2 + 0.01} $$1 != "rxdsp_top.figure.setup_slack_ns"' \
	  $(COMPARE_BAD)/figures.tsv > $(COMPARE_BAD)/bad_figures.tsv
	@if python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/figures.tsv $(COMPARE_BAD)/bad_figures.tsv > $(COMPARE_BAD)/figures.log; then \
	  echo "FAILED: the figures comparison passed a changed figure"; exit 1; fi
	@cat $(COMPARE_BAD)/figures.log
	@$(call refused,$(COMPARE_BAD)/figures.log,^figures: 1 differ$(comma) 1 missing$(comma) 0 extra$(comma) [0-9]+ equal,exactly the two bad figures)
	@$(call refused,$(COMPARE_BAD)/figures.log,^differs rxdsp_lane.figure.power_mw: ,the changed power)
	@$(call refused,$(COMPARE_BAD)/figures.log,^missing rxdsp_top.figure.setup_slack_ns: ,the missing slack)
	@echo "the figures comparison refused the changed and the missing figure, as it must"

# MASKS CHANGED BY ECO 2
# Release 2.1's GDS of each level against release 2.2's, layer by layer, with the kit's
# layer names. Any pair of files can be named.
MASK_LANE_BEFORE ?= $(LANE)/final.gds
MASK_LANE_AFTER ?= $(ECO2_LANE)/final.gds
MASK_TOP_BEFORE ?= $(TOP)/final.gds
MASK_TOP_AFTER ?= $(ECO2_TOP)/final.gds

mask-changes:
	python3 $(COMPARE_SCRIPT) masks $(MASK_LANE_BEFORE) $(MASK_LANE_AFTER) --names $(LAYER_NAMES)
	python3 $(COMPARE_SCRIPT) masks $(MASK_TOP_BEFORE) $(MASK_TOP_AFTER) --names $(LAYER_NAMES)

# RELEASED LAYOUTS AGAINST THEIR RECORDS
# runs/release_2.2_views.tsv holds a digest of each view of release 2.2's hand-off, and
# runs/release_2.2_figures.tsv the figures of its sign-off runs and project checks, both
# taken from a clean clone of d7a4956. The release_3.0 files hold the same for the
# narrow outline, from a clean clone of 0686686. make compare-release compares this
# build's views and figures of both outlines with them, and with REFERENCE_HANDOFF=DIR
# or REFERENCE_NARROW_HANDOFF=DIR it also compares each view with the one in DIR, layer
# by layer for the GDS. Nothing is built here, so a missing view, run or check output
# fails the comparison. Figures that only the testbench changes are listed as bench
# changes and do not fail it (the list is in the comparison script).
COMPARE_SCRIPT := flow/lib/compare_handoff.py
FIGURES_SCRIPT := flow/lib/release_figures.py
RELEASE_VIEWS := runs/release_2.2_views.tsv
RELEASE_FIGURES := runs/release_2.2_figures.tsv
NARROW_RELEASE_VIEWS := runs/release_3.0_views.tsv
NARROW_RELEASE_FIGURES := runs/release_3.0_figures.tsv
COMPARE_HANDOFF ?= $(BUILD)/handoff
COMPARE_BUILD ?= $(BUILD)
COMPARE_NARROW_HANDOFF ?= $(BUILD)/handoff_narrow
COMPARE_NARROW_BUILD ?= $(BUILD)
COMPARE_WORK ?= $(BUILD)/compare
REFERENCE_HANDOFF ?=
REFERENCE_NARROW_HANDOFF ?=
LAYER_NAMES ?= $(PLATFORM_DIR)/sg13g2.lyp

.PHONY: compare-release compare-release-bad mask-changes

# $(call compare_with_release,RELEASE,HANDOFF,BUILD,VIEWS,FIGURES,REFERENCE,NAME)
# Each part runs whatever the one before gave, and status is set if any failed
define compare_with_release
echo "COMPARE WITH RELEASE $(1)"; \
python3 $(COMPARE_SCRIPT) digest $(2) --out $(COMPARE_WORK)/$(7)views.tsv || status=1; \
python3 $(COMPARE_SCRIPT) table views $(4) $(COMPARE_WORK)/$(7)views.tsv || status=1; \
python3 $(FIGURES_SCRIPT) $(3) --release $(1) --out $(COMPARE_WORK)/$(7)figures.tsv || status=1; \
python3 $(COMPARE_SCRIPT) table figures $(5) $(COMPARE_WORK)/$(7)figures.tsv --bench-changes || status=1; \
$(if $(6),echo "compare each view with $(6) (every layer in $(COMPARE_WORK)/$(7)reference.log)"; \
  python3 $(COMPARE_SCRIPT) views $(6) $(2) --names $(LAYER_NAMES) > $(COMPARE_WORK)/$(7)reference.log || status=1; \
  grep -v -E "^(layer|view|equal) " $(COMPARE_WORK)/$(7)reference.log;)
endef

compare-release:
	@mkdir -p $(COMPARE_WORK) && rm -f $(addprefix $(COMPARE_WORK)/,views.tsv figures.tsv reference.log \
	  narrow_views.tsv narrow_figures.tsv narrow_reference.log)
	@status=0; \
	  $(call compare_with_release,2.2,$(COMPARE_HANDOFF),$(COMPARE_BUILD),$(RELEASE_VIEWS),$(RELEASE_FIGURES),$(REFERENCE_HANDOFF),) \
	  test $$status -eq 0 || echo "FAILED: the 4:1 block differs from release 2.2 or could not be compared with it"; \
	  status_block=$$status; status=0; \
	  $(call compare_with_release,3.0,$(COMPARE_NARROW_HANDOFF),$(COMPARE_NARROW_BUILD),$(NARROW_RELEASE_VIEWS),$(NARROW_RELEASE_FIGURES),$(REFERENCE_NARROW_HANDOFF),narrow_) \
	  test $$status -eq 0 || echo "FAILED: the narrow outline differs from release 3.0 or could not be compared with it"; \
	  test $$status -eq 0 -a $$status_block -eq 0 || exit 1
	@echo "compare-release: the views and figures of this build are those of releases 2.2 and 3.0, bench changes aside"

# BAD COPIES
# A copy of the 4:1 block's hand-off with one pin of the lane's abstract moved by
# 0.48 um, a 2 um box added on Metal5 in the lane's GDS, the top's GDS cut short and one
# constraint file left out, and a copy of its figures with the lane's power changed and
# the top's setup slack left out. The narrow outline's copy has the lane's pin moved and
# the box added in the top's GDS, and its figures the top's IR drop changed, the lane's
# line coverage left out and the lane's mutant score changed. Each comparison must name
# exactly these, with the mutant score as a bench change. A copy with only the mutant
# score changed and a survivor note left out must pass as two bench changes, and a
# table with a line cut short must not be read.
COMPARE_BAD := $(COMPARE_WORK)/bad
BAD_BOX := 67 0 100000 500000 102000 502000
BAD_VIEWS := lef/rxdsp_lane.lef gds/rxdsp_lane.gds gds/rxdsp_top.gds sdc/rxdsp_top.shift.typ.sdc
BAD_NARROW_VIEWS := lef/rxdsp_lane.lef gds/rxdsp_top.gds
BAD_PIN_MOVE := awk '/^  PIN txclk$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$2 = $$2 + 0.48; $$4 = $$4 + 0.48; done = 1} {print}'

comma := ,

# $(call refused,LOG,PATTERN,REASON)
refused = grep -q -E '$(2)' $(1) || { echo "FAILED: the comparison did not report $(3), see $(1)"; exit 1; }

# $(call linked_copy,HANDOFF,COPY,VIEWS LEFT OUT): every view a link, but for those left out
define linked_copy
@for view in $$(cd $(1) && find . -type f ! -path ./MANIFEST.tsv | sed 's|^\./||'); do \
  mkdir -p $(2)/$$(dirname $$view); \
  ln -s $(abspath $(1))/$$view $(2)/$$view; \
done
@rm $(addprefix $(2)/,$(3))
endef

# $(call figure_edit,AWK PROGRAM,IN,OUT)
figure_edit = awk -F '\t' -v OFS='\t' '$(1)' $(2) > $(3)
RENEWED_ITEM := rxdsp_top_narrow.check.record.item.hold_slack_ns

compare-release-bad:
	@rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/handoff $(COMPARE_BAD)/narrow_handoff
	$(call linked_copy,$(COMPARE_HANDOFF),$(COMPARE_BAD)/handoff,$(BAD_VIEWS))
	$(BAD_PIN_MOVE) $(COMPARE_HANDOFF)/lef/rxdsp_lane.lef > $(COMPARE_BAD)/handoff/lef/rxdsp_lane.lef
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
	@python3 $(FIGURES_SCRIPT) $(COMPARE_BUILD) --release 2.2 --out $(COMPARE_BAD)/figures.tsv
	$(call figure_edit,$$1 == "rxdsp_lane.figure.power_mw" {$$2 = $$2 + 0.01} $$1 != "rxdsp_top.figure.setup_slack_ns",\
	  $(COMPARE_BAD)/figures.tsv,$(COMPARE_BAD)/bad_figures.tsv)
	@if python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/figures.tsv $(COMPARE_BAD)/bad_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/figures.log; then \
	  echo "FAILED: the figures comparison passed a changed figure"; exit 1; fi
	@cat $(COMPARE_BAD)/figures.log
	@$(call refused,$(COMPARE_BAD)/figures.log,^figures: 1 differ$(comma) 1 missing$(comma) 0 extra$(comma) 0 changed by the bench$(comma) [0-9]+ equal,exactly the two bad figures)
	@$(call refused,$(COMPARE_BAD)/figures.log,^differs rxdsp_lane.figure.power_mw: ,the changed power)
	@$(call refused,$(COMPARE_BAD)/figures.log,^missing rxdsp_top.figure.setup_slack_ns: ,the missing slack)
	@echo "the figures comparison refused the changed and the missing figure, as it must"

	@echo "NARROW OUTLINE"
	$(call linked_copy,$(COMPARE_NARROW_HANDOFF),$(COMPARE_BAD)/narrow_handoff,$(BAD_NARROW_VIEWS))
	$(BAD_PIN_MOVE) $(COMPARE_NARROW_HANDOFF)/lef/rxdsp_lane.lef > $(COMPARE_BAD)/narrow_handoff/lef/rxdsp_lane.lef
	python3 flow/checks/gds_add_box.py $(COMPARE_NARROW_HANDOFF)/gds/rxdsp_top.gds $(COMPARE_BAD)/narrow_handoff/gds/rxdsp_top.gds \
	  rxdsp_top $(BAD_BOX)
	@python3 $(COMPARE_SCRIPT) digest $(COMPARE_NARROW_HANDOFF) --out $(COMPARE_BAD)/narrow_views.tsv
	@python3 $(COMPARE_SCRIPT) digest $(COMPARE_BAD)/narrow_handoff --out $(COMPARE_BAD)/narrow_bad_views.tsv
	@if python3 $(COMPARE_SCRIPT) table views $(COMPARE_BAD)/narrow_views.tsv $(COMPARE_BAD)/narrow_bad_views.tsv \
	    > $(COMPARE_BAD)/narrow_table.log; then \
	  echo "FAILED: the digests passed the narrow outline's bad copy"; exit 1; fi
	@cat $(COMPARE_BAD)/narrow_table.log
	@$(call refused,$(COMPARE_BAD)/narrow_table.log,^views: 2 differ$(comma) 0 missing$(comma) 0 extra$(comma) 30 equal,exactly the two bad narrow views)
	@$(call refused,$(COMPARE_BAD)/narrow_table.log,^differs lef/rxdsp_lane.lef: ,the moved pin of the narrow lane)
	@$(call refused,$(COMPARE_BAD)/narrow_table.log,^differs gds/rxdsp_top.gds: ,the box added to the narrow top)
	@echo "the digests refused the bad copy of the narrow outline's hand-off, as they must"
	@if python3 $(COMPARE_SCRIPT) views $(COMPARE_NARROW_HANDOFF) $(COMPARE_BAD)/narrow_handoff --names $(LAYER_NAMES) \
	    > $(COMPARE_BAD)/narrow_views.log; then \
	  echo "FAILED: the view comparison passed the narrow outline's bad copy"; exit 1; fi
	@grep -v -E "^(layer|view|equal) " $(COMPARE_BAD)/narrow_views.log
	@$(call refused,$(COMPARE_BAD)/narrow_views.log,^views: 2 differ$(comma) 0 missing$(comma) 0 could not be compared$(comma) 30 equal,exactly the two bad narrow views)
	@$(call refused,$(COMPARE_BAD)/narrow_views.log,^differs lef/rxdsp_lane.lef: 1 lines only in the base and 1 only in the new view.* became .RECT ,the moved pin of the narrow lane)
	@$(call refused,$(COMPARE_BAD)/narrow_views.log,^differs gds/rxdsp_top.gds: 1 of [0-9]+ layers differ: 67/0 ,the box on Metal5 alone in the narrow top)
	@echo "the view comparison refused the bad copy of the narrow outline's hand-off, as it must"
	@python3 $(FIGURES_SCRIPT) $(COMPARE_NARROW_BUILD) --release 3.0 --out $(COMPARE_BAD)/narrow_figures.tsv
	$(call figure_edit,$$1 == "rxdsp_top_narrow.figure.ir_drop_pct" {$$2 = $$2 + 0.01} \
	  $$1 == "rxdsp_lane_narrow.figure.mutants_percent" {$$2 = $$2 - 10} $$1 != "rxdsp_lane_narrow.figure.lines_percent",\
	  $(COMPARE_BAD)/narrow_figures.tsv,$(COMPARE_BAD)/narrow_bad_figures.tsv)
	@if python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/narrow_figures.tsv $(COMPARE_BAD)/narrow_bad_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/narrow_figures.log; then \
	  echo "FAILED: the figures comparison passed a changed figure of the narrow outline"; exit 1; fi
	@cat $(COMPARE_BAD)/narrow_figures.log
	@$(call refused,$(COMPARE_BAD)/narrow_figures.log,^figures: 1 differ$(comma) 1 missing$(comma) 0 extra$(comma) 1 changed by the bench$(comma) [0-9]+ equal,exactly the three bad figures)
	@$(call refused,$(COMPARE_BAD)/narrow_figures.log,^differs rxdsp_top_narrow.figure.ir_drop_pct: ,the changed IR drop)
	@$(call refused,$(COMPARE_BAD)/narrow_figures.log,^missing rxdsp_lane_narrow.figure.lines_percent: ,the missing line coverage)
	@$(call refused,$(COMPARE_BAD)/narrow_figures.log,^bench change: differs rxdsp_lane_narrow.figure.mutants_percent: ,the mutant score as a bench change)
	@echo "the figures comparison refused the changed IR drop and the missing coverage, and listed the mutant score as a bench change"
	$(call figure_edit,$$1 == "rxdsp_lane_narrow.figure.mutants_percent" {$$2 = $$2 - 10} $$1 != "rxdsp_lane_narrow.check.mutants.note.3",\
	  $(COMPARE_BAD)/narrow_figures.tsv,$(COMPARE_BAD)/narrow_bench_figures.tsv)
	@python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/narrow_figures.tsv $(COMPARE_BAD)/narrow_bench_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/narrow_bench.log || { cat $(COMPARE_BAD)/narrow_bench.log; echo "FAILED: the figures comparison refused bench changes"; exit 1; }
	@cat $(COMPARE_BAD)/narrow_bench.log
	@$(call refused,$(COMPARE_BAD)/narrow_bench.log,^figures: 0 differ$(comma) 0 missing$(comma) 0 extra$(comma) 2 changed by the bench$(comma) [0-9]+ equal,exactly the two bench changes)
	@$(call refused,$(COMPARE_BAD)/narrow_bench.log,^bench change: missing rxdsp_lane_narrow.check.mutants.note.3: ,the survivor note as a bench change)
	@echo "the figures comparison passed the changed mutant score and survivor note as bench changes, as it must"
	@sed '$$s/\t.*//' $(COMPARE_BAD)/narrow_figures.tsv > $(COMPARE_BAD)/narrow_cut_figures.tsv
	@if python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/narrow_figures.tsv $(COMPARE_BAD)/narrow_cut_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/narrow_cut.log; then \
	  echo "FAILED: the figures comparison passed a table with a line cut short"; exit 1; fi
	@cat $(COMPARE_BAD)/narrow_cut.log
	@$(call refused,$(COMPARE_BAD)/narrow_cut.log,^failed figures: .*: 1 fields where the header has 2,the line cut short)
	@echo "the figures comparison did not read a table with a line cut short, as it must"
	$(call figure_edit,$$1 == "$(RENEWED_ITEM)" {sub(/recorded as [^ ]+/$(comma) "recorded as 1"$(comma) $$2)} 1,\
	  $(COMPARE_BAD)/narrow_figures.tsv,$(COMPARE_BAD)/narrow_renewed_figures.tsv)
	@python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/narrow_figures.tsv $(COMPARE_BAD)/narrow_renewed_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/narrow_renewed.log || { cat $(COMPARE_BAD)/narrow_renewed.log; echo "FAILED: the figures comparison refused a renewed record"; exit 1; }
	@$(call refused,$(COMPARE_BAD)/narrow_renewed.log,^figures: 0 differ$(comma) 0 missing$(comma) 0 extra$(comma) 0 changed by the bench$(comma) 1 records renewed$(comma) [0-9]+ equal,the renewed record alone)
	$(call figure_edit,$$1 == "$(RENEWED_ITEM)" {sub(/^pass [^$(comma)]+/$(comma) "pass 1"$(comma) $$2)} 1,\
	  $(COMPARE_BAD)/narrow_figures.tsv,$(COMPARE_BAD)/narrow_measured_figures.tsv)
	@if python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/narrow_figures.tsv $(COMPARE_BAD)/narrow_measured_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/narrow_measured.log; then \
	  echo "FAILED: the figures comparison passed a changed measured value in a renewed record"; exit 1; fi
	@cat $(COMPARE_BAD)/narrow_measured.log
	@$(call refused,$(COMPARE_BAD)/narrow_measured.log,^differs $(RENEWED_ITEM): ,the changed measured value)
	@echo "the figures comparison passed a renewed record and refused a changed measured value in it, as it must"
	$(call figure_edit,$$1 == "rxdsp_lane_narrow.check.lock.item.files" {$$2 = "pass 0 of 9 locked files are missing or changed"} \
	  $$1 == "rxdsp_top_narrow.check.lock.status" {$$2 = "fail"} 1,\
	  $(COMPARE_BAD)/narrow_figures.tsv,$(COMPARE_BAD)/narrow_lock_figures.tsv)
	@if python3 $(COMPARE_SCRIPT) table figures $(COMPARE_BAD)/narrow_figures.tsv $(COMPARE_BAD)/narrow_lock_figures.tsv --bench-changes \
	    > $(COMPARE_BAD)/narrow_lock.log; then \
	  echo "FAILED: the figures comparison passed a failed lock check"; exit 1; fi
	@cat $(COMPARE_BAD)/narrow_lock.log
	@$(call refused,$(COMPARE_BAD)/narrow_lock.log,^figures: 1 differ$(comma) 0 missing$(comma) 0 extra$(comma) 0 changed by the bench$(comma) 1 changed with the lock$(comma) [0-9]+ equal,the lock item listed and the lock status refused)
	@$(call refused,$(COMPARE_BAD)/narrow_lock.log,^differs rxdsp_top_narrow.check.lock.status: ,the failed lock check)
	@echo "the figures comparison listed a changed count of locked files and refused a failed lock check, as it must"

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

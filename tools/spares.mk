# spare cell report and reach check
# The reports read a layout as it stands and build nothing, so LAYOUT may name the database of any stage after
# placement. An empty SPARE_TRIAL_ENGINE or SPARE_TRIAL_UNIT leaves out the trial of the release 1.1 change.
SPARE_TRIAL_ENGINE ?= scripts/spare_trial_engine.txt
SPARE_TRIAL_UNIT ?= scripts/spare_trial_unit.txt

.PHONY: spare-report-engine spare-report-unit spare-report-removed

# $(1) level, $(2) laypnr command, $(3) trial file
define spare_report
	mkdir -p $(SPARE_DIR)
	SPARE_LEVEL=$(1) SPARE_LAYOUT=$(LAYOUT) SPARE_REPORT=$(SPARE_DIR)/spares.rpt SPARE_TRIAL=$(3) SPARE_REMOVE= \
	  SPARE_ECO=$(SPARE_ECO) \
	  $(2) -log $(SPARE_DIR)/spares.log scripts/spare_report.tcl > /dev/null; \
	  status=$$?; grep -E '^(trial|spares|spare report):' $(SPARE_DIR)/spares.log; \
	  test $$status -eq 0 || { tail -3 $(SPARE_DIR)/spares.log; exit 1; }
endef

spare-report-engine: LAYOUT ?= $(ENGINE_BUILD)/6_final.odb
spare-report-engine: SPARE_DIR ?= $(ENGINE_BUILD)/spares
spare-report-engine:
	$(call spare_report,$(ENGINE_TOP),$(PNR),$(SPARE_TRIAL_ENGINE))

spare-report-unit: LAYOUT ?= $(UNIT_BUILD)/6_final.odb
spare-report-unit: SPARE_DIR ?= $(UNIT_BUILD)/spares
spare-report-unit:
	$(call spare_report,$(UNIT_TOP),$(UNIT_PNR),$(SPARE_TRIAL_UNIT))

# the check seen to fail
# The report first passes on LAYOUT, then writes a copy without the one group whose loss leaves a register
# farthest from the others, and must fail on that copy for the reach alone. LEVEL=unit runs it on the top.
LEVEL ?= engine
spare_removed_build = $(if $(filter unit,$(LEVEL)),$(UNIT_BUILD),$(ENGINE_BUILD))
spare_removed_run = SPARE_LEVEL=$(if $(filter unit,$(LEVEL)),$(UNIT_TOP),$(ENGINE_TOP)) SPARE_TRIAL= \
  $(if $(filter unit,$(LEVEL)),$(UNIT_PNR),$(PNR))

spare-report-removed: LAYOUT ?= $(spare_removed_build)/6_final.odb
spare-report-removed: SPARE_DIR ?= $(spare_removed_build)/spares
spare-report-removed:
	mkdir -p $(SPARE_DIR)
	rm -f $(SPARE_DIR)/removed_group.odb
	SPARE_LAYOUT=$(LAYOUT) SPARE_REPORT=$(SPARE_DIR)/removed_source.rpt SPARE_REMOVE=$(SPARE_DIR)/removed_group.odb \
	  $(spare_removed_run) -log $(SPARE_DIR)/removed_source.log scripts/spare_report.tcl > /dev/null; \
	  status=$$?; grep -E '^(spares|spare report):' $(SPARE_DIR)/removed_source.log; \
	  test $$status -eq 0 || { tail -3 $(SPARE_DIR)/removed_source.log; exit 1; }
	SPARE_LAYOUT=$(SPARE_DIR)/removed_group.odb SPARE_REPORT=$(SPARE_DIR)/removed_group.rpt SPARE_REMOVE= \
	  $(spare_removed_run) -log $(SPARE_DIR)/removed_group.log scripts/spare_report.tcl > /dev/null; \
	  status=$$?; grep -E '^(spares|spare report):' $(SPARE_DIR)/removed_group.log; \
	  if [ $$status -eq 0 ]; then echo "spare report: passed without the group"; exit 1; fi; \
	  grep -q '^spare report: FAIL reach ' $(SPARE_DIR)/removed_group.log \
	    || { echo "spare report: no reach failure without the group"; tail -3 $(SPARE_DIR)/removed_group.log; exit 1; }; \
	  if grep '^spare report: FAIL' $(SPARE_DIR)/removed_group.log | grep -qv '^spare report: FAIL reach '; then \
	    echo "spare report: failed on more than the reach without the group"; exit 1; fi
	@echo "spare report: fails on the reach without the group, as it must"

# hand-off views of both levels, taken from their final databases
# Release 3.0.1's views come from the databases of main, and release 3.1's from those of its ECO, each in a folder
# of its own.
HANDOFF_DIR ?= build/handoff/release-3.0.1
HANDOFF_ECO_DIR ?= build/handoff/release-3.1
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_GRADES := 1125 1250
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach grade,$(HANDOFF_GRADES),$(foreach set,rebudgeted first,\
  fme_engine_$(mode)_$(grade)_$(set)) fme_unit_$(mode)_$(grade)))
HANDOFF_FLAT := $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(foreach corner,SS FF,\
  flat_$(mode)_$(corner)_$(grade).txt))) clock_skew_SS.txt clock_skew_FF.txt
HANDOFF_FILES := fme_engine.gds fme_engine.lef fme_engine_SS.lib fme_engine_TT.lib fme_engine_FF.lib fme_engine.v \
  fme_engine_slow.spef fme_engine_fast.spef fme_engine_scan_chains.txt fme_unit.gds fme_unit.lef fme_unit.v fme_unit_slow.spef \
  fme_unit_fast.spef fme_unit_scan_chains.txt $(HANDOFF_SDCS:%=%.sdc) $(HANDOFF_FLAT) sdc_comparison.txt
HANDOFF_LOAD := flow/handoff/load.tcl $(FLOW_COMMON) $(UNIT_FLOW) flow/top/corners.tcl
HANDOFF_ENGINE_FINAL := $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.spef
HANDOFF_UNIT_FINAL := $(UNIT_BUILD)/6_final.odb $(UNIT_BUILD)/6_final.spef $(UNIT_VIEWS)

HANDOFF_RELEASE ?= 3.0.1

.PHONY: handoff handoff-views handoff-eco
handoff: handoff-views handoff-eco

handoff-eco:
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO_ENGINE) UNIT_BUILD=$(ECO_UNIT) ENGINE_DESIGN=$(ECO_ENGINE_DESIGN) \
	  UNIT_DESIGN=$(ECO_UNIT_DESIGN) HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_RELEASE=3.1 $(ECO_FLAT) \
	  -o $(ECO_ENGINE)/5_3_eco.odb -o $(ECO_UNIT)/5_route.odb handoff-views

handoff-views: $(HANDOFF_DIR)/MANIFEST.txt

# Each recipe leaves the source of its file under work/sources, from which the manifest is written.
handoff_source = mkdir -p $(HANDOFF_WORK)/sources && echo $(1) > $(HANDOFF_WORK)/sources/$(@F)
handoff_copy = mkdir -p $(@D) && cp $< $@ && $(call handoff_source,$<)

# layouts, abstract and netlists
$(HANDOFF_DIR)/fme_engine.gds: $(ENGINE_BUILD)/6_final.gds
	$(handoff_copy)
$(HANDOFF_DIR)/fme_engine.lef: $(ENGINE_BUILD)/fme_engine.lef
	$(handoff_copy)
$(HANDOFF_DIR)/fme_engine.v: $(ENGINE_BUILD)/6_final.v
	$(handoff_copy)
$(HANDOFF_DIR)/fme_unit.gds: $(UNIT_BUILD)/6_final.gds
	$(handoff_copy)
$(HANDOFF_DIR)/fme_unit.v: $(UNIT_BUILD)/6_final.v
	$(handoff_copy)
$(HANDOFF_DIR)/fme_unit.lef: $(UNIT_BUILD)/fme_unit.lef
	$(handoff_copy)

# scan chains as the top's shift check reads them
$(HANDOFF_DIR)/fme_engine_scan_chains.txt: $(UNIT_ROUTED_VIEWS)/scan_chains.txt
	$(handoff_copy)
$(HANDOFF_DIR)/fme_unit_scan_chains.txt: $(UNIT_BUILD)/reports/scan_chains.txt
	$(handoff_copy)

# timing views of the engine
# The kit's SRAMs have one typical timing view, so the header of every corner's view says so.
HANDOFF_SRAM_NOTE := SRAM timing rests on typical-only models. The kit gives fakeram7_64x256 and fakeregfile_64x64 \
  one typical view, with which the engine was timed at every corner, so arcs and checks through an SRAM are estimates.

$(HANDOFF_DIR)/fme_engine_%.lib: $(ENGINE_BUILD)/fme_engine_%.lib
	mkdir -p $(@D)
	sed '0,/^  comment : "";$$/s//  comment : "$(HANDOFF_SRAM_NOTE)";/' $< > $@
	test $$(grep -c 'comment : "SRAM timing rests on typical-only models' $@) -eq 1 \
	  || { echo "$<: no empty comment attribute in the library header"; exit 1; }
	$(call handoff_source,"$< with the typical-only SRAM note in the library comment")

# parasitics
# The kit has one set of extraction rules. The slow corner takes the flow's own file, and the fast corner is
# extracted again from the final database with the same rules.
$(HANDOFF_DIR)/fme_engine_slow.spef: $(ENGINE_BUILD)/6_final.spef
	$(handoff_copy)
$(HANDOFF_DIR)/fme_unit_slow.spef: $(UNIT_BUILD)/6_final.spef
	$(handoff_copy)

$(HANDOFF_DIR)/fme_engine_fast.spef: $(HANDOFF_ENGINE_FINAL) $(HANDOFF_LOAD) flow/handoff/extract.tcl $(HANDOFF_DIR)/fme_engine_slow.spef
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=fme_engine HANDOFF_SPEF=$@ $(PNR) -log $(HANDOFF_WORK)/extract_fme_engine.log flow/handoff/extract.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_WORK)/extract_fme_engine.log; exit 1; }
	relation=$$(cmp -s $@ $(HANDOFF_DIR)/fme_engine_slow.spef && echo identical to || echo differs from); \
	  $(call handoff_source,"extracted from $(ENGINE_BUILD)/6_final.odb with the rules of the slow corner and is $$relation fme_engine_slow.spef")

$(HANDOFF_DIR)/fme_unit_fast.spef: $(HANDOFF_UNIT_FINAL) $(HANDOFF_LOAD) flow/handoff/extract.tcl $(HANDOFF_DIR)/fme_unit_slow.spef
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=fme_unit HANDOFF_SPEF=$@ $(PNR) -log $(HANDOFF_WORK)/extract_fme_unit.log flow/handoff/extract.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_WORK)/extract_fme_unit.log; exit 1; }
	relation=$$(cmp -s $@ $(HANDOFF_DIR)/fme_unit_slow.spef && echo identical to || echo differs from); \
	  $(call handoff_source,"extracted from $(UNIT_BUILD)/6_final.odb with the rules of the slow corner and is $$relation fme_unit_slow.spef")

# stand-alone constraints, one file a mode, grade and budget set, named MODE_GRADE_SET
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_grade = $(word 2,$(subst _, ,$*))
handoff_set = $(word 3,$(subst _, ,$*))

$(HANDOFF_DIR)/fme_engine_%.sdc: $(HANDOFF_ENGINE_FINAL) $(ENGINE_SDC) $(HANDOFF_LOAD) flow/handoff/write_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=fme_engine SIGNOFF_MODE=$(handoff_mode) GRADE=$(handoff_grade) BUDGET_SET=$(handoff_set) HANDOFF_SDC=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/write_fme_engine_$*.log flow/handoff/write_sdc.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_WORK)/write_fme_engine_$*.log; exit 1; }
	$(call handoff_source,"$(ENGINE_SDC) with SIGNOFF_MODE=$(handoff_mode) GRADE=$(handoff_grade) BUDGET_SET=$(handoff_set) on $(ENGINE_BUILD)/6_final.odb and 6_final.spef")

$(HANDOFF_DIR)/fme_unit_%.sdc: $(HANDOFF_UNIT_FINAL) $(UNIT_SDC) $(HANDOFF_LOAD) flow/handoff/write_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=fme_unit SIGNOFF_MODE=$(handoff_mode) GRADE=$(handoff_grade) HANDOFF_SDC=$@ \
	  $(PNR) -log $(HANDOFF_WORK)/write_fme_unit_$*.log flow/handoff/write_sdc.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_WORK)/write_fme_unit_$*.log; exit 1; }
	$(call handoff_source,"$(UNIT_SDC) with SIGNOFF_MODE=$(handoff_mode) GRADE=$(handoff_grade) on $(UNIT_BUILD)/6_final.odb and 6_final.spef")

# each set timed with the project's constraints and with the written file, one session a side
handoff_time = HANDOFF_LEVEL=$(1) HANDOFF_SIDE=$(2) SIGNOFF_MODE=$(handoff_mode) GRADE=$(handoff_grade) BUDGET_SET=$(handoff_set) \
  HANDOFF_TIMED_SDC=$(HANDOFF_DIR)/$(1)_$*.sdc HANDOFF_FIGURES=$@ \
  $(PNR) -log $(@:.txt=.log) flow/handoff/time_sdc.tcl > /dev/null || { tail -5 $(@:.txt=.log); exit 1; }

$(HANDOFF_WORK)/fme_engine_%.project.txt: $(HANDOFF_ENGINE_FINAL) $(ENGINE_SDC) $(HANDOFF_LOAD) flow/handoff/time_sdc.tcl
	mkdir -p $(@D)
	$(call handoff_time,fme_engine,project)
$(HANDOFF_WORK)/fme_engine_%.written.txt: $(HANDOFF_DIR)/fme_engine_%.sdc $(HANDOFF_ENGINE_FINAL) $(HANDOFF_LOAD) flow/handoff/time_sdc.tcl
	mkdir -p $(@D)
	$(call handoff_time,fme_engine,written)
$(HANDOFF_WORK)/fme_unit_%.project.txt: $(HANDOFF_UNIT_FINAL) $(UNIT_SDC) $(HANDOFF_LOAD) flow/handoff/time_sdc.tcl
	mkdir -p $(@D)
	$(call handoff_time,fme_unit,project)
$(HANDOFF_WORK)/fme_unit_%.written.txt: $(HANDOFF_DIR)/fme_unit_%.sdc $(HANDOFF_UNIT_FINAL) $(HANDOFF_LOAD) flow/handoff/time_sdc.tcl
	mkdir -p $(@D)
	$(call handoff_time,fme_unit,written)

$(HANDOFF_DIR)/sdc_comparison.txt: $(foreach name,$(HANDOFF_SDCS),$(HANDOFF_WORK)/$(name).project.txt $(HANDOFF_WORK)/$(name).written.txt) \
  flow/handoff/compare_sdc.tcl
	tclsh flow/handoff/compare_sdc.tcl $(HANDOFF_DIR) $(HANDOFF_WORK) $(HANDOFF_SDCS) > $@.new; \
	  status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@
	$(call handoff_source,"flow/handoff/compare_sdc.tcl over the figures of work/*.project.txt and work/*.written.txt")

# flat timing per instance and the clock across both levels, from the netlists and parasitics that the top was built with
$(HANDOFF_DIR)/flat_%.txt: $(FLAT_INPUTS)
	mkdir -p $(HANDOFF_WORK)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_GRADE=$(word 3,$(subst _, ,$*)) \
	  FLAT_REPORT=$@ $(UNIT_PNR) -log $(HANDOFF_WORK)/flat_$*.log scripts/flat_timing.tcl > /dev/null \
	  || { tail -5 $(HANDOFF_WORK)/flat_$*.log; exit 1; }
	$(call handoff_source,"scripts/flat_timing.tcl on $(FLAT_TOP_NETLIST) and $(FLAT_ENGINE_NETLIST) with their SPEF files")

$(HANDOFF_DIR)/clock_skew_%.txt: $(FLAT_INPUTS) scripts/clock_skew_levels.tcl
	mkdir -p $(HANDOFF_WORK)
	FLAT_MODE=func FLAT_CORNER=$* FLAT_GRADE=$(GRADE) FLAT_REPORT=$@ \
	  $(UNIT_PNR) -log $(HANDOFF_WORK)/clock_skew_$*.log scripts/clock_skew_levels.tcl > /dev/null \
	  || { grep -E '^result|Error' $(HANDOFF_WORK)/clock_skew_$*.log $@; exit 1; }
	$(call handoff_source,"scripts/clock_skew_levels.tcl on $(FLAT_TOP_NETLIST) and $(FLAT_ENGINE_NETLIST) with their SPEF files")

# manifest
# The top must have been built with the engine of the hand-off, so the seven views in its snapshot are
# checked against the engine's own files first.
HANDOFF_VIEWS := fme_engine\.lef|fme_engine_(SS|TT|FF)\.lib|6_final\.(gds|v|spef)

$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	grep -E '  ($(HANDOFF_VIEWS))$$' $(UNIT_ROUTED_VIEWS)/snapshot.sha256 > $(HANDOFF_WORK)/snapshot.sha256
	test $$(wc -l < $(HANDOFF_WORK)/snapshot.sha256) -eq 7 \
	  && cd $(ENGINE_BUILD) && sha256sum --quiet -c $(abspath $(HANDOFF_WORK))/snapshot.sha256 \
	  || { echo "the top was built with other engine views than those of $(ENGINE_BUILD)"; exit 1; }
	{ echo "Hand-off views of fme_engine and fme_unit, release $(HANDOFF_RELEASE), written by make handoff."; \
	  echo "The top was built with the engine views listed here ($(UNIT_ROUTED_VIEWS)/snapshot.sha256)."; \
	  echo; printf '%-34s %-16s %s\n' file sha256 source; \
	  for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF_WORK)/sources/$$file || { echo "no source recorded for $$file" >&2; exit 1; }; \
	    printf '%-34s %-16.16s %s\n' $$file $$(sha256sum $(HANDOFF_DIR)/$$file | cut -c1-16) "$$(cat $(HANDOFF_WORK)/sources/$$file)"; \
	  done; } > $@
	cat $@

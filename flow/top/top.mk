UNIT_DESIGN ?= designs/fme_unit.json
UNIT_BUILD ?= build/fme_unit
UNIT_SDC := constraints/fme_unit.sdc
UNIT_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(UNIT_DESIGN))
UNIT_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(UNIT_DESIGN))
UNIT_THREADS ?= 4
UNIT_FLOW := flow/top/settings.tcl flow/top/libraries.tcl flow/common/lefs.tcl flow/common/vt_mix.tcl flow/common/gate_test_enable.tcl

# engine views
# The top reads copies of the engine's views, taken on purpose (unit-engine-snapshot once the engine is routed), so
# that a new engine run never redoes the top unasked and make never reaches into the engine's own stages. Until a
# routed copy exists, views written here from a copy of the placed engine with an estimated clock tree serve.
UNIT_PLACED_VIEWS := $(UNIT_BUILD)/engine_views/placed
UNIT_ROUTED_VIEWS := $(UNIT_BUILD)/engine_views/routed
ifneq ($(wildcard $(UNIT_ROUTED_VIEWS)/fme_engine_SS.lib),)
UNIT_ENGINE_VIEWS ?= $(UNIT_ROUTED_VIEWS)
else
UNIT_ENGINE_VIEWS ?= $(UNIT_PLACED_VIEWS)
endif
UNIT_ENGINE_LEF := $(UNIT_ENGINE_VIEWS)/fme_engine.lef
UNIT_ENGINE_LIB := $(UNIT_ENGINE_VIEWS)/fme_engine_SS.lib
UNIT_ENGINE_FAST_LIB := $(UNIT_ENGINE_VIEWS)/fme_engine_FF.lib
UNIT_ENGINE_GDS := $(UNIT_ROUTED_VIEWS)/6_final.gds
UNIT_VIEWS := $(UNIT_ENGINE_LEF) $(UNIT_ENGINE_LIB) $(UNIT_ENGINE_FAST_LIB)

export UNIT_BUILD UNIT_ENGINE_LEF UNIT_ENGINE_LIB UNIT_ENGINE_FAST_LIB UNIT_THREADS

include tools/unit.mk

.PHONY: unit-synth unit-floorplan unit-scan unit-place unit-report unit-cts unit-route unit-final unit-gds unit-images \
  unit-lef unit-early unit-engine-views unit-engine-snapshot unit-flat-timing unit-clock-skew unit-bump-sources flat-negative

unit-synth: $(UNIT_BUILD)/synth/synth.v
unit-floorplan: $(UNIT_BUILD)/1_floorplan.odb $(UNIT_BUILD)/reports/bumps_checked.txt $(UNIT_BUILD)/images/1_floorplan.png
unit-scan: $(UNIT_BUILD)/1_scan.odb
unit-place: $(UNIT_BUILD)/2_place.odb $(UNIT_BUILD)/reports/place_timing.rpt $(UNIT_BUILD)/images/2_place.png
unit-report: $(UNIT_BUILD)/reports/place_timing.rpt
unit-cts: $(UNIT_BUILD)/3_cts.odb
unit-route: $(UNIT_BUILD)/4_groute.odb $(UNIT_BUILD)/5_route.odb
unit-final: $(UNIT_BUILD)/6_final.odb $(UNIT_BUILD)/reports/bumps_checked.txt
unit-gds: $(UNIT_BUILD)/6_final.gds
unit-lef: $(UNIT_BUILD)/fme_unit.lef
unit-images: $(UNIT_BUILD)/images/1_floorplan.png $(UNIT_BUILD)/images/2_place.png
unit-engine-views: $(UNIT_PLACED_VIEWS)/fme_engine_SS.lib $(UNIT_PLACED_VIEWS)/fme_engine_TT.lib $(UNIT_PLACED_VIEWS)/fme_engine_FF.lib

unit-engine-snapshot:
	mkdir -p $(UNIT_ROUTED_VIEWS)
	cd $(ENGINE_BUILD) && cp fme_engine.lef fme_engine_SS.lib fme_engine_TT.lib fme_engine_FF.lib 6_final.gds 6_final.v \
	  6_final.spef $(abspath $(UNIT_ROUTED_VIEWS))/
	cp $(ENGINE_BUILD)/scan_chains_final.txt $(UNIT_ROUTED_VIEWS)/scan_chains.txt
	cd $(UNIT_ROUTED_VIEWS) && sha256sum fme_engine.lef fme_engine_SS.lib fme_engine_TT.lib fme_engine_FF.lib 6_final.gds 6_final.v 6_final.spef \
	  scan_chains.txt > snapshot.sha256

# the early check reads the same engine views as the layout did
unit-early: $(UNIT_BUILD)/2_place.odb
	signoff run signoff/fme_unit.toml --early $(UNIT_BUILD)/2_place.def -D engine_views=$(UNIT_ENGINE_VIEWS)

# content keys
# A key holds the hashes of a stage's inputs and the tool versions, and is rewritten only when they change.
$(UNIT_BUILD)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(KEY_VIEWS); echo '$(TOOL_VERSIONS)'; echo 'grade $(GRADE)'; $(if $(KEY_EXTRA),echo '$(KEY_EXTRA)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of unit $* changed"; fi

$(UNIT_BUILD)/keys/synth.key: $(UNIT_DESIGN) $(UNIT_FILES) $(UNIT_SDC) $(UNIT_SYNTH_SCRIPT) tools/unit.mk \
  flow/top/settings.tcl
$(UNIT_BUILD)/keys/floorplan.key: $(UNIT_BUILD)/synth/synth.v flow/top/floorplan.tcl views/fme_unit.lef $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/scan.key: $(UNIT_BUILD)/1_floorplan.odb flow/top/scan.tcl $(UNIT_FLOW)
$(UNIT_BUILD)/keys/place.key: $(UNIT_BUILD)/1_scan.odb flow/top/place.tcl flow/common/spares.tcl $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/report.key: $(UNIT_BUILD)/2_place.odb flow/top/report.tcl $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/cts.key: $(UNIT_BUILD)/2_place.odb flow/top/cts.tcl flow/top/shift_hold.tcl flow/top/corners.tcl flow/common/gate_regroup.tcl \
  $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/groute.key: $(UNIT_BUILD)/3_cts.odb flow/top/groute.tcl flow/top/corners.tcl $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/droute.key: $(UNIT_BUILD)/4_groute.odb flow/top/droute.tcl flow/top/corners.tcl $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/final.key: $(UNIT_BUILD)/5_route.odb flow/top/final.tcl flow/top/corners.tcl $(UNIT_FLOW) $(UNIT_SDC)
$(UNIT_BUILD)/keys/abstract.key: $(UNIT_BUILD)/6_final.odb flow/top/abstract.tcl $(UNIT_FLOW)
$(UNIT_BUILD)/keys/abstract.key: private KEY_VIEWS = $(UNIT_ENGINE_LEF)

$(UNIT_BUILD)/keys/synth.key: private KEY_VIEWS = $(UNIT_ENGINE_LIB)
$(addprefix $(UNIT_BUILD)/keys/,floorplan.key place.key report.key cts.key groute.key droute.key final.key): \
  private KEY_VIEWS = $(UNIT_VIEWS)
$(UNIT_BUILD)/keys/cts.key: private KEY_EXTRA = $(UNIT_CTS_OPTIONS)

# synthesis, with the engine kept as a hardened block
$(UNIT_BUILD)/synth/synth.v: $(UNIT_BUILD)/keys/synth.key
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_SETTINGS=flow/top/settings.tcl SYNTH_TOP=$(UNIT_TOP) SYNTH_FILES="$(UNIT_FILES)" \
	  SYNTH_BLACKBOXES=fme_engine SYNTH_BLOCK_LIBS=$(UNIT_ENGINE_LIB) SYNTH_SDC=$(UNIT_SDC) \
	  SYNTH_THREADS=$(UNIT_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) $(UNIT_SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
	grep -q 'fme_engine u_engine0 ' $@ || { echo "the netlist has no engine block"; exit 1; }

# layout stages
# Each stage runs from the database of the one before, so that a changed stage is redone from there.
define unit_stage
	$(UNIT_PNR) -log $(UNIT_BUILD)/logs/$(1).log flow/top/$(1).tcl > /dev/null \
	  || { tail -20 $(UNIT_BUILD)/logs/$(1).log; exit 1; }
endef

$(UNIT_BUILD)/1_floorplan.odb: $(UNIT_BUILD)/keys/floorplan.key
	mkdir -p $(UNIT_BUILD)/logs $(UNIT_BUILD)/reports
	$(call unit_stage,floorplan)
	grep -E '^(outline|u_engine[0-9]|spine|bumps):' $(UNIT_BUILD)/logs/floorplan.log

# the sign-off's bump list must match the straps of the floorplan
$(UNIT_BUILD)/reports/bumps_checked.txt: $(UNIT_BUILD)/1_floorplan.odb signoff/fme_unit.toml flow/top/check_bumps.py
	python3 flow/top/check_bumps.py signoff/fme_unit.toml $(UNIT_BUILD)/reports/bumps.txt > $@ || { cat $@; rm $@; exit 1; }
	cat $@

# the sign-off's bump list written from the floorplan, once the bump grid changes (the result is committed)
unit-bump-sources: $(UNIT_BUILD)/1_floorplan.odb
	python3 flow/top/bump_sources.py signoff/fme_unit.toml $(UNIT_BUILD)/reports/bumps.txt

$(UNIT_BUILD)/1_scan.odb: $(UNIT_BUILD)/keys/scan.key
	$(call unit_stage,scan)
	grep -E '^(scan flops|clock gates):' $(UNIT_BUILD)/logs/scan.log

$(UNIT_BUILD)/2_place.odb: $(UNIT_BUILD)/keys/place.key
	$(call unit_stage,place)
	grep -E '^(engine registers|chain [0-9]+):' $(UNIT_BUILD)/logs/place.log

$(UNIT_BUILD)/reports/place_timing.rpt: $(UNIT_BUILD)/keys/report.key
	$(call unit_stage,report)
	cat $(UNIT_BUILD)/reports/place_summary.txt

$(UNIT_BUILD)/3_cts.odb: $(UNIT_BUILD)/keys/cts.key
	$(call unit_stage,cts)
	$(call unit_stage,shift_hold)
	cat $(UNIT_BUILD)/reports/cts_summary.txt

$(UNIT_BUILD)/4_groute.odb: $(UNIT_BUILD)/keys/groute.key
	$(call unit_stage,groute)
	cat $(UNIT_BUILD)/reports/groute_summary.txt

$(UNIT_BUILD)/5_route.odb: $(UNIT_BUILD)/keys/droute.key
	$(call unit_stage,droute)
	cat $(UNIT_BUILD)/reports/route_summary.txt

$(UNIT_BUILD)/6_final.odb: $(UNIT_BUILD)/keys/final.key
	$(call unit_stage,final)
	cat $(UNIT_BUILD)/reports/final_summary.txt

# abstract of the top for the chip
$(UNIT_BUILD)/fme_unit.lef: $(UNIT_BUILD)/keys/abstract.key
	VIEW_DB=$(UNIT_BUILD)/6_final.odb VIEW_LEF=$@ $(UNIT_PNR) -log $(UNIT_BUILD)/logs/abstract.log flow/top/abstract.tcl > /dev/null \
	  || { tail -20 $(UNIT_BUILD)/logs/abstract.log; exit 1; }

$(UNIT_BUILD)/1_floorplan.def: $(UNIT_BUILD)/1_floorplan.odb ;
$(UNIT_BUILD)/2_place.def: $(UNIT_BUILD)/2_place.odb ;
$(UNIT_BUILD)/6_final.def $(UNIT_BUILD)/6_final.v $(UNIT_BUILD)/6_final.spef: $(UNIT_BUILD)/6_final.odb ;

# placed engine views
# A copy of the placed engine is taken once, so that a new engine placement does not redo the top unasked.
$(UNIT_PLACED_VIEWS)/3_place.odb:
	mkdir -p $(@D)
	cp $(ENGINE_BUILD)/3_place.odb $@

$(UNIT_PLACED_VIEWS)/3_place_tree.odb: $(UNIT_PLACED_VIEWS)/3_place.odb flow/top/engine_tree.tcl flow/top/libraries.tcl
	VIEW_DIR=$(@D) $(UNIT_PNR) -log $(@D)/tree.log flow/top/engine_tree.tcl > /dev/null || { tail -20 $(@D)/tree.log; exit 1; }

$(UNIT_PLACED_VIEWS)/fme_engine_%.lib: $(UNIT_PLACED_VIEWS)/3_place_tree.odb flow/top/engine_views.tcl $(ENGINE_SDC)
	VIEW_DIR=$(@D) VIEW_CORNER=$* $(UNIT_PNR) -log $(@D)/view_$*.log flow/top/engine_views.tcl > /dev/null \
	  || { tail -20 $(@D)/view_$*.log; exit 1; }

$(UNIT_PLACED_VIEWS)/fme_engine.lef: $(UNIT_PLACED_VIEWS)/fme_engine_SS.lib ;

# GDS, the top's DEF with the cells and the engine's GDS for each instance
# The technology file's LEF paths count from the DEF's folder, so a copy names them in full.
$(UNIT_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(UNIT_ENGINE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(UNIT_ENGINE_LEF)) \
	  --reference-dir $(UNIT_BUILD) --map-files

$(UNIT_BUILD)/6_final.gds: $(UNIT_BUILD)/6_final.def $(UNIT_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(UNIT_TOP) -rd in_def=$< \
	  -rd in_files="$(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(UNIT_ENGINE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(UNIT_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(UNIT_BUILD)/logs/gds.log 2>&1 || { tail -20 $(UNIT_BUILD)/logs/gds.log; exit 1; }
	grep -E 'ERROR' $(UNIT_BUILD)/logs/gds.log && exit 1 || true

# pictures, drawn by the open viewer from the DEF
# The routed top is drawn smaller, so that its picture stays under 300 kB.
PICTURE_WIDTH ?= 1300
$(UNIT_BUILD)/images/6_final.png: PICTURE_WIDTH = 900
$(UNIT_BUILD)/images/%.png: $(UNIT_BUILD)/%.def flow/top/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/top/picture.tcl > $(UNIT_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/logs/picture_$*.log; exit 1; }
	test -s $@ && test $$(stat -c %s $@) -lt 300000

$(UNIT_BUILD)/images/spares.png: $(UNIT_BUILD)/6_final.def flow/top/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=900 PICTURE_SPARES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/top/picture.tcl > $(UNIT_BUILD)/logs/picture_spares.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/logs/picture_spares.log; exit 1; }
	test -s $@

# flat timing across both levels, one mode and corner a session
FLAT_TOP_NETLIST ?= $(UNIT_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(UNIT_BUILD)/6_final.spef
FLAT_ENGINE_NETLIST ?= $(UNIT_ROUTED_VIEWS)/6_final.v
FLAT_ENGINE_SPEF ?= $(UNIT_ROUTED_VIEWS)/6_final.spef
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) $(UNIT_SDC) \
  flow/top/libraries.tcl scripts/flat_timing.tcl
export FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF

# flat timing at both grades, the layouts' own (GRADE) and the other
FLAT_GRADES := 1125 1250
unit-flat-timing: $(foreach grade,$(FLAT_GRADES),$(foreach mode,func shift,$(foreach corner,SS FF,\
  $(UNIT_BUILD)/reports/flat_$(mode)_$(corner)_$(grade).txt)))
unit-clock-skew: $(UNIT_BUILD)/reports/clock_skew_SS.txt $(UNIT_BUILD)/reports/clock_skew_FF.txt
# The flat timing fails on any negative slack that it reports, and the reset hops on a sum over the margin of the
# grade's rst_n minimum; each is part of unit-flat-timing.
unit-flat-timing: $(foreach grade,$(FLAT_GRADES),$(UNIT_BUILD)/reports/reset_hops_$(grade).txt)

$(UNIT_BUILD)/reports/flat_%.txt: $(FLAT_INPUTS)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_GRADE=$(word 3,$(subst _, ,$*)) \
	  FLAT_REPORT=$@ $(UNIT_PNR) -log $(UNIT_BUILD)/logs/flat_$*.log scripts/flat_timing.tcl > /dev/null \
	  || { grep -E '^flat timing|Error' $(UNIT_BUILD)/logs/flat_$*.log | tail -20; exit 1; }
	cat $@

# the two hops of the rst_n minimum at SS, func mode, one grade a session (Specification, section Minimum lengths)
$(UNIT_BUILD)/reports/reset_hops_%.txt: $(FLAT_INPUTS) scripts/reset_hops.tcl
	FLAT_MODE=func FLAT_CORNER=SS FLAT_GRADE=$* FLAT_REPORT=$@ \
	  $(UNIT_PNR) -log $(UNIT_BUILD)/logs/reset_hops_$*.log scripts/reset_hops.tcl > /dev/null \
	  || { grep -E '^reset hops|Error' $(UNIT_BUILD)/logs/reset_hops_$*.log | tail -20; exit 1; }
	cat $@

# Both checks seen to fail on a bad input: the flat timing on a copy of the top's constraints with the
# 1.125 GHz period cut by 120 ps, which takes the engines' setup slack below 0, and the reset hops with the
# 1.125 GHz minimum of rst_n cut to 31 cycles, which leaves no margin. Each run must fail with its own message.
FLAT_NEGATIVE := build/checks/flat_negative
flat-negative: $(FLAT_INPUTS) scripts/reset_hops.tcl
	mkdir -p $(FLAT_NEGATIVE)
	sed 's/^set grade_periods {1125 888.8 1250 800.0}$$/set grade_periods {1125 768.8 1250 800.0}/' $(UNIT_SDC) \
	  > $(FLAT_NEGATIVE)/fme_unit_cut.sdc
	grep -q '^set grade_periods {1125 768.8 1250 800.0}$$' $(FLAT_NEGATIVE)/fme_unit_cut.sdc
	if FLAT_SDC=$(FLAT_NEGATIVE)/fme_unit_cut.sdc FLAT_MODE=func FLAT_CORNER=SS FLAT_GRADE=1125 \
	  FLAT_REPORT=$(FLAT_NEGATIVE)/flat_cut.txt $(UNIT_PNR) -log $(FLAT_NEGATIVE)/flat_cut.log scripts/flat_timing.tcl \
	  > /dev/null; then echo "flat timing passed with the period cut"; exit 1; fi
	grep -E '^flat timing: negative slack: u_engine[0-3] setup -' $(FLAT_NEGATIVE)/flat_cut.log
	grep -E 'flat timing: [0-9]+ negative slack figures, first: ' $(FLAT_NEGATIVE)/flat_cut.log
	if HOPS_RST_CYCLES=31 FLAT_MODE=func FLAT_CORNER=SS FLAT_GRADE=1125 FLAT_REPORT=$(FLAT_NEGATIVE)/reset_hops_31.txt \
	  $(UNIT_PNR) -log $(FLAT_NEGATIVE)/reset_hops_31.log scripts/reset_hops.tcl > /dev/null; then \
	  echo "reset hops passed at 31 cycles"; exit 1; fi
	cat $(FLAT_NEGATIVE)/reset_hops_31.txt
	grep -E 'reset hops: u_engine[0-3] needs .* over the margin of -?[0-9.]+ ps at 31 cycles' $(FLAT_NEGATIVE)/reset_hops_31.log

$(UNIT_BUILD)/reports/clock_skew_%.txt: $(FLAT_INPUTS) scripts/clock_skew_levels.tcl
	FLAT_MODE=func FLAT_CORNER=$* FLAT_GRADE=$(GRADE) FLAT_REPORT=$@ \
	  $(UNIT_PNR) -log $(UNIT_BUILD)/logs/clock_skew_$*.log scripts/clock_skew_levels.tcl > /dev/null \
	  || { grep -E '^result|Error' $(UNIT_BUILD)/logs/clock_skew_$*.log $@; exit 1; }
	cat $@

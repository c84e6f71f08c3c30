UNIT_DESIGN ?= designs/fme_unit.json
UNIT_BUILD ?= build/fme_unit
UNIT_SDC := constraints/fme_unit.sdc
UNIT_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(UNIT_DESIGN))
UNIT_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(UNIT_DESIGN))
UNIT_THREADS ?= 4
UNIT_SYNTH_SCRIPT ?= tools/synth.tcl
UNIT_FLOW := flow/top/settings.tcl flow/common/libraries.tcl flow/common/vt_mix.tcl

# engine views
# The placed engine's abstract and slow-corner timing view, or while the engine has none, a stand-in of the
# same outline and pins kept under the build folder.
ENGINE_VIEW_LEF ?= $(ENGINE_BUILD)/fme_engine.lef
ENGINE_VIEW_LIB ?= $(ENGINE_BUILD)/fme_engine_SS.lib
ifneq ($(and $(wildcard $(ENGINE_VIEW_LEF)),$(wildcard $(ENGINE_VIEW_LIB))),)
UNIT_ENGINE_LEF ?= $(ENGINE_VIEW_LEF)
UNIT_ENGINE_LIB ?= $(ENGINE_VIEW_LIB)
else
UNIT_ENGINE_LEF ?= $(UNIT_BUILD)/stub/fme_engine.lef
UNIT_ENGINE_LIB ?= $(UNIT_BUILD)/stub/fme_engine_SS.lib
endif

export UNIT_BUILD UNIT_ENGINE_LEF UNIT_ENGINE_LIB UNIT_THREADS

.PHONY: unit-synth unit-floorplan unit-place unit-report unit-images unit-early

unit-synth: $(UNIT_BUILD)/synth/synth.v
unit-floorplan: $(UNIT_BUILD)/1_floorplan.odb $(UNIT_BUILD)/images/1_floorplan.png
unit-place: $(UNIT_BUILD)/2_place.odb $(UNIT_BUILD)/reports/place_timing.rpt $(UNIT_BUILD)/images/2_place.png
unit-report: $(UNIT_BUILD)/reports/place_timing.rpt
unit-images: $(UNIT_BUILD)/images/1_floorplan.png $(UNIT_BUILD)/images/2_place.png

# the early check reads the same engine views as the layout did
unit-early: $(UNIT_BUILD)/2_place.odb
	signoff run signoff/fme_unit.toml --early $(UNIT_BUILD)/2_place.def -D engine_views=$(patsubst %/,%,$(dir $(UNIT_ENGINE_LIB)))

# content keys
# A key holds the hashes of a stage's inputs and the tool versions, and is rewritten only when they change.
$(UNIT_BUILD)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of unit $* changed"; fi

$(UNIT_BUILD)/keys/synth.key: $(UNIT_DESIGN) $(UNIT_FILES) $(UNIT_SDC) $(UNIT_SYNTH_SCRIPT) tools/tools.mk \
  flow/top/settings.tcl $(UNIT_ENGINE_LIB)
$(UNIT_BUILD)/keys/floorplan.key: $(UNIT_BUILD)/synth/synth.v flow/top/floorplan.tcl $(UNIT_FLOW) $(UNIT_SDC) \
  $(UNIT_ENGINE_LEF) $(UNIT_ENGINE_LIB) flow/top/check_bumps.py signoff/fme_unit.toml
$(UNIT_BUILD)/keys/place.key: $(UNIT_BUILD)/1_floorplan.odb flow/top/place.tcl $(UNIT_FLOW) $(UNIT_SDC) \
  $(UNIT_ENGINE_LEF) $(UNIT_ENGINE_LIB)
$(UNIT_BUILD)/keys/report.key: $(UNIT_BUILD)/2_place.odb flow/top/report.tcl $(UNIT_FLOW) $(UNIT_SDC) \
  $(UNIT_ENGINE_LEF) $(UNIT_ENGINE_LIB)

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
$(UNIT_BUILD)/1_floorplan.odb: $(UNIT_BUILD)/keys/floorplan.key
	mkdir -p $(UNIT_BUILD)/logs $(UNIT_BUILD)/reports
	$(PNR) -log $(UNIT_BUILD)/logs/floorplan.log flow/top/floorplan.tcl > /dev/null \
	  || { tail -20 $(UNIT_BUILD)/logs/floorplan.log; exit 1; }
	grep -E '^(outline|u_engine[0-9]|spine|bumps):' $(UNIT_BUILD)/logs/floorplan.log
	python3 flow/top/check_bumps.py signoff/fme_unit.toml $(UNIT_BUILD)/reports/bumps.txt

$(UNIT_BUILD)/2_place.odb: $(UNIT_BUILD)/keys/place.key
	$(PNR) -log $(UNIT_BUILD)/logs/place.log flow/top/place.tcl > /dev/null \
	  || { tail -20 $(UNIT_BUILD)/logs/place.log; exit 1; }
	grep -E '^engine registers:' $(UNIT_BUILD)/logs/place.log

$(UNIT_BUILD)/reports/place_timing.rpt: $(UNIT_BUILD)/keys/report.key
	$(PNR) -log $(UNIT_BUILD)/logs/report.log flow/top/report.tcl > /dev/null \
	  || { tail -20 $(UNIT_BUILD)/logs/report.log; exit 1; }
	cat $(UNIT_BUILD)/reports/place_summary.txt

$(UNIT_BUILD)/1_floorplan.def: $(UNIT_BUILD)/1_floorplan.odb ;
$(UNIT_BUILD)/2_place.def: $(UNIT_BUILD)/2_place.odb ;

# pictures, drawn by the open viewer from the DEF
$(UNIT_BUILD)/images/%.png: $(UNIT_BUILD)/%.def flow/top/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) flow/top/picture.tcl > $(UNIT_BUILD)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/logs/picture_$*.log; exit 1; }
	test -s $@ && test $$(stat -c %s $@) -lt 300000

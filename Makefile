ENGINE_DESIGN ?= designs/fme_engine.json
ENGINE_BUILD ?= build/fme_engine
ENGINE_SDC := constraints/fme_engine.sdc
ENGINE_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(ENGINE_DESIGN))
ENGINE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(ENGINE_DESIGN))
ENGINE_VTS := $(shell sed -n 's/^set vt_flavours {\(.*\)}/\1/p' flow/engine/settings.tcl)
FLOW_COMMON := flow/engine/settings.tcl flow/common/lefs.tcl flow/common/libraries.tcl flow/common/vt_mix.tcl

.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow-ci
.PHONY: check FORCE engine-synth engine-floorplan engine-scan engine-place engine-report engine-checks engine-images \
  engine-lef engine-equivalence engine-floorplan-check engine-early flow-ci tool-versions

include tools/tools.mk
include tools/sim.mk
include flow/top/top.mk

# stages
engine-synth: $(ENGINE_BUILD)/synth/synth.v
engine-floorplan: $(ENGINE_BUILD)/1_floorplan.odb
engine-scan: $(ENGINE_BUILD)/2_scan.odb
engine-place: $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/reports/place_timing.rpt
engine-report: $(ENGINE_BUILD)/reports/place_timing.rpt
engine-checks: $(ENGINE_BUILD)/reports/checks_func.rpt $(ENGINE_BUILD)/reports/checks_shift.rpt
engine-images: $(ENGINE_BUILD)/images/1_floorplan.png $(ENGINE_BUILD)/images/3_place.png
engine-lef: $(ENGINE_BUILD)/fme_engine.lef
engine-equivalence: $(ENGINE_BUILD)/equivalence/result.txt

engine-floorplan-check: $(ENGINE_BUILD)/3_place.odb
	CHECK_LAYOUT=$(or $(CHECK_LAYOUT),$(ENGINE_BUILD)/3_place.def) $(PNR) scripts/check_floorplan.tcl

engine-early: $(ENGINE_BUILD)/3_place.odb
	signoff run signoff/fme_engine.toml --early $(ENGINE_BUILD)/3_place.def

# landing checks
check:
	bash scripts/check.sh

# continuous integration: the engine through placement, its constraint and layout checks, and equivalence
flow-ci: engine-checks engine-floorplan-check engine-equivalence
	$(MAKE) four-state-synth four-state-placed scan-shift

# content keys
# Each stage depends on a key file that holds the hashes of its inputs and the tool versions. The file is
# rewritten only when that content changes, so a stage is redone for a changed input and never for a date.
$(ENGINE_BUILD)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(ENGINE_BUILD)/keys/synth.key: $(ENGINE_DESIGN) $(ENGINE_FILES) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk flow/engine/settings.tcl
$(ENGINE_BUILD)/keys/floorplan.key: $(ENGINE_BUILD)/synth/synth.v flow/engine/floorplan.tcl $(FLOW_COMMON)
$(ENGINE_BUILD)/keys/scan.key: $(ENGINE_BUILD)/1_floorplan.odb flow/engine/scan.tcl $(FLOW_COMMON)
$(ENGINE_BUILD)/keys/place.key: $(ENGINE_BUILD)/2_scan.odb flow/engine/place.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/report.key: $(ENGINE_BUILD)/3_place.odb flow/engine/report.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/checks.key: $(ENGINE_BUILD)/3_place.odb flow/engine/checks.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/abstract.key: $(ENGINE_BUILD)/3_place.odb flow/engine/abstract.tcl $(FLOW_COMMON)
$(ENGINE_BUILD)/keys/equivalence.key: $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/synth/synth.v $(ENGINE_FILES) tools/tools.mk

$(ENGINE_BUILD)/1_floorplan.def: $(ENGINE_BUILD)/1_floorplan.odb ;
$(ENGINE_BUILD)/3_place.def $(ENGINE_BUILD)/3_place.v: $(ENGINE_BUILD)/3_place.odb ;

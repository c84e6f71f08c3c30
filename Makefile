ENGINE_DESIGN ?= designs/fme_engine.json
# The layouts of both levels are built at the 1.25 GHz grade (constraints' GRADE 1250) and signed off at both.
GRADE ?= 1250
export GRADE
ENGINE_BUILD ?= build/fme_engine
ENGINE_SDC := constraints/fme_engine.sdc
ENGINE_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(ENGINE_DESIGN))
ENGINE_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(ENGINE_DESIGN))
ENGINE_VTS := $(shell sed -n 's/^set vt_flavours {\(.*\)}/\1/p' flow/engine/settings.tcl)
FLOW_COMMON := flow/engine/settings.tcl flow/common/lefs.tcl flow/common/libraries.tcl flow/common/vt_mix.tcl \
  flow/common/gate_test_enable.tcl

.DELETE_ON_ERROR:
.DEFAULT_GOAL := flow-ci
.PHONY: check signoff FORCE engine-synth engine-floorplan engine-scan engine-place engine-report engine-checks engine-images \
  engine-lef engine-equivalence engine-floorplan-check engine-early flow-ci tool-versions engine-cts engine-grt \
  engine-route engine-eco engine-final engine-gds engine-views engine-views-placed engine-clock-check engine-signoff

include tools/tools.mk
include tools/sim.mk
include flow/top/top.mk
include tools/handoff.mk
include tools/spares.mk
include tests/bench_grade/bench_grade.mk
include eco/sources.mk
include tools/eco.mk

# stages
engine-synth: $(ENGINE_BUILD)/synth/synth.v
engine-floorplan: $(ENGINE_BUILD)/1_floorplan.odb
engine-scan: $(ENGINE_BUILD)/2_scan.odb
engine-place: $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/reports/place_timing.rpt
engine-report: $(ENGINE_BUILD)/reports/place_timing.rpt
engine-checks: $(ENGINE_BUILD)/reports/checks_func.rpt $(ENGINE_BUILD)/reports/checks_shift.rpt
engine-images: $(ENGINE_BUILD)/images/1_floorplan.png $(ENGINE_BUILD)/images/3_place.png $(ENGINE_BUILD)/images/6_final.png
engine-equivalence: $(ENGINE_BUILD)/equivalence/result.txt
engine-cts: $(ENGINE_BUILD)/4_cts.odb
engine-grt: $(ENGINE_BUILD)/5_1_grt.odb
engine-route: $(ENGINE_BUILD)/5_2_route.odb
engine-eco: $(ENGINE_BUILD)/5_3_eco.odb
engine-final: $(ENGINE_BUILD)/6_final.odb
engine-gds: $(ENGINE_BUILD)/6_final.gds
engine-lef: $(ENGINE_BUILD)/fme_engine.lef
engine-views: $(ENGINE_BUILD)/fme_engine.lef $(ENGINE_BUILD)/fme_engine_SS.lib $(ENGINE_BUILD)/fme_engine_TT.lib \
  $(ENGINE_BUILD)/fme_engine_FF.lib $(ENGINE_BUILD)/6_final.gds
engine-views-placed: $(ENGINE_BUILD)/placed_views/fme_engine.lef $(ENGINE_BUILD)/placed_views/fme_engine_SS.lib
engine-clock-check: $(ENGINE_BUILD)/reports/clock_tree_SS.rpt $(ENGINE_BUILD)/reports/clock_tree_FF.rpt

engine-floorplan-check: $(ENGINE_BUILD)/3_place.odb
	CHECK_LAYOUT=$(or $(CHECK_LAYOUT),$(ENGINE_BUILD)/3_place.def) $(PNR) scripts/check_floorplan.tcl

engine-early: $(ENGINE_BUILD)/3_place.odb
	signoff run signoff/fme_engine.toml --early $(ENGINE_BUILD)/3_place.def

# sign-off of the routed engine at both grades and the project's own clock tree measure
engine-signoff: engine-views engine-clock-check
	signoff run signoff/fme_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/fme_engine_1250.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the hand-off: both levels to GDS, the sign-off command at each level and grade in turn, then the project's own
# scripts, with flat timing (failing on any negative slack) and the reset hops (failing on a sum over the margin) at
# both grades, each seen to fail on a bad input by flat-negative, and the standing checks of the bench correction of 3.0.1; then
# release 3.1, the metal stepping of these layouts, at both levels and grades with the same scripts
# The top reads a snapshot of the routed engine's views, taken once the engine's own sign-off has run; make is
# started again for the top so that it finds the snapshot.
# Every sign-off run writes its figures to runs/signoff.csv.
signoff: SIGNOFF_FLAGS = --record
signoff: engine-signoff
	$(MAKE) unit-engine-snapshot
	$(MAKE) unit-gds unit-lef
	signoff run signoff/fme_unit.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/fme_unit_1250.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) unit-flat-timing flat-negative unit-clock-skew four-state fill-latency reset-grade reset-grade-short reset-grade-two-sends \
	  reset-grade-ring-late reset-grade-sweep
	$(MAKE) bench-grade bench-grade-short
	$(MAKE) scan-shift SCAN_NETLIST=$(ENGINE_BUILD)/6_final.v SCAN_CHAINS=$(ENGINE_BUILD)/scan_chains_final.txt CHECKS_BUILD=build/checks/final
	$(MAKE) scan-shift-unit CHECKS_BUILD=build/checks/final
	python3 scripts/clock_gates.py fme_engine $(ENGINE_BUILD)/6_final.v --expect-share 0.90
	python3 scripts/clock_gates.py fme_unit $(UNIT_BUILD)/6_final.v --block fme_engine=$(UNIT_ROUTED_VIEWS)/6_final.v \
	  --expect-share 0.90
	python3 scripts/vt_cells.py fme_engine $(ENGINE_BUILD)/6_final.v --estimate 26000
	python3 scripts/vt_cells.py fme_unit $(UNIT_BUILD)/6_final.v --estimate 12000
	$(MAKE) spare-report-engine spare-report-unit spare-report-removed
	$(MAKE) hold-report-engine hold-report-unit
	$(MAKE) eco-signoff SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)
	$(MAKE) reset-grade-31 reset-grade-31-mutants reset-grade-31-netlist reset-grade-31-netlist-30

# landing checks
check:
	bash scripts/check.sh

# continuous integration: the engine through placement, its constraint and layout checks, equivalence and placed views
flow-ci: engine-checks engine-floorplan-check engine-equivalence engine-views-placed
	$(MAKE) four-state-synth four-state-placed scan-shift

# content keys
# Each stage depends on a key file that holds the hashes of its inputs and the tool versions. The file is
# rewritten only when that content changes, so a stage is redone for a changed input and never for a date.
$(ENGINE_BUILD)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; echo 'grade $(GRADE)'; $(if $(KEY_EXTRA),echo '$(KEY_EXTRA)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(ENGINE_BUILD)/keys/synth.key: $(ENGINE_DESIGN) $(ENGINE_FILES) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk flow/engine/settings.tcl
$(ENGINE_BUILD)/keys/floorplan.key: $(ENGINE_BUILD)/synth/synth.v flow/engine/floorplan.tcl $(FLOW_COMMON)
$(ENGINE_BUILD)/keys/scan.key: $(ENGINE_BUILD)/1_floorplan.odb flow/engine/scan.tcl $(FLOW_COMMON)
$(ENGINE_BUILD)/keys/place.key: $(ENGINE_BUILD)/2_scan.odb flow/engine/place.tcl flow/common/spares.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/report.key: $(ENGINE_BUILD)/3_place.odb flow/engine/report.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/checks.key: $(ENGINE_BUILD)/3_place.odb flow/engine/checks.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/cts.key: $(ENGINE_BUILD)/3_place.odb flow/engine/cts.tcl flow/engine/restitch.tcl flow/common/gate_regroup.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/cts.key: private KEY_EXTRA = $(CTS_OPTIONS)
$(ENGINE_BUILD)/keys/grt.key: $(ENGINE_BUILD)/4_cts.odb flow/engine/grt.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/route.key: $(ENGINE_BUILD)/5_1_grt.odb flow/engine/route.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/route.key: private KEY_EXTRA = $(ROUTE_OPTIONS)
$(ENGINE_BUILD)/keys/eco.key: $(ENGINE_BUILD)/5_2_route.odb flow/engine/eco.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/final.key: $(ENGINE_BUILD)/5_3_eco.odb flow/engine/final.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/gds.key: $(ENGINE_BUILD)/6_final.odb flow/engine/gds.py
$(ENGINE_BUILD)/keys/abstract.key: $(ENGINE_BUILD)/6_final.odb flow/engine/abstract.tcl $(FLOW_COMMON)
$(ENGINE_BUILD)/keys/views.key: $(ENGINE_BUILD)/6_final.odb flow/engine/views.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/placed_views.key: $(ENGINE_BUILD)/3_place.odb flow/engine/abstract.tcl flow/engine/views.tcl \
  $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/clock_check.key: $(ENGINE_BUILD)/6_final.odb scripts/clock_tree_check.tcl $(FLOW_COMMON) $(ENGINE_SDC)
$(ENGINE_BUILD)/keys/equivalence.key: $(ENGINE_BUILD)/3_place.odb $(ENGINE_BUILD)/synth/synth.v $(ENGINE_FILES) tools/tools.mk

$(ENGINE_BUILD)/1_floorplan.def: $(ENGINE_BUILD)/1_floorplan.odb ;
$(ENGINE_BUILD)/3_place.def $(ENGINE_BUILD)/3_place.v: $(ENGINE_BUILD)/3_place.odb ;
$(ENGINE_BUILD)/4_cts.def: $(ENGINE_BUILD)/4_cts.odb ;
$(ENGINE_BUILD)/6_final.def $(ENGINE_BUILD)/6_final.v $(ENGINE_BUILD)/6_final.spef: $(ENGINE_BUILD)/6_final.odb ;

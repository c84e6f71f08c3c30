# release 1.1: the functional ECO on the routed databases of release 1.0
# The patched sources come from eco/sources.mk. Synthesis of the patched RTL and the stages after the ECO reuse
# the rules of release 1.0 in a make of their own on the ECO's build folder, where -o keeps make from looking
# behind the ECO's database for stages that the ECO never runs.
ECO_ENGINE ?= build/eco/fme_engine
ECO_UNIT ?= build/eco/fme_unit
ECO_CHECKS ?= build/checks/eco
ECO_ENGINE_DESIGN := $(ECO_SRC)/designs/fme_engine.json
ECO_UNIT_DESIGN := $(ECO_SRC)/designs/fme_unit.json
ECO_FLOW := flow/eco/patch.tcl
ECO_UNIT_VIEWS := $(ECO_UNIT)/engine_views/routed

.PHONY: eco eco-engine eco-unit eco-engine-synth eco-unit-synth eco-engine-signoff eco-unit-signoff eco-scripts

eco: eco-engine eco-unit

# the stage rules stand only in the make that starts the ECO, not in the makes that run on its folders
ifneq ($(ENGINE_BUILD),$(ECO_ENGINE))
ifneq ($(UNIT_BUILD),$(ECO_UNIT))
eco_key = @mkdir -p $(@D); \
  { sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi

$(ECO_ENGINE)/keys/%.key: FORCE
	$(eco_key)
$(ECO_UNIT)/keys/%.key: FORCE
	$(eco_key)

# engine
eco-engine-synth: eco-sources
	$(MAKE) --no-print-directory engine-synth ENGINE_BUILD=$(ECO_ENGINE) ENGINE_DESIGN=$(ECO_ENGINE_DESIGN)

$(ECO_ENGINE)/keys/stage.key: $(ENGINE_BUILD)/6_final.odb flow/eco/engine.tcl $(ECO_FLOW) $(FLOW_COMMON) $(ENGINE_SDC)

$(ECO_ENGINE)/5_3_eco.odb: $(ECO_ENGINE)/keys/stage.key
	mkdir -p $(@D)/logs $(@D)/reports
	ENGINE_BUILD=$(ECO_ENGINE) ECO_START=$(ENGINE_BUILD)/6_final.odb $(PNR) -log $(ECO_ENGINE)/logs/eco.log \
	  flow/eco/engine.tcl > /dev/null || { tail -20 $(ECO_ENGINE)/logs/eco.log; exit 1; }
	grep '^eco:' $(ECO_ENGINE)/logs/eco.log

eco-engine: eco-engine-synth $(ECO_ENGINE)/5_3_eco.odb
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO_ENGINE) ENGINE_DESIGN=$(ECO_ENGINE_DESIGN) -o $(ECO_ENGINE)/5_3_eco.odb \
	  engine-final engine-views engine-clock-check
	cp $(ENGINE_BUILD)/scan_chains_final.txt $(ECO_ENGINE)/scan_chains_final.txt

eco-engine-signoff: eco-engine
	signoff run signoff/fme_engine_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# top, with the ECO engine in all four instances
# A folder of engine views matches an engine build when the seven views in its snapshot have the build's hashes.
# $(1) snapshot, $(2) engine build
engine_views_match = grep -E '  ($(HANDOFF_VIEWS))$$' $(1) > $(1).views 2>/dev/null; \
  test $$(wc -l < $(1).views) -eq 7 && (cd $(2) && sha256sum --quiet -c $(abspath $(1).views)); status=$$?; \
  rm -f $(1).views; test $$status -eq 0

# the snapshot is taken again whenever a view of the ECO engine differs from it
$(ECO_UNIT_VIEWS)/snapshot.sha256: FORCE
	@$(call engine_views_match,$@,$(ECO_ENGINE)) \
	  || $(MAKE) --no-print-directory unit-engine-snapshot ENGINE_BUILD=$(ECO_ENGINE) UNIT_BUILD=$(ECO_UNIT)

eco-unit-synth: eco-sources $(ECO_UNIT_VIEWS)/snapshot.sha256
	$(MAKE) --no-print-directory unit-synth UNIT_BUILD=$(ECO_UNIT) UNIT_DESIGN=$(ECO_UNIT_DESIGN)

$(ECO_UNIT)/keys/stage.key: $(UNIT_BUILD)/6_final.odb $(ECO_UNIT_VIEWS)/snapshot.sha256 flow/eco/unit.tcl $(ECO_FLOW) \
  $(UNIT_FLOW) flow/top/corners.tcl $(UNIT_SDC)

# the top of release 1.0 must have been built with the engine of release 1.0 that the ECO engine starts from
$(ECO_UNIT)/5_route.odb: $(ECO_UNIT)/keys/stage.key
	mkdir -p $(@D)/logs $(@D)/reports
	$(call engine_views_match,$(UNIT_ROUTED_VIEWS)/snapshot.sha256,$(ENGINE_BUILD)) \
	  || { echo "$(UNIT_BUILD) was built with other engine views than those of $(ENGINE_BUILD)"; exit 1; }
	UNIT_BUILD=$(ECO_UNIT) UNIT_ENGINE_LEF=$(ECO_UNIT_VIEWS)/fme_engine.lef UNIT_ENGINE_LIB=$(ECO_UNIT_VIEWS)/fme_engine_SS.lib \
	  UNIT_ENGINE_FAST_LIB=$(ECO_UNIT_VIEWS)/fme_engine_FF.lib ECO_START=$(UNIT_BUILD)/6_final.odb \
	  $(UNIT_PNR) -log $(ECO_UNIT)/logs/eco.log flow/eco/unit.tcl > /dev/null || { tail -20 $(ECO_UNIT)/logs/eco.log; exit 1; }
	grep '^eco:' $(ECO_UNIT)/logs/eco.log
	cp $(UNIT_BUILD)/reports/scan_chains.txt $(ECO_UNIT)/reports/scan_chains.txt
endif
endif

# the flat timing's inputs are exported with the values of release 1.0, so the ECO's are named
ECO_FLAT = FLAT_TOP_NETLIST=$(ECO_UNIT)/6_final.v FLAT_TOP_SPEF=$(ECO_UNIT)/6_final.spef \
  FLAT_ENGINE_NETLIST=$(ECO_UNIT_VIEWS)/6_final.v FLAT_ENGINE_SPEF=$(ECO_UNIT_VIEWS)/6_final.spef
ECO_UNIT_MAKE = $(MAKE) --no-print-directory UNIT_BUILD=$(ECO_UNIT) UNIT_DESIGN=$(ECO_UNIT_DESIGN) $(ECO_FLAT) \
  -o $(ECO_UNIT)/5_route.odb

eco-unit: eco-engine eco-unit-synth $(ECO_UNIT)/5_route.odb
	$(ECO_UNIT_MAKE) $(ECO_UNIT)/6_final.odb $(ECO_UNIT)/6_final.gds

eco-unit-signoff: eco-unit
	signoff run signoff/fme_unit_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the project's own scripts on the ECO top and its engine
eco-scripts:
	$(ECO_UNIT_MAKE) unit-flat-timing unit-clock-skew
	$(MAKE) --no-print-directory four-state-rtl CHECK_RTL=$(ECO_SRC)/rtl CHECKS_BUILD=$(ECO_CHECKS)
	$(MAKE) --no-print-directory four-state-synth FOUR_STATE_NETLIST=$(ECO_ENGINE)/synth/synth.v CHECKS_BUILD=$(ECO_CHECKS)
	$(MAKE) --no-print-directory four-state-placed FOUR_STATE_NETLIST=$(ECO_ENGINE)/6_final.v CHECKS_BUILD=$(ECO_CHECKS)
	$(MAKE) --no-print-directory fill-latency UNIT_DESIGN=$(ECO_UNIT_DESIGN) CHECKS_BUILD=$(ECO_CHECKS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_ENGINE)/6_final.v SCAN_CHAINS=$(ECO_ENGINE)/scan_chains_final.txt \
	  CHECKS_BUILD=$(ECO_CHECKS)
	$(ECO_UNIT_MAKE) scan-shift-unit CHECKS_BUILD=$(ECO_CHECKS)
	python3 scripts/clock_gates.py fme_engine $(ECO_ENGINE)/6_final.v --expect-share 0.90
	python3 scripts/clock_gates.py fme_unit $(ECO_UNIT)/6_final.v --block fme_engine=$(ECO_UNIT_VIEWS)/6_final.v \
	  --expect-share 0.90
	python3 scripts/vt_cells.py fme_engine $(ECO_ENGINE)/6_final.v --estimate 26000
	python3 scripts/vt_cells.py fme_unit $(ECO_UNIT)/6_final.v --estimate 12000

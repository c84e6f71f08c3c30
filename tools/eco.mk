# release 3.1: the metal-only ECO on the routed databases of release 3.0, made from their spare cells
# The patched sources come from eco/sources.mk. Synthesis of the patched RTL (the reference for equivalence) and
# the stages after the ECO reuse the rules of release 3.0 in a make of their own on the ECO's build folder, where
# -o keeps make from looking behind the ECO's database for stages that the ECO never runs.
ECO_ENGINE ?= build/eco/fme_engine
ECO_UNIT ?= build/eco/fme_unit
ECO_CHECKS ?= build/checks/eco
ECO_ENGINE_DESIGN := $(ECO_SRC)/designs/fme_engine.json
ECO_UNIT_DESIGN := $(ECO_SRC)/designs/fme_unit.json
ECO_UNIT_VIEWS := $(ECO_UNIT)/engine_views/routed
ECO_FLOW := flow/eco/spares.tcl flow/eco/route.tcl flow/eco/splice.py flow/eco/load.tcl flow/common/spares.tcl

# the change is wired on these layers alone; M5 and above stay as released
ECO_LAYERS := M2-M4

.PHONY: eco eco-engine eco-unit eco-engine-synth eco-unit-synth eco-engine-signoff eco-unit-signoff eco-scripts eco-images \
  eco-paths eco-signoff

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

# the change's logic on the spare cell types, one netlist a level
# $(1) build folder, $(2) cone
define eco_map
	mkdir -p $(1)/eco
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/eco_map.tcl flow/eco/$(2).sv $(2) $(1)/eco/cone.v > $(1)/eco/map.log 2>&1 \
	  || { tail -20 $(1)/eco/map.log; exit 1; }
	grep -A12 -E '^ +[0-9]+ +[0-9.]+ cells$$' $(1)/eco/map.log
endef

$(ECO_ENGINE)/keys/cone.key: flow/eco/cone_engine.sv tools/eco_map.tcl flow/common/spares.tcl
$(ECO_ENGINE)/eco/cone.v: $(ECO_ENGINE)/keys/cone.key
	$(call eco_map,$(ECO_ENGINE),cone_engine)

$(ECO_UNIT)/keys/cone.key: flow/eco/cone_unit.sv tools/eco_map.tcl flow/common/spares.tcl
$(ECO_UNIT)/eco/cone.v: $(ECO_UNIT)/keys/cone.key
	$(call eco_map,$(ECO_UNIT),cone_unit)

# the spare report of each base layout, which the ECO reads its free cells from
$(ENGINE_BUILD)/spares/spares.rpt: $(ENGINE_BUILD)/6_final.odb
	$(MAKE) --no-print-directory spare-report-engine
$(UNIT_BUILD)/spares/spares.rpt: $(UNIT_BUILD)/6_final.odb
	$(MAKE) --no-print-directory spare-report-unit

# The stage maps the change onto the spares and writes the patched DEF, routes the changed nets in a session of
# their own, splices their wiring into the patched DEF and reads the result back as the routed database.
# $(1) level, $(2) build folder, $(3) laypnr command, $(4) stage script, $(5) routed database, $(6) start
define eco_stage
	mkdir -p $(2)/logs $(2)/reports $(2)/eco
	ECO_START=$(6) ECO_CONE=$(2)/eco/cone.v ECO_SPARES=$(dir $(6))spares/spares.rpt \
	  ECO_PATCHED_DEF=$(2)/eco/patched.def ECO_ROUTE_LIST=$(2)/eco/route_list.txt \
	  $(3) -log $(2)/logs/eco.log $(4) > /dev/null || { tail -20 $(2)/logs/eco.log; exit 1; }
	grep '^eco:' $(2)/logs/eco.log > $(2)/reports/eco_spares.txt; cat $(2)/reports/eco_spares.txt
	ECO_LEVEL=$(1) ECO_THREADS=$(THREADS) ECO_LAYERS=$(ECO_LAYERS) ECO_PATCHED_DEF=$(2)/eco/patched.def \
	  ECO_ROUTE_LIST=$(2)/eco/route_list.txt ECO_DRC=$(2)/reports/eco_drc.rpt ECO_ROUTED_DEF=$(2)/eco/routed.def \
	  $(3) -log $(2)/logs/eco_route.log flow/eco/route.tcl > /dev/null || { tail -20 $(2)/logs/eco_route.log; exit 1; }
	grep '^eco route:' $(2)/logs/eco_route.log > $(2)/reports/eco_route.txt; cat $(2)/reports/eco_route.txt
	python3 flow/eco/splice.py $(2)/eco/patched.def $(2)/eco/routed.def $(2)/eco/route_list.txt $(ECO_LAYERS) \
	  $(2)/eco/spliced.def > $(2)/reports/eco_splice.txt || { cat $(2)/reports/eco_splice.txt; exit 1; }
	cat $(2)/reports/eco_splice.txt
	ECO_LEVEL=$(1) ECO_SPLICED_DEF=$(2)/eco/spliced.def ECO_DB=$(5) $(3) -log $(2)/logs/eco_load.log flow/eco/load.tcl \
	  > /dev/null || { tail -20 $(2)/logs/eco_load.log; exit 1; }
endef

# engine
eco-engine-synth: eco-sources
	$(MAKE) --no-print-directory engine-synth ENGINE_BUILD=$(ECO_ENGINE) ENGINE_DESIGN=$(ECO_ENGINE_DESIGN)

$(ECO_ENGINE)/keys/stage.key: $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/spares/spares.rpt $(ECO_ENGINE)/eco/cone.v \
  flow/eco/engine.tcl $(ECO_FLOW) $(FLOW_COMMON)

$(ECO_ENGINE)/5_3_eco.odb: $(ECO_ENGINE)/keys/stage.key
	$(call eco_stage,$(ENGINE_TOP),$(ECO_ENGINE),ENGINE_BUILD=$(ECO_ENGINE) $(PNR),flow/eco/engine.tcl,$@,$(ENGINE_BUILD)/6_final.odb)

eco-engine: eco-engine-synth $(ECO_ENGINE)/5_3_eco.odb
	$(MAKE) --no-print-directory ENGINE_BUILD=$(ECO_ENGINE) ENGINE_DESIGN=$(ECO_ENGINE_DESIGN) -o $(ECO_ENGINE)/5_3_eco.odb \
	  engine-final engine-views engine-clock-check
	cp $(ENGINE_BUILD)/scan_chains_final.txt $(ECO_ENGINE)/scan_chains_final.txt

eco-engine-signoff: eco-engine
	signoff run signoff/fme_engine_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/fme_engine_1250_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# top, with the ECO engine in all four instances
$(ECO_UNIT_VIEWS)/snapshot.sha256: $(ECO_ENGINE)/6_final.gds $(ECO_ENGINE)/fme_engine_SS.lib $(ECO_ENGINE)/fme_engine_TT.lib \
  $(ECO_ENGINE)/fme_engine_FF.lib
	$(MAKE) --no-print-directory unit-engine-snapshot ENGINE_BUILD=$(ECO_ENGINE) UNIT_BUILD=$(ECO_UNIT)

eco-unit-synth: eco-sources $(ECO_UNIT_VIEWS)/snapshot.sha256
	$(MAKE) --no-print-directory unit-synth UNIT_BUILD=$(ECO_UNIT) UNIT_DESIGN=$(ECO_UNIT_DESIGN)

$(ECO_UNIT)/keys/stage.key: $(UNIT_BUILD)/6_final.odb $(UNIT_BUILD)/spares/spares.rpt $(ECO_UNIT_VIEWS)/snapshot.sha256 \
  $(ECO_UNIT)/eco/cone.v flow/eco/unit.tcl $(ECO_FLOW) $(UNIT_FLOW)

$(ECO_UNIT)/5_route.odb: $(ECO_UNIT)/keys/stage.key
	$(call eco_stage,$(UNIT_TOP),$(ECO_UNIT),UNIT_BUILD=$(ECO_UNIT) UNIT_ENGINE_LEF=$(ECO_UNIT_VIEWS)/fme_engine.lef \
	  UNIT_ENGINE_LIB=$(ECO_UNIT_VIEWS)/fme_engine_SS.lib UNIT_ENGINE_FAST_LIB=$(ECO_UNIT_VIEWS)/fme_engine_FF.lib \
	  $(UNIT_PNR),flow/eco/unit.tcl,$@,$(UNIT_BUILD)/6_final.odb)
	cp $(UNIT_BUILD)/reports/scan_chains.txt $(ECO_UNIT)/reports/scan_chains.txt
endif
endif

# the flat timing's inputs are exported with the values of release 3.0, so the ECO's are named
ECO_FLAT = FLAT_TOP_NETLIST=$(ECO_UNIT)/6_final.v FLAT_TOP_SPEF=$(ECO_UNIT)/6_final.spef \
  FLAT_ENGINE_NETLIST=$(ECO_UNIT_VIEWS)/6_final.v FLAT_ENGINE_SPEF=$(ECO_UNIT_VIEWS)/6_final.spef
ECO_UNIT_MAKE = $(MAKE) --no-print-directory UNIT_BUILD=$(ECO_UNIT) UNIT_DESIGN=$(ECO_UNIT_DESIGN) $(ECO_FLAT) \
  -o $(ECO_UNIT)/5_route.odb

eco-unit: eco-engine eco-unit-synth $(ECO_UNIT)/5_route.odb
	$(ECO_UNIT_MAKE) $(ECO_UNIT)/6_final.odb $(ECO_UNIT)/6_final.gds unit-lef

eco-unit-signoff: eco-unit
	signoff run signoff/fme_unit_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/fme_unit_1250_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the project's own scripts on the ECO top and its engine, with flat timing at both grades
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
	$(MAKE) --no-print-directory spare-report-engine SPARE_ECO=1 LAYOUT=$(ECO_ENGINE)/6_final.odb SPARE_DIR=$(ECO_ENGINE)/spares \
	  SPARE_TRIAL_ENGINE=
	$(ECO_UNIT_MAKE) spare-report-unit SPARE_ECO=1 LAYOUT=$(ECO_UNIT)/6_final.odb SPARE_DIR=$(ECO_UNIT)/spares SPARE_TRIAL_UNIT=
	$(MAKE) --no-print-directory hold-report-engine ENGINE_BUILD=$(ECO_ENGINE)
	$(ECO_UNIT_MAKE) hold-report-unit
	$(MAKE) --no-print-directory eco-paths eco-images

# both ECO levels signed off, then the project's own scripts on them
eco-signoff: eco-engine-signoff
	$(MAKE) --no-print-directory eco-unit-signoff
	$(MAKE) --no-print-directory eco-scripts

# the change's area at each level, the used spare cells and the rerouted nets marked
ECO_PICTURE = ECO_DEF=$< ECO_SPARES_LIST=$(dir $<)reports/eco_spares.txt ECO_ROUTE_LIST=$(dir $<)eco/route_list.txt \
  ECO_PNG=$@ QT_QPA_PLATFORM=offscreen

$(ECO_ENGINE)/images/eco.png: $(ECO_ENGINE)/6_final.def flow/eco/picture.tcl
	mkdir -p $(@D)
	ECO_LEVEL=$(ENGINE_TOP) ENGINE_BUILD=$(ECO_ENGINE) $(ECO_PICTURE) $(VIEWER) flow/eco/picture.tcl \
	  > $(ECO_ENGINE)/logs/image_eco.log 2>&1 || { tail -20 $(ECO_ENGINE)/logs/image_eco.log; exit 1; }
	test -s $@

$(ECO_UNIT)/images/eco.png: $(ECO_UNIT)/6_final.def flow/eco/picture.tcl
	mkdir -p $(@D)
	ECO_LEVEL=$(UNIT_TOP) UNIT_BUILD=$(ECO_UNIT) UNIT_ENGINE_LEF=$(ECO_UNIT_VIEWS)/fme_engine.lef $(ECO_PICTURE) \
	  $(VIEWER) flow/eco/picture.tcl > $(ECO_UNIT)/logs/image_eco.log 2>&1 || { tail -20 $(ECO_UNIT)/logs/image_eco.log; exit 1; }
	test -s $@

eco-images: $(ECO_ENGINE)/images/eco.png $(ECO_UNIT)/images/eco.png

# the change's paths at each level and grade: the engine's round start in release 3.0 and 3.1, and every new path
# before routing (placement estimate of the patched database) and after
# $(1) label, $(2) grade, $(3) database, $(4) SPEF or empty, $(5) 1 for release 3.0's paths
define eco_engine_paths
	GRADE=$(2) ECO_LEVEL=$(ENGINE_TOP) ENGINE_BUILD=$(ECO_ENGINE) ECO_DB=$(3) ECO_SPEF=$(4) ECO_BASE=$(5) \
	  ECO_PATHS=$(ECO_ENGINE)/reports/eco_paths_$(1)_$(2).txt $(PNR) -log $(ECO_ENGINE)/logs/eco_paths_$(1)_$(2).log \
	  flow/eco/paths.tcl > /dev/null || { tail -20 $(ECO_ENGINE)/logs/eco_paths_$(1)_$(2).log; exit 1; }
	cat $(ECO_ENGINE)/reports/eco_paths_$(1)_$(2).txt

endef

eco-paths:
	$(foreach grade,1125 1250,$(call eco_engine_paths,base,$(grade),$(ENGINE_BUILD)/6_final.odb,$(ENGINE_BUILD)/6_final.spef,1)\
	  $(call eco_engine_paths,placed,$(grade),$(ECO_ENGINE)/eco/patched.def,,0)\
	  $(call eco_engine_paths,routed,$(grade),$(ECO_ENGINE)/6_final.odb,$(ECO_ENGINE)/6_final.spef,0))
	$(foreach grade,1125 1250,GRADE=$(grade) ECO_LEVEL=$(UNIT_TOP) UNIT_BUILD=$(ECO_UNIT) UNIT_ENGINE_LEF=$(ECO_UNIT_VIEWS)/fme_engine.lef \
	  UNIT_ENGINE_LIB=$(ECO_UNIT_VIEWS)/fme_engine_SS.lib UNIT_ENGINE_FAST_LIB=$(ECO_UNIT_VIEWS)/fme_engine_FF.lib \
	  ECO_DB=$(ECO_UNIT)/6_final.odb ECO_SPEF=$(ECO_UNIT)/6_final.spef ECO_PATHS=$(ECO_UNIT)/reports/eco_paths_routed_$(grade).txt \
	  $(UNIT_PNR) -log $(ECO_UNIT)/logs/eco_paths_$(grade).log flow/eco/paths.tcl > /dev/null \
	  || { tail -20 $(ECO_UNIT)/logs/eco_paths_$(grade).log; exit 1; }; cat $(ECO_UNIT)/reports/eco_paths_routed_$(grade).txt;)

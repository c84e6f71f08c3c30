# tool commands
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.04
SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEWER := openroad -no_init -no_splash -exit
EQUIVALENCE := eqcheck
TOOL_VERSIONS := $(shell $(SYNTH) --version; laypnr --version; $(EQUIVALENCE) --version)
comma := ,
empty :=
space := $(empty) $(empty)

export PLATFORM_DIR
export ENGINE_BUILD
export ENGINE_SDC

# synthesis
$(ENGINE_BUILD)/synth/synth.v: $(ENGINE_BUILD)/keys/synth.key
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$(ENGINE_TOP) SYNTH_FILES="$(ENGINE_FILES)" SYNTH_SDC=$(ENGINE_SDC) \
	  SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(@D)/synth.log
	awk '$$NF ~ /_ASAP7_75t_/ { flavour = $$NF; sub(/.*_75t_/, "", flavour); count[flavour] += $$1; total += $$1 } \
	  END { print "flavour cells share"; \
	        printf "LVT %d %.1f%%\nSLVT %d %.1f%%\nRVT %d %.1f%%\ntotal %d\n", \
	          count["L"], 100 * count["L"] / total, count["SL"], 100 * count["SL"] / total, count["R"], 100 * count["R"] / total, total }' \
	  $(@D)/cells.rpt > $(@D)/vt.rpt
	cat $(@D)/vt.rpt

# layout stages
$(ENGINE_BUILD)/1_floorplan.odb: $(ENGINE_BUILD)/keys/floorplan.key
	mkdir -p $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports
	$(PNR) -log $(ENGINE_BUILD)/logs/floorplan.log flow/engine/floorplan.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/floorplan.log; exit 1; }
	grep -E '^(outline|netlist area|pins|vt mix):' $(ENGINE_BUILD)/logs/floorplan.log

$(ENGINE_BUILD)/2_scan.odb: $(ENGINE_BUILD)/keys/scan.key
	$(PNR) -log $(ENGINE_BUILD)/logs/scan.log flow/engine/scan.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/scan.log; exit 1; }
	grep -E '^(scan flops|vt mix):' $(ENGINE_BUILD)/logs/scan.log

$(ENGINE_BUILD)/3_place.odb: $(ENGINE_BUILD)/keys/place.key
	$(PNR) -log $(ENGINE_BUILD)/logs/place.log flow/engine/place.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/place.log; exit 1; }
	grep -E '^(chain|vt mix)|Final overflow' $(ENGINE_BUILD)/logs/place.log

$(ENGINE_BUILD)/reports/place_timing.rpt: $(ENGINE_BUILD)/keys/report.key
	$(PNR) -log $(ENGINE_BUILD)/logs/report.log flow/engine/report.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/report.log; exit 1; }
	cat $(ENGINE_BUILD)/reports/place_summary.txt

$(ENGINE_BUILD)/reports/checks_%.rpt: $(ENGINE_BUILD)/keys/checks.key
	SIGNOFF_MODE=$* $(PNR) -log $(ENGINE_BUILD)/logs/checks_$*.log flow/engine/checks.tcl > /dev/null \
	  || { grep -E '^(FAIL|fail)' $(ENGINE_BUILD)/logs/checks_$*.log; tail -5 $(ENGINE_BUILD)/logs/checks_$*.log; exit 1; }
	cat $@

# pictures, drawn by the open viewer from the DEF
$(ENGINE_BUILD)/images/%.png: $(ENGINE_BUILD)/%.def flow/engine/image.tcl flow/common/lefs.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=$(if $(filter 6_final,$*),1,0) QT_QPA_PLATFORM=offscreen $(VIEWER) flow/engine/image.tcl > $(ENGINE_BUILD)/logs/image_$*.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/logs/image_$*.log; exit 1; }
	test -s $@

# the spare groups marked on the final layout
$(ENGINE_BUILD)/images/spares.png: $(ENGINE_BUILD)/6_final.def flow/engine/image.tcl flow/common/lefs.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIRES=0 IMAGE_SPARES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/engine/image.tcl > $(ENGINE_BUILD)/logs/image_spares.log 2>&1 \
	  || { tail -20 $(ENGINE_BUILD)/logs/image_spares.log; exit 1; }
	test -s $@

# equivalence of the placed netlist with the RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in the real build folder with
# its inputs one level below. scan_en is held off, and the scan outputs leave both designs. The synthesis hints
# get the SRAM boxes appended, since the checker reads no stage that names an undefined module. Clock gates
# count as the load enables that they replace.
EQUIVALENCE_LIBS = $(foreach vt,$(ENGINE_VTS),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIVALENCE_WALL ?= 3600
EQUIVALENCE_THREADS ?= 4

$(ENGINE_BUILD)/equivalence/result.txt: $(ENGINE_BUILD)/keys/equivalence.key
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH) ref --top $(ENGINE_TOP) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(foreach macro,$(ENGINE_MACROS),--blackbox $(macro)) \
	  --remove-port scan_out \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/reference.v $(ENGINE_FILES) $(ENGINE_MACROS:%=models/%.sv) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, body = text.split(";", 1); \
	  head = re.sub(r"\s*,\s*scan_out\b", "", re.sub(r"\bscan_out\s*,\s*", "", head)); \
	  body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", body, count=1); \
	  open(sys.argv[2], "w").write(head + ";" + body)' $(ENGINE_BUILD)/3_place.v $(@D)/in/placed.v
	cp -r $(ENGINE_BUILD)/synth/hints $(@D)/in/hints
	for stage in $(@D)/in/hints/*.v; do cat $(@D)/in/reference.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(ENGINE_TOP)'"; \
	  echo "verilog_design2_top: '$(ENGINE_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(@D)/job.yaml
	cd $(realpath $(ENGINE_BUILD))/equivalence && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0 || { echo "equivalence: exit $$status"; exit 1; }
	tail -1 $(@D)/run.log > $@

# versions
tool-versions:
	@$(SYNTH) --version; laypnr --version; poppy --version; $(EQUIVALENCE) --version; openroad -version

# clock tree, routing and ECO
# The tree is bounded in skew, which the builder would otherwise spend on timing. The router takes its defaults.
CTS_OPTIONS ?= -max_skew 15
ROUTE_OPTIONS ?=
export CTS_OPTIONS ROUTE_OPTIONS

$(ENGINE_BUILD)/4_cts.odb: $(ENGINE_BUILD)/keys/cts.key
	$(PNR) -log $(ENGINE_BUILD)/logs/cts.log flow/engine/cts.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/cts.log; exit 1; }
	grep -E '^sram clock|CTS-0901|CTS-0912|^clock tree:|^vt mix' $(ENGINE_BUILD)/logs/cts.log

$(ENGINE_BUILD)/5_1_grt.odb: $(ENGINE_BUILD)/keys/grt.key
	$(PNR) -log $(ENGINE_BUILD)/logs/grt.log flow/engine/grt.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/grt.log; exit 1; }
	grep -E 'GRT-9038|GRT-0018|^Total |^global route:|^repaired:' $(ENGINE_BUILD)/logs/grt.log

$(ENGINE_BUILD)/5_2_route.odb: $(ENGINE_BUILD)/keys/route.key
	$(PNR) -log $(ENGINE_BUILD)/logs/route.log flow/engine/route.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/route.log; exit 1; }
	grep -E 'DRT-0199|^antenna' $(ENGINE_BUILD)/logs/route.log | tail -2

$(ENGINE_BUILD)/5_3_eco.odb: $(ENGINE_BUILD)/keys/eco.key
	$(PNR) -log $(ENGINE_BUILD)/logs/eco.log flow/engine/eco.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/eco.log; exit 1; }
	grep -E '^(routed|repaired|eco):' $(ENGINE_BUILD)/logs/eco.log

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_BUILD)/keys/final.key
	$(PNR) -log $(ENGINE_BUILD)/logs/final.log flow/engine/final.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/final.log; exit 1; }
	cat $(ENGINE_BUILD)/reports/final_summary.txt

# GDS, merged by KLayout with the platform's cell libraries; the SRAMs have no layout in the kit
ENGINE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ENGINE_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
ENGINE_GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ENGINE_BUILD)/6_final.gds: $(ENGINE_BUILD)/keys/gds.key
	GDS_DESIGN=$(ENGINE_TOP) GDS_DEF=$(ENGINE_BUILD)/6_final.def GDS_OUT=$@ GDS_LEFS="$(ENGINE_GDS_LEFS)" \
	  GDS_CELLS="$(ENGINE_GDS_CELLS)" GDS_ALLOW_EMPTY='^fake' klayout -zz -r flow/engine/gds.py \
	  > $(ENGINE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ENGINE_BUILD)/logs/gds.log; exit 1; }
	grep '^gds:' $(ENGINE_BUILD)/logs/gds.log

# views for the top: an abstract and one timing view a corner, each written in a session of its own
$(ENGINE_BUILD)/fme_engine.lef: $(ENGINE_BUILD)/keys/abstract.key
	VIEW_DB=$(ENGINE_BUILD)/6_final.odb VIEW_LEF=$@ $(PNR) -log $(ENGINE_BUILD)/logs/abstract.log flow/engine/abstract.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/abstract.log; exit 1; }

$(ENGINE_BUILD)/fme_engine_%.lib: $(ENGINE_BUILD)/keys/views.key
	VIEW_DB=$(ENGINE_BUILD)/6_final.odb VIEW_SPEF=$(ENGINE_BUILD)/6_final.spef VIEW_CORNER=$* VIEW_LIB=$@ \
	  $(PNR) -log $(ENGINE_BUILD)/logs/views_$*.log flow/engine/views.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/views_$*.log; exit 1; }

$(ENGINE_BUILD)/placed_views/fme_engine.lef: $(ENGINE_BUILD)/keys/placed_views.key
	mkdir -p $(@D)
	VIEW_DB=$(ENGINE_BUILD)/3_place.odb VIEW_LEF=$@ $(PNR) -log $(ENGINE_BUILD)/logs/placed_abstract.log flow/engine/abstract.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/placed_abstract.log; exit 1; }

$(ENGINE_BUILD)/placed_views/fme_engine_SS.lib: $(ENGINE_BUILD)/keys/placed_views.key
	mkdir -p $(@D)
	VIEW_DB=$(ENGINE_BUILD)/3_place.odb VIEW_CORNER=SS VIEW_LIB=$@ \
	  $(PNR) -log $(ENGINE_BUILD)/logs/placed_views_SS.log flow/engine/views.tcl > /dev/null \
	  || { tail -20 $(ENGINE_BUILD)/logs/placed_views_SS.log; exit 1; }

# clock tree measure on the routed block, one session a corner
$(ENGINE_BUILD)/reports/clock_tree_%.rpt: $(ENGINE_BUILD)/keys/clock_check.key
	CLOCK_LEVEL=$(ENGINE_TOP) CLOCK_LAYOUT=$(ENGINE_BUILD)/6_final.odb CLOCK_SPEF=$(ENGINE_BUILD)/6_final.spef \
	  CLOCK_CORNER=$* CLOCK_SDC=$(ENGINE_SDC) CLOCK_REPORT=$@.new \
	  $(PNR) -log $(ENGINE_BUILD)/logs/clock_tree_$*.log scripts/clock_tree_check.tcl > /dev/null; \
	  status=$$?; grep '^clock tree' $(ENGINE_BUILD)/logs/clock_tree_$*.log; test $$status -eq 0 && mv $@.new $@

# hold buffers of a final layout by the clock relation of the paths that they serve
.PHONY: hold-report-engine hold-report-unit
hold-report-engine:
	HOLD_LEVEL=fme_engine HOLD_DB=$(ENGINE_BUILD)/6_final.odb HOLD_SPEF=$(ENGINE_BUILD)/6_final.spef \
	  HOLD_REPORT=$(ENGINE_BUILD)/reports/hold_buffers.rpt $(PNR) -log $(ENGINE_BUILD)/logs/hold_report.log \
	  flow/engine/hold_report.tcl > /dev/null || { tail -5 $(ENGINE_BUILD)/logs/hold_report.log; exit 1; }
	grep '^hold buffers:' $(ENGINE_BUILD)/logs/hold_report.log

hold-report-unit:
	HOLD_LEVEL=fme_unit HOLD_DB=$(UNIT_BUILD)/6_final.odb HOLD_SPEF=$(UNIT_BUILD)/6_final.spef \
	  HOLD_ENGINE_VIEWS=$(UNIT_ROUTED_VIEWS) HOLD_REPORT=$(UNIT_BUILD)/reports/hold_buffers.rpt \
	  $(UNIT_PNR) -log $(UNIT_BUILD)/logs/hold_report.log flow/engine/hold_report.tcl > /dev/null \
	  || { tail -5 $(UNIT_BUILD)/logs/hold_report.log; exit 1; }
	grep '^hold buffers:' $(UNIT_BUILD)/logs/hold_report.log

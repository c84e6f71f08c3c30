# simulator
FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 900
SIM := timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_CELLS := -nospecify $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_MACROS := models/fakeram7_64x256.sv models/fakeregfile_64x64.sv

ENGINE_BUILD ?= build/fme_engine
CHECKS_BUILD ?= build/checks
CHECK_RTL ?= rtl
design_files = $(patsubst rtl/%,$(CHECK_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# A check passes only when the simulator exits 0 and the testbench printed its
# own pass line, so a crash, a time-out or a run cut short fails.
# $(1) log, $(2) pass line, $(3) simulator arguments
define sim_check
	@mkdir -p $(dir $(1))
	$(SIM) $(3) > $(1) 2>&1; status=$$?; \
	  grep -E '(^|: )(four_state|scan)' $(1); \
	  if [ $$status -ne 0 ] || ! grep -q '^$(2): pass' $(1); then \
	    echo "$(2): fail (exit $$status, log $(1))"; exit 1; fi
endef

.PHONY: four-state four-state-rtl four-state-netlist four-state-synth four-state-placed scan-shift scan-shift-unit \
  fill-latency fill-latency-extra-stage

# kit cell models as libraries, so that they serve only the cells that the RTL instantiates
RTL_CELLS := -nospecify $(addprefix -v ,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

# four-state reset check
four-state: four-state-rtl four-state-netlist
four-state-netlist: four-state-synth four-state-placed

four-state-rtl:
	$(call sim_check,$(CHECKS_BUILD)/four_state/engine_rtl.log,four_state fme_engine,\
	  $(RTL_CELLS) models/icg_cell.sv $(SIM_MACROS) $(call design_files,designs/fme_engine.json) \
	  tests/four_state/four_state_engine_tb.sv --top four_state_engine_tb)
	$(call sim_check,$(CHECKS_BUILD)/four_state/unit_rtl.log,four_state fme_unit,\
	  $(RTL_CELLS) models/icg_cell.sv $(SIM_MACROS) $(call design_files,designs/fme_unit.json) \
	  tests/four_state/four_state_unit_tb.sv --top four_state_unit_tb)

four-state-synth: FOUR_STATE_NETLIST ?= $(ENGINE_BUILD)/synth/synth.v
four-state-placed: FOUR_STATE_NETLIST ?= $(ENGINE_BUILD)/3_place.v

four-state-synth four-state-placed:
	test -f $(FOUR_STATE_NETLIST) || { echo "four_state fme_engine: fail, no $(FOUR_STATE_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/four_state
	python3 tests/four_state/cell_config.py $(FOUR_STATE_NETLIST) four_state_engine_tb \
	  $(CHECKS_BUILD)/four_state/$(@:four-state-%=%)_cells.sv
	$(call sim_check,$(CHECKS_BUILD)/four_state/$(@:four-state-%=%).log,four_state fme_engine,\
	  $(SIM_CELLS) $(SIM_MACROS) $(FOUR_STATE_NETLIST) tests/four_state/four_state_engine_tb.sv \
	  $(CHECKS_BUILD)/four_state/$(@:four-state-%=%)_cells.sv --top four_state_engine_tb_cells)

# scan shift check
SCAN_NETLIST ?= $(ENGINE_BUILD)/3_place.v
SCAN_CHAINS ?= $(ENGINE_BUILD)/scan_chains.txt

scan-shift:
	mkdir -p $(CHECKS_BUILD)/scan
	python3 tests/scan/chains.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(CHECKS_BUILD)/scan/chains.f
	python3 tests/four_state/cell_config.py $(SCAN_NETLIST) scan_shift_tb $(CHECKS_BUILD)/scan/cells.sv
	$(call sim_check,$(CHECKS_BUILD)/scan/sim.log,scan,\
	  $(SIM_CELLS) $(SIM_MACROS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv $(CHECKS_BUILD)/scan/cells.sv \
	  -f $(CHECKS_BUILD)/scan/chains.f --top scan_shift_tb_cells)

# top-level scan shift check, with the engine netlist in all four instances
UNIT_BUILD ?= build/fme_unit
UNIT_SCAN_NETLIST ?= $(UNIT_BUILD)/6_final.v
UNIT_SCAN_CHAINS ?= $(UNIT_BUILD)/reports/scan_chains.txt
UNIT_SCAN_ENGINE_NETLIST ?= $(UNIT_BUILD)/engine_views/routed/6_final.v
UNIT_SCAN_ENGINE_CHAINS ?= $(UNIT_BUILD)/engine_views/routed/scan_chains.txt

scan-shift-unit:
	mkdir -p $(CHECKS_BUILD)/unit_scan
	python3 tests/scan/unit_chains.py $(UNIT_SCAN_CHAINS) $(UNIT_SCAN_NETLIST) $(UNIT_SCAN_ENGINE_CHAINS) \
	  $(UNIT_SCAN_ENGINE_NETLIST) $(CHECKS_BUILD)/unit_scan/chains.f
	python3 tests/four_state/cell_config.py $(UNIT_SCAN_NETLIST) $(UNIT_SCAN_ENGINE_NETLIST) scan_shift_unit_tb \
	  $(CHECKS_BUILD)/unit_scan/cells.sv
	$(call sim_check,$(CHECKS_BUILD)/unit_scan/sim.log,scan,\
	  $(SIM_CELLS) $(SIM_MACROS) $(UNIT_SCAN_NETLIST) $(UNIT_SCAN_ENGINE_NETLIST) tests/scan/scan_shift_unit_tb.sv \
	  $(CHECKS_BUILD)/unit_scan/cells.sv -f $(CHECKS_BUILD)/unit_scan/chains.f --top scan_shift_unit_tb_cells)

# fill latency check: the unit bench and its runs, with tests/fill_latency bound into the top.
UNIT_DESIGN ?= designs/fme_unit.json
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
bench_runs = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(run + " +period_ns=" + str(design["clocks"][0]["period_ns"]) for run in design["bench"]["plusargs"]))' $(1)

fill-latency:
	@mkdir -p $(CHECKS_BUILD)/fill_latency
	@$(call bench_runs,$(UNIT_DESIGN)) | { status=0; while read -r run; do \
	  log=$(CHECKS_BUILD)/fill_latency/$$(echo "$$run" | sed 's/+test=//; s/ +seed=/_/; s/ .*//').log; \
	  $(SIM) $(RTL_CELLS) models/icg_cell.sv $(SIM_MACROS) $(call design_files,$(UNIT_DESIGN)) \
	    $(call bench_files,$(UNIT_DESIGN)) tests/fill_latency/fill_latency_check.sv --top fme_unit_tb $$run \
	    > $$log 2>&1; code=$$?; line=$$(grep '^fill_latency: ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^fill_latency: pass' $$log; then \
	    echo "$$run: $$line"; \
	  else \
	    grep -m 8 'fill_latency: edge' $$log; echo "$$run: fail (exit $$code, log $$log) $$line"; status=1; \
	  fi; done; exit $$status; }

# the check's failing case: a copy of rtl/ with one more register stage between the spine and the engines.
# This target must end in a failure of fill-latency.
FILL_LATENCY_BAD ?= $(CHECKS_BUILD)/fill_latency_extra_stage

fill-latency-extra-stage:
	rm -rf $(FILL_LATENCY_BAD)
	mkdir -p $(FILL_LATENCY_BAD)
	cp -r $(CHECK_RTL) $(FILL_LATENCY_BAD)/rtl
	patch -p1 -d $(FILL_LATENCY_BAD) < tests/fill_latency/extra_stage.patch
	$(MAKE) --no-print-directory fill-latency CHECK_RTL=$(FILL_LATENCY_BAD)/rtl CHECKS_BUILD=$(FILL_LATENCY_BAD)

# reset checks at each grade's rst_n minimum (tests/reset_grade): rst_n in every ring phase, alone, with
# ring_rst_n, in mid-traffic, in each cycle of a weight transfer and with ring_rst_n in traffic; 33 cycles at
# 800.0 ps and a run that expects two sends after both resets must be seen to fail; ring_rst_n held 16 ring
# cycles with rst_n at its minimum is a listed miss (jobs start on the word from before the reset)
RESET_GRADE_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("designs/fme_engine_1250.json"))["clocks"][0]["period_ns"])')
RESET_GRADE_PERIOD_1125 ?= $(shell python3 -c 'import json; print(json.load(open("designs/fme_engine.json"))["clocks"][0]["period_ns"])')
RESET_GRADE_CYCLES ?= 36
RESET_GRADE_CYCLES_1125 ?= 32
RESET_GRADE_SHORT_CYCLES ?= 33
RESET_GRADE_LATE_RING ?= 16
RESET_GRADE_SEED ?= 1

.PHONY: reset-grade reset-grade-short reset-grade-two-sends reset-grade-ring-late

# $(1) level, $(2) period, $(3) rst_n cycles, $(4) log, $(5) more options
reset_grade_sim = $(SIM) $(RTL_CELLS) models/icg_cell.sv $(SIM_MACROS) $(call design_files,designs/fme_$(1)_1250.json) \
  tb/fme_ref_pkg.sv +incdir+tests/reset_grade tests/reset_grade/reset_grade_$(1)_tb.sv --top reset_grade_$(1)_tb \
  --seed $(RESET_GRADE_SEED) +period_ns=$(2) +rst_cycles=$(3) $(5) > $(4) 2>&1

RESET_GRADE_LINES := '^(case|alone|with|mid|weight|both|falls|reset_grade)'

# passes on exit 0 with the pass line; $(1) level, $(2) period, $(3) cycles, $(4) log name
define reset_grade_pass
	@mkdir -p $(CHECKS_BUILD)/reset_grade
	$(call reset_grade_sim,$(1),$(2),$(3),$(CHECKS_BUILD)/reset_grade/$(4).log); status=$$?; \
	  grep -E $(RESET_GRADE_LINES) $(CHECKS_BUILD)/reset_grade/$(4).log; \
	  if [ $$status -ne 0 ] || ! grep -q '^reset_grade fme_$(1): pass' $(CHECKS_BUILD)/reset_grade/$(4).log; then \
	    echo "reset_grade fme_$(1): fail (exit $$status, log $(CHECKS_BUILD)/reset_grade/$(4).log)"; exit 1; fi
endef

# passes only where the bench ran to its end and found what $(5) (an extended regular expression of its last
# line) describes, with no fault of its own; $(1) level, $(2) period, $(3) cycles, $(4) log name, $(6) options
define reset_grade_fails
	@mkdir -p $(CHECKS_BUILD)/reset_grade
	$(call reset_grade_sim,$(1),$(2),$(3),$(CHECKS_BUILD)/reset_grade/$(4).log,$(6)); status=$$?; \
	  grep -E $(RESET_GRADE_LINES) $(CHECKS_BUILD)/reset_grade/$(4).log; \
	  if [ $$status -eq 1 ] && grep -Eq '^reset_grade fme_$(1): fail, $(5), 0 bench errors$$' \
	    $(CHECKS_BUILD)/reset_grade/$(4).log; then \
	    echo "reset_grade fme_$(1), $(4): failed as expected"; \
	  else \
	    echo "reset_grade fme_$(1), $(4): not seen failing as expected (exit $$status, log $(CHECKS_BUILD)/reset_grade/$(4).log)"; \
	    exit 1; fi
endef

reset-grade:
	$(call reset_grade_pass,engine,$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),engine)
	$(call reset_grade_pass,unit,$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),unit)
	$(call reset_grade_pass,engine,$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),engine_1125)
	$(call reset_grade_pass,unit,$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),unit_1125)

# reads of bit 1 wrong below the 1.25 GHz minimum
RESET_GRADE_SHORT_LINE := [1-9][0-9]* of [0-9]+ reads wrong, [0-9]+ of [0-9]+ both-reset checks wrong

reset-grade-short:
	$(call reset_grade_fails,engine,$(RESET_GRADE_PERIOD),$(RESET_GRADE_SHORT_CYCLES),engine_short,$(RESET_GRADE_SHORT_LINE))
	$(call reset_grade_fails,unit,$(RESET_GRADE_PERIOD),$(RESET_GRADE_SHORT_CYCLES),unit_short,$(RESET_GRADE_SHORT_LINE))

# a bad input for the both-resets checks: two sends expected after every reset of both domains
RESET_GRADE_TWO_SENDS_LINE := [1-9][0-9]* of [0-9]+ reads wrong, [1-9][0-9]* of [0-9]+ both-reset checks wrong

reset-grade-two-sends:
	$(call reset_grade_fails,engine,$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),engine_two_sends,$(RESET_GRADE_TWO_SENDS_LINE),+expect_two_sends +kind=with_ring_rst_n)
	$(call reset_grade_fails,engine,$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),engine_two_sends_1125,$(RESET_GRADE_TWO_SENDS_LINE),+expect_two_sends +kind=with_ring_rst_n)

# the listed miss: every wrong check is a job on a word other than the reset word
RESET_GRADE_LATE_LINE := 0 of [0-9]+ reads wrong, [1-9][0-9]* of [0-9]+ both-reset checks wrong
define reset_grade_late
	$(call reset_grade_fails,$(1),$(2),$(3),$(4),$(RESET_GRADE_LATE_LINE),+ring_rst_cycles=$(RESET_GRADE_LATE_RING) +kind=both_in_traffic)
	@log=$(CHECKS_BUILD)/reset_grade/$(4).log; \
	  wrong=$$(sed -n 's/^reset_grade fme_$(1): fail, .* reads wrong, \([0-9]*\) of .*/\1/p' $$log); \
	  jobs=$$(sed -n 's/^both resets, both_in_traffic: .*; \([0-9]*\) jobs on a word other than the reset word$$/\1/p' $$log); \
	  if [ -n "$$wrong" ] && [ "$$wrong" = "$$jobs" ]; then \
	    echo "listed miss, fme_$(1) $(4): $$jobs jobs started on the word from before the reset"; \
	  else echo "fme_$(1) $(4): wrong checks ($$wrong) are not all jobs on that word ($$jobs)"; exit 1; fi
endef

reset-grade-ring-late:
	$(call reset_grade_late,engine,$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),engine_ring_late)
	$(call reset_grade_late,engine,$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),engine_ring_late_1125)
	$(call reset_grade_late,unit,$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),unit_ring_late)

# the limits of the both-resets window, as a table for the Interface document (a record, not a check; it
# fails only where a run does not reach its last line): captures of the word from before the reset against
# the length of rst_n, and jobs on that word against the length of ring_rst_n with rst_n at its minimum
RESET_GRADE_SWEEP := $(CHECKS_BUILD)/reset_grade/sweep
RESET_GRADE_SWEEP_RUNS := \
  engine:$(RESET_GRADE_PERIOD):36:4 engine:$(RESET_GRADE_PERIOD):37:4 engine:$(RESET_GRADE_PERIOD):38:4 \
  engine:$(RESET_GRADE_PERIOD):41:4 \
  engine:$(RESET_GRADE_PERIOD_1125):32:4 engine:$(RESET_GRADE_PERIOD_1125):33:4 engine:$(RESET_GRADE_PERIOD_1125):34:4 \
  engine:$(RESET_GRADE_PERIOD_1125):35:4 engine:$(RESET_GRADE_PERIOD_1125):38:4 \
  engine:$(RESET_GRADE_PERIOD):36:8 engine:$(RESET_GRADE_PERIOD):36:10 engine:$(RESET_GRADE_PERIOD):36:11 \
  engine:$(RESET_GRADE_PERIOD):36:16 engine:$(RESET_GRADE_PERIOD):41:16 \
  engine:$(RESET_GRADE_PERIOD_1125):32:8 engine:$(RESET_GRADE_PERIOD_1125):32:11 \
  engine:$(RESET_GRADE_PERIOD_1125):32:12 engine:$(RESET_GRADE_PERIOD_1125):32:16 \
  engine:$(RESET_GRADE_PERIOD_1125):38:16 \
  unit:$(RESET_GRADE_PERIOD):36:10 unit:$(RESET_GRADE_PERIOD):36:11

.PHONY: reset-grade-sweep

# one run: LEVEL_PERIOD_RSTCYCLES_RINGCYCLES.log
$(RESET_GRADE_SWEEP)/%.log:
	@mkdir -p $(@D)
	-$(call reset_grade_sim,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$@,+kind=both_in_traffic +ring_rst_cycles=$(word 4,$(subst _, ,$*)))

reset-grade-sweep:
	rm -rf $(RESET_GRADE_SWEEP)
	$(MAKE) --no-print-directory -j 4 $(foreach run,$(RESET_GRADE_SWEEP_RUNS),$(RESET_GRADE_SWEEP)/$(subst :,_,$(run)).log) \
	  > $(RESET_GRADE_SWEEP).make.log 2>&1
	@status=0; printf '%-7s %-8s %6s %10s  %-26s %s\n' level clk_ns rst_n ring_rst_n "old word taken" "jobs on it" \
	  > $(RESET_GRADE_SWEEP).txt; \
	for run in $(RESET_GRADE_SWEEP_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  log=$(RESET_GRADE_SWEEP)/$$1_$$2_$$3_$$4.log; \
	  grep -Eq '^reset_grade fme_[a-z]+: (pass|fail), ' $$log || { echo "$$log: the run did not end"; status=1; continue; }; \
	  taken=$$(sed -n 's/^both resets, both_in_traffic: the clk side took the word from before the reset in \([0-9]* of [0-9]*\) resets.*/\1/p' $$log); \
	  jobs=$$(sed -n 's/^both resets, both_in_traffic: .*; \([0-9]*\) jobs on a word other than the reset word$$/\1/p' $$log); \
	  [ -n "$$taken" ] && [ -n "$$jobs" ] || { echo "$$log: no figures"; status=1; continue; }; \
	  printf '%-7s %-8s %6s %10s  %-26s %s\n' $$1 $$2 $$3 $$4 "$$taken resets" "$$jobs" >> $(RESET_GRADE_SWEEP).txt; \
	done; cat $(RESET_GRADE_SWEEP).txt; exit $$status

# reset checks of release 3.1 on the patched copy (tests/reset_grade with RELEASE_3_1 defined): both resets with
# ring_rst_n of several lengths, ring_rst_n alone in mid-traffic at its minimum and at 16 ring cycles, and both
# resets judged by the results at the ports, at both levels and grades, RESET_GRADE_31_JOBS runs at a time
RESET_GRADE_31_SRC ?= $(ECO_SRC)
RESET_GRADE_31 ?= $(CHECKS_BUILD)/reset_grade_31
RESET_GRADE_31_JOBS ?= 8
RESET_GRADE_31_RINGS ?= 4 8 11 12 16 64
RESET_GRADE_31_ALONE_RINGS ?= 4 16
RESET_GRADE_31_PORTS_RING ?= 16
RESET_GRADE_31_DEFINES ?= +define+RELEASE_3_1
RESET_GRADE_31_GRADES := $(RESET_GRADE_PERIOD)_$(RESET_GRADE_CYCLES) $(RESET_GRADE_PERIOD_1125)_$(RESET_GRADE_CYCLES_1125)
comma := ,
RESET_GRADE_KIND_both := with_ring_rst_n$(comma)both_in_traffic
RESET_GRADE_KIND_alone := ring_alone
RESET_GRADE_KIND_ports := both_at_ports

# logs CASE/LEVEL_PERIOD_CYCLES_RING.log under $(1) for the cases $(2) and ring lengths $(3)
reset_grade_31_logs = $(foreach case,$(2),$(foreach level,engine unit,$(foreach grade,$(RESET_GRADE_31_GRADES),\
  $(foreach ring,$(3),$(1)/$(case)/$(level)_$(grade)_$(ring).log))))
RESET_GRADE_31_LOGS = $(call reset_grade_31_logs,$(RESET_GRADE_31),both,$(RESET_GRADE_31_RINGS)) \
  $(call reset_grade_31_logs,$(RESET_GRADE_31),alone,$(RESET_GRADE_31_ALONE_RINGS)) \
  $(call reset_grade_31_logs,$(RESET_GRADE_31),ports,$(RESET_GRADE_31_PORTS_RING))

.PHONY: reset-grade-31 reset-grade-31-mutants reset-grade-31-netlist reset-grade-31-netlist-30

# one run on the RTL in $(RESET_GRADE_31)/rtl; the log is kept under its name only when the run passed
$(RESET_GRADE_31)/%.log:
	@mkdir -p $(@D)
	@$(SIM) $(RTL_CELLS) models/icg_cell.sv $(SIM_MACROS) \
	  $(patsubst rtl/%,$(RESET_GRADE_31)/rtl/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fme_$(word 1,$(subst _, ,$(*F)))_1250.json)) \
	  tb/fme_ref_pkg.sv +incdir+tests/reset_grade tests/reset_grade/reset_grade_$(word 1,$(subst _, ,$(*F)))_tb.sv \
	  --top reset_grade_$(word 1,$(subst _, ,$(*F)))_tb --seed $(RESET_GRADE_SEED) $(RESET_GRADE_31_DEFINES) \
	  +period_ns=$(word 2,$(subst _, ,$(*F))) +rst_cycles=$(word 3,$(subst _, ,$(*F))) \
	  +ring_rst_cycles=$(word 4,$(subst _, ,$(*F))) +kind=$(RESET_GRADE_KIND_$(*D)) > $@.run 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^reset_grade fme_[a-z]*: pass' $@.run; then mv $@.run $@; \
	  else echo "$*: fail (exit $$status, log $@.run)"; grep '^reset_grade: ' $@.run | head -n 4; exit 1; fi

# the figures of each run, from the logs that passed
define reset_grade_31_table
	@for log in $(1); do \
	  name=$${log#$(2)/}; \
	  if [ ! -f $$log ]; then echo "$${name%.log}: no pass"; continue; fi; \
	  echo "$${name%.log}: $$(grep -E '^reset_grade fme_[a-z]+: pass' $$log)"; \
	  grep -E '^(both resets, both_in_traffic: [0-9]+ jobs|both resets, [a-z_]+: the gate|ring_rst_n alone|both resets at the ports)' $$log \
	    | sed 's/^/    /'; \
	done
endef

reset-grade-31:
	test -d $(RESET_GRADE_31_SRC)/rtl || { echo "reset_grade_31: fail, no $(RESET_GRADE_31_SRC)/rtl"; exit 1; }
	rm -rf $(RESET_GRADE_31)
	mkdir -p $(RESET_GRADE_31)
	cp -r $(RESET_GRADE_31_SRC)/rtl $(RESET_GRADE_31)/rtl
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(RESET_GRADE_31_JOBS) $(RESET_GRADE_31_LOGS) > $(RESET_GRADE_31).make.log 2>&1; \
	  status=$$?; echo "reset_grade_31: $(words $(RESET_GRADE_31_LOGS)) runs in $$(( $$(date +%s) - start )) s"; \
	  grep -E ': fail|^reset_grade: ' $(RESET_GRADE_31).make.log; \
	  $(MAKE) --no-print-directory reset-grade-31-table RESET_GRADE_31=$(RESET_GRADE_31) > $(RESET_GRADE_31).txt; \
	  cat $(RESET_GRADE_31).txt; \
	  if [ $$status -ne 0 ]; then echo "reset_grade_31: fail"; exit 1; fi; echo "reset_grade_31: pass"

.PHONY: reset-grade-31-table
reset-grade-31-table:
	$(call reset_grade_31_table,$(RESET_GRADE_31_LOGS),$(RESET_GRADE_31))

# mutants of the lines that release 3.1 changes (tests/reset_grade/mutants), each on its own copy of the patched
# RTL; the target passes only where the named run fails with the line that names the mutant's effect
RESET_GRADE_31_MUTANTS := gate_bypass ring_reset_dropped set_first spine_id
RESET_GRADE_31_MUTANT_DIR := $(CHECKS_BUILD)/reset_grade_31_mutants
RESET_GRADE_31_MUTANT_RUN_gate_bypass := alone/engine_$(RESET_GRADE_PERIOD)_$(RESET_GRADE_CYCLES)_4
RESET_GRADE_31_MUTANT_SEEN_gate_bypass := after the gate.s clear at .* and before the reset word landed
RESET_GRADE_31_MUTANT_RUN_ring_reset_dropped := alone/engine_$(RESET_GRADE_PERIOD)_$(RESET_GRADE_CYCLES)_4
RESET_GRADE_31_MUTANT_SEEN_ring_reset_dropped := the ring reset was seen at .* and the gate read clear from
RESET_GRADE_31_MUTANT_RUN_set_first := alone/engine_$(RESET_GRADE_PERIOD)_$(RESET_GRADE_CYCLES)_4
RESET_GRADE_31_MUTANT_SEEN_set_first := the gate read 1 again at
RESET_GRADE_31_MUTANT_RUN_spine_id := alone/unit_$(RESET_GRADE_PERIOD)_$(RESET_GRADE_CYCLES)_4
RESET_GRADE_31_MUTANT_SEEN_spine_id := spine ID reads f3e3, expected f3e7

reset-grade-31-mutants:
	test -d $(RESET_GRADE_31_SRC)/rtl || { echo "reset_grade_31 mutants: fail, no $(RESET_GRADE_31_SRC)/rtl"; exit 1; }
	rm -rf $(RESET_GRADE_31_MUTANT_DIR)
	@for mutant in $(RESET_GRADE_31_MUTANTS); do \
	  mkdir -p $(RESET_GRADE_31_MUTANT_DIR)/$$mutant; \
	  cp -r $(RESET_GRADE_31_SRC)/rtl $(RESET_GRADE_31_MUTANT_DIR)/$$mutant/rtl; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(RESET_GRADE_31_MUTANT_DIR)/$$mutant \
	    -i $(abspath tests/reset_grade/mutants/$$mutant.patch) || { echo "$$mutant: the patch does not apply"; exit 1; }; \
	done
	-@$(MAKE) --no-print-directory -k -j $(RESET_GRADE_31_JOBS) \
	  $(foreach mutant,$(RESET_GRADE_31_MUTANTS),reset-grade-31-mutant-$(mutant)) > $(RESET_GRADE_31_MUTANT_DIR)/make.log 2>&1
	@status=0; for mutant in $(RESET_GRADE_31_MUTANTS); do \
	  line=$$(grep -h "^$$mutant: " $(RESET_GRADE_31_MUTANT_DIR)/make.log); \
	  echo "$${line:-$$mutant: no verdict}"; \
	  case "$$line" in *": caught by "*) ;; *) status=1 ;; esac; \
	done; exit $$status

# one mutant: the named run must end in a fail that shows the expected line, with no other fault of the run
reset-grade-31-mutant-%:
	@run=$(RESET_GRADE_31_MUTANT_RUN_$*); log=$(RESET_GRADE_31_MUTANT_DIR)/$*/$$run.log; \
	$(MAKE) --no-print-directory $$log RESET_GRADE_31=$(RESET_GRADE_31_MUTANT_DIR)/$* > /dev/null 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && [ -f $$log.run ] && grep -Eq '^reset_grade fme_[a-z]+: fail, ' $$log.run \
	  && grep -Eq '$(RESET_GRADE_31_MUTANT_SEEN_$*)' $$log.run; then \
	  echo "$*: caught by reset-grade-31 $$run ($$(grep -Ec '$(RESET_GRADE_31_MUTANT_SEEN_$*)' $$log.run) lines of '$(RESET_GRADE_31_MUTANT_SEEN_$*)'; $$(grep -E '^reset_grade fme_[a-z]+: fail' $$log.run))"; \
	else echo "$*: survived reset-grade-31 $$run (exit $$status, log $$log.run)"; fi

# both resets judged at the ports on the final netlists: ring_rst_n held RESET_GRADE_31_PORTS_RING ring cycles,
# and the first results after each reset against the reference model with the reset weights. The netlists are
# release 3.1's stepped ones by default; reset-grade-31-netlist-30 runs release 3.0's, on which the check must
# fail with every wrong result on the weights from before the reset.
RESET_GRADE_31_ENGINE_NETLIST ?= build/eco/fme_engine/6_final.v
RESET_GRADE_31_UNIT_NETLIST ?= build/eco/fme_unit/6_final.v
RESET_GRADE_31_UNIT_ENGINE_NETLIST ?= build/eco/fme_unit/engine_views/routed/6_final.v
RESET_GRADE_30_ENGINE_NETLIST ?= $(ENGINE_BUILD)/6_final.v
RESET_GRADE_30_UNIT_NETLIST ?= $(UNIT_BUILD)/6_final.v
RESET_GRADE_30_UNIT_ENGINE_NETLIST ?= $(UNIT_BUILD)/engine_views/routed/6_final.v
RESET_GRADE_NETLIST_STEP ?= 0.2
RESET_GRADE_NETLIST := $(CHECKS_BUILD)/reset_grade_netlist

# $(1) level, $(2) netlists, $(3) period, $(4) rst_n cycles, $(5) log name, $(6) defines
define reset_grade_netlist_run
	@for netlist in $(2); do test -f $$netlist || { echo "reset_grade fme_$(1), $(5): fail, no $$netlist"; exit 1; }; done
	@mkdir -p $(RESET_GRADE_NETLIST)
	@python3 tests/four_state/cell_config.py $(2) reset_grade_$(1)_tb $(RESET_GRADE_NETLIST)/$(5)_cells.sv
	@start=$$(date +%s); \
	$(SIM) $(SIM_CELLS) $(SIM_MACROS) $(2) tb/fme_ref_pkg.sv +incdir+tests/reset_grade +define+RESET_GRADE_NETLIST $(6) \
	  tests/reset_grade/reset_grade_$(1)_tb.sv $(RESET_GRADE_NETLIST)/$(5)_cells.sv --top reset_grade_$(1)_tb_cells \
	  --seed $(RESET_GRADE_SEED) +period_ns=$(3) +rst_cycles=$(4) +ring_rst_cycles=$(RESET_GRADE_31_PORTS_RING) \
	  +kind=both_at_ports +phase_step_ns=$(RESET_GRADE_NETLIST_STEP) > $(RESET_GRADE_NETLIST)/$(5).log 2>&1; \
	  echo "exit $$? after $$(( $$(date +%s) - start )) s" >> $(RESET_GRADE_NETLIST)/$(5).log
	@grep -E '^(both resets at|reset_grade fme)' $(RESET_GRADE_NETLIST)/$(5).log; tail -n 1 $(RESET_GRADE_NETLIST)/$(5).log
endef

# $(1) level, $(2) log name
define reset_grade_netlist_pass
	@if tail -n 1 $(RESET_GRADE_NETLIST)/$(2).log | grep -q '^exit 0 ' \
	  && grep -q '^reset_grade fme_$(1): pass' $(RESET_GRADE_NETLIST)/$(2).log; then \
	  echo "reset_grade fme_$(1), $(2): pass"; \
	else echo "reset_grade fme_$(1), $(2): fail (log $(RESET_GRADE_NETLIST)/$(2).log)"; exit 1; fi
endef

# passes only where every wrong check is a result on the weights from before the reset, with no wrong read and no
# fault of the bench
define reset_grade_netlist_fails
	@log=$(RESET_GRADE_NETLIST)/$(2).log; \
	wrong=$$(sed -n 's/^reset_grade fme_$(1): fail, 0 of [0-9]* reads wrong, \([1-9][0-9]*\) of [0-9]* both-reset checks wrong, 0 bench errors$$/\1/p' $$log); \
	old=$$(sed -n 's/^both resets at the ports: .*; \([0-9]*\) equal the model.s with the weights from before the reset, 0 differ from both;.*/\1/p' $$log); \
	if tail -n 1 $$log | grep -q '^exit 1 ' && [ -n "$$wrong" ] && [ "$$wrong" = "$$old" ]; then \
	  echo "reset_grade fme_$(1), $(2): failed as expected, $$old results on the weights from before the reset"; \
	else echo "reset_grade fme_$(1), $(2): not seen failing as expected (log $$log)"; exit 1; fi
endef

reset-grade-31-netlist:
	$(call reset_grade_netlist_run,engine,$(RESET_GRADE_31_ENGINE_NETLIST),$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),engine_31,$(RESET_GRADE_31_DEFINES))
	$(call reset_grade_netlist_pass,engine,engine_31)
	$(call reset_grade_netlist_run,engine,$(RESET_GRADE_31_ENGINE_NETLIST),$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),engine_31_1125,$(RESET_GRADE_31_DEFINES))
	$(call reset_grade_netlist_pass,engine,engine_31_1125)
	$(call reset_grade_netlist_run,unit,$(RESET_GRADE_31_UNIT_NETLIST) $(RESET_GRADE_31_UNIT_ENGINE_NETLIST),$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),unit_31,$(RESET_GRADE_31_DEFINES))
	$(call reset_grade_netlist_pass,unit,unit_31)
	$(call reset_grade_netlist_run,unit,$(RESET_GRADE_31_UNIT_NETLIST) $(RESET_GRADE_31_UNIT_ENGINE_NETLIST),$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),unit_31_1125,$(RESET_GRADE_31_DEFINES))
	$(call reset_grade_netlist_pass,unit,unit_31_1125)

reset-grade-31-netlist-30:
	$(call reset_grade_netlist_run,engine,$(RESET_GRADE_30_ENGINE_NETLIST),$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),engine_30,)
	$(call reset_grade_netlist_fails,engine,engine_30)
	$(call reset_grade_netlist_run,engine,$(RESET_GRADE_30_ENGINE_NETLIST),$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),engine_30_1125,)
	$(call reset_grade_netlist_fails,engine,engine_30_1125)
	$(call reset_grade_netlist_run,unit,$(RESET_GRADE_30_UNIT_NETLIST) $(RESET_GRADE_30_UNIT_ENGINE_NETLIST),$(RESET_GRADE_PERIOD),$(RESET_GRADE_CYCLES),unit_30,)
	$(call reset_grade_netlist_fails,unit,unit_30)
	$(call reset_grade_netlist_run,unit,$(RESET_GRADE_30_UNIT_NETLIST) $(RESET_GRADE_30_UNIT_ENGINE_NETLIST),$(RESET_GRADE_PERIOD_1125),$(RESET_GRADE_CYCLES_1125),unit_30_1125,)
	$(call reset_grade_netlist_fails,unit,unit_30_1125)

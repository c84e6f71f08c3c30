# Trial of the bench correction of release 3.0.1 on a copy of the project
# (tests/bench_grade/reset_minimum.patch; Tests page, section Benches at each
# grade's reset minimum).
#
# bench-grade        copies the project into build/bench_grade/copy, applies the patch, drops the
#                    1.25 GHz rows from the copy's tb/pending and runs the sign-off command's
#                    function checks for all four configurations, each into its own folder; every
#                    check must pass, and at 888.8 ps every run log of the bench and of both
#                    netlists must equal that of the sign-off of the unpatched benches
#                    (BENCH_GRADE_BASE, by default build/signoff from make signoff)
# bench-grade-rtl    the same with design and bench alone (continuous integration)
# bench-grade-short  the copy with the 800.0 ps minimum forced back to 32 cycles: the two runs of
#                    tests/bench_grade/short_failures.txt must fail, every other run must pass, and
#                    every 800.0 ps bench log must equal the unpatched benches' log
# bench-grade-trace  the two runs that failed at 800.0 ps, traced before and after the patch

BENCH_GRADE ?= build/bench_grade
BENCH_GRADE_PATCH := tests/bench_grade/reset_minimum.patch
BENCH_GRADE_FORCE := tests/bench_grade/force_32.patch
BENCH_GRADE_CONFIGS := fme_engine fme_unit fme_engine_1250 fme_unit_1250
BENCH_GRADE_CHECKS ?= design,bench,coverage,mutants,gatesim
BENCH_GRADE_FOLDERS ?= bench,gatesim/synth,gatesim/final
# the unpatched benches' sign-off folders, one per configuration
BENCH_GRADE_BASE ?= build/signoff
BENCH_GRADE_BASE_SUFFIX ?=

.PHONY: bench-grade bench-grade-rtl bench-grade-short bench-grade-trace bench-grade-copy

# $(1) copy folder, $(2) patches in order
define bench_grade_copy
	rm -rf $(1)
	mkdir -p $(1)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(1)
	ln -s $(abspath build) $(1)/build
	for patch in $(2); do patch -p1 --batch --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
	grep -v -e '^fme_engine_1250:' -e '^fme_unit_1250:' tb/pending > $(1)/tb/pending || true
	! grep -q '_1250:' $(1)/tb/pending
endef

# $(1) copy folder, $(2) output folder, $(3) checks, $(4) configurations
define bench_grade_run
	@mkdir -p $(2)
	@status=0; for config in $(4); do \
	  rm -rf $(abspath $(2))/$$config; \
	  (cd $(1) && signoff run signoff/$$config.toml --only $(3) -j $(THREADS) --out $(abspath $(2))/$$config) \
	    > $(2)/$$config.log 2>&1; \
	  grep '^SIGNOFF' $(2)/$$config.log || { echo "$$config: no verdict, see $(2)/$$config.log"; status=1; }; \
	done; exit $$status
endef

bench-grade-copy:
	$(call bench_grade_copy,$(BENCH_GRADE)/copy,$(BENCH_GRADE_PATCH))

bench-grade: bench-grade-copy
	$(call bench_grade_run,$(BENCH_GRADE)/copy,$(BENCH_GRADE)/trial,$(BENCH_GRADE_CHECKS),$(BENCH_GRADE_CONFIGS))
	@status=0; for config in $(BENCH_GRADE_CONFIGS); do \
	  python3 scripts/bench_grade_verdict.py pass $(BENCH_GRADE)/trial/$$config/report.json $(BENCH_GRADE_CHECKS) || status=1; \
	done; \
	for config in fme_engine fme_unit; do \
	  python3 scripts/bench_grade_compare.py --name $$config --base $(BENCH_GRADE_BASE)/$$config$(BENCH_GRADE_BASE_SUFFIX) \
	    --trial $(BENCH_GRADE)/trial/$$config --base-tb tb --trial-tb $(BENCH_GRADE)/copy/tb \
	    --folders $(BENCH_GRADE_FOLDERS) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-grade: pass"; else echo "bench-grade: FAIL"; fi; exit $$status

bench-grade-rtl:
	$(MAKE) --no-print-directory bench-grade BENCH_GRADE_CHECKS=design,bench BENCH_GRADE_FOLDERS=bench

bench-grade-short:
	$(call bench_grade_copy,$(BENCH_GRADE)/copy_short,$(BENCH_GRADE_PATCH) $(BENCH_GRADE_FORCE))
	-$(call bench_grade_run,$(BENCH_GRADE)/copy_short,$(BENCH_GRADE)/short,design$(comma)bench,fme_engine_1250 fme_unit_1250)
	@status=0; for config in fme_engine_1250 fme_unit_1250; do \
	  python3 scripts/bench_grade_verdict.py fails $(BENCH_GRADE)/short/$$config/report.json \
	    tests/bench_grade/short_failures.txt || status=1; \
	  python3 scripts/bench_grade_compare.py --name "$$config forced to 32" \
	    --base $(BENCH_GRADE_BASE)/$$config$(BENCH_GRADE_BASE_SUFFIX) --trial $(BENCH_GRADE)/short/$$config \
	    --base-tb tb --trial-tb $(BENCH_GRADE)/copy_short/tb --folders bench || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-grade-short: the two runs fail as before the correction"; \
	else echo "bench-grade-short: FAIL"; fi; exit $$status

# traces of the two runs that failed at 800.0 ps, built as the sign-off command builds the benches
# (Verilator, two states, random start), with tests/bench_grade/node_trace.sv bound into each engine;
# 'unpatched' takes tb/, 'patched' the copy's benches
BENCH_GRADE_TRACE := $(BENCH_GRADE)/trace
TRACE_CELLS := $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v)
TRACE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j $(THREADS) $(TRACE_CELLS) models/icg_cell.sv $(SIM_MACROS)
design_bench_sources = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if not f.startswith("tb/fme_") or f.endswith("_pkg.sv")]))' $(1))
# the engine run: both resets in mid-traffic, fall 1 of rst_n; the unit run: rst_n alone from an even
# request, falls 11 (E0) and 13 (E1)
TRACE_ENGINE_RUN := +verilator+seed+1 +test=reset_both +seed=11 +verilator+rand+reset+2 +period_ns=0.8
TRACE_UNIT_RUN := +verilator+seed+1 +test=reset_weights +seed=10 +period_ns=0.8
TRACE_ENGINE_FALL ?= 1
TRACE_UNIT_FALLS ?= 11:u_engine0 13:u_engine1

# $(1) level, $(2) bench folder, $(3) build folder
define trace_build
	@mkdir -p $(dir $(3))
	$(TRACE_VERILATOR) --Mdir $(3) --top-module fme_$(1)_tb -o bench $(call design_bench_sources,designs/fme_$(1).json) \
	  $(2)/fme_$(1)_tb.sv tests/bench_grade/node_trace.sv > $(3).build.log 2>&1 \
	  || { tail -n 20 $(3).build.log; exit 1; }
endef

bench-grade-trace: bench-grade-copy
	@mkdir -p $(BENCH_GRADE_TRACE)
	@set -e; for side in unpatched patched; do \
	  bench=$$( [ $$side = unpatched ] && echo tb || echo $(BENCH_GRADE)/copy/tb ); \
	  for level in engine unit; do \
	    $(MAKE) --no-print-directory trace-build-$$level TRACE_BENCH=$$bench TRACE_OBJ=$(BENCH_GRADE_TRACE)/$${level}_$$side; \
	  done; \
	  log=$(BENCH_GRADE_TRACE)/engine_$$side.log; \
	  $(BENCH_GRADE_TRACE)/engine_$$side/bench $(TRACE_ENGINE_RUN) +trace_fall=$(TRACE_ENGINE_FALL) > $$log; \
	  grep -q '^TRACE' $$log || { echo "no trace in $$log"; exit 1; }; \
	  echo "$$log: $$(grep -E '^(BENCH|ERROR)' $$log | tr '\n' ' ')"; \
	  log=$(BENCH_GRADE_TRACE)/unit_$$side.log; : > $$log; \
	  for case in $(TRACE_UNIT_FALLS); do \
	    $(BENCH_GRADE_TRACE)/unit_$$side/bench $(TRACE_UNIT_RUN) +trace_fall=$${case%%:*} \
	      | grep -E "^(BENCH|run )|$${case##*:}\." >> $$log; \
	  done; \
	  grep -q '^TRACE' $$log || { echo "no trace in $$log"; exit 1; }; \
	  echo "$$log: $$(grep -E '^BENCH' $$log | sort -u | tr '\n' ' ')"; \
	done

trace-build-%:
	$(call trace_build,$*,$(TRACE_BENCH),$(TRACE_OBJ))

# Standing checks of the bench correction of release 3.0.1 (tests/bench_grade/reset_minimum.patch, applied
# to tb/; Tests page, section Benches at each grade's reset minimum).
#
# bench-grade        copies the project into build/bench_grade/base and reverses the patch there, which
#                    gives release 3.0's benches; runs the sign-off command's design, bench and gatesim
#                    checks of fme_engine and fme_unit (888.8 ps) on that copy; every check must pass, and
#                    every run log of the bench and of both netlists must equal, line for line, the log
#                    of the project's own sign-off of tb/ (BENCH_GRADE_TRIAL, by default build/signoff
#                    from make signoff)
# bench-grade-rtl    the same with design and bench alone (continuous integration)
# bench-grade-short  a copy of the project with the 800.0 ps minimum forced back to 32 cycles
#                    (tests/bench_grade/force_32.patch): the two runs of tests/bench_grade/short_failures.txt
#                    must fail on their lines and every other run must pass; release 3.0's benches (the
#                    base copy) must fail the same two runs, and every 800.0 ps bench log of the forced
#                    copy must equal the base copy's

BENCH_GRADE ?= build/bench_grade
BENCH_GRADE_PATCH := tests/bench_grade/reset_minimum.patch
BENCH_GRADE_FORCE := tests/bench_grade/force_32.patch
BENCH_GRADE_CHECKS ?= design,bench,gatesim
BENCH_GRADE_FOLDERS ?= bench,gatesim/synth,gatesim/final
# the sign-off folders of tb/, one per configuration
BENCH_GRADE_TRIAL ?= build/signoff
# release 3.0's benches, which the reversed patch must give back
BENCH_GRADE_BASE_SHA256 := \
  33ca76dafe58dd9d3b4cfd2fafc77ba1cf70ab7dc0d02d2fed5f2a7e00a97085  tb/fme_engine_tb.sv \
  41c99f27f19547720a168921cf3b3a127d3749e2b2fa22126155051c93c7d420  tb/fme_unit_tb.sv

.PHONY: bench-grade bench-grade-rtl bench-grade-short bench-grade-base

# $(1) copy folder, $(2) patch options, $(3) patches in order
define bench_grade_copy
	rm -rf $(1)
	mkdir -p $(1)
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(1)
	ln -s $(abspath build) $(1)/build
	for patch in $(3); do patch -p1 $(2) --batch --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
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

bench-grade-base:
	$(call bench_grade_copy,$(BENCH_GRADE)/base,-R,$(BENCH_GRADE_PATCH))
	cd $(BENCH_GRADE)/base && printf '%s  %s\n' $(BENCH_GRADE_BASE_SHA256) | sha256sum --check --strict

bench-grade: bench-grade-base
	$(call bench_grade_run,$(BENCH_GRADE)/base,$(BENCH_GRADE)/base_runs,$(BENCH_GRADE_CHECKS),fme_engine fme_unit)
	@status=0; for config in fme_engine fme_unit; do \
	  python3 scripts/bench_grade_verdict.py pass $(BENCH_GRADE)/base_runs/$$config/report.json $(BENCH_GRADE_CHECKS) \
	    || status=1; \
	  python3 scripts/bench_grade_compare.py --name $$config --base $(BENCH_GRADE)/base_runs/$$config \
	    --trial $(BENCH_GRADE_TRIAL)/$$config --base-tb $(BENCH_GRADE)/base/tb --trial-tb tb \
	    --folders $(BENCH_GRADE_FOLDERS) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-grade: pass"; else echo "bench-grade: FAIL"; fi; exit $$status

bench-grade-rtl:
	$(MAKE) --no-print-directory bench-grade BENCH_GRADE_CHECKS=design,bench BENCH_GRADE_FOLDERS=bench

bench-grade-short: bench-grade-base
	$(call bench_grade_copy,$(BENCH_GRADE)/copy_short,,$(BENCH_GRADE_FORCE))
	-$(call bench_grade_run,$(BENCH_GRADE)/copy_short,$(BENCH_GRADE)/short,design$(comma)bench,fme_engine_1250 fme_unit_1250)
	-$(call bench_grade_run,$(BENCH_GRADE)/base,$(BENCH_GRADE)/base_short,design$(comma)bench,fme_engine_1250 fme_unit_1250)
	@status=0; for config in fme_engine_1250 fme_unit_1250; do \
	  python3 scripts/bench_grade_verdict.py fails $(BENCH_GRADE)/short/$$config/report.json \
	    tests/bench_grade/short_failures.txt || status=1; \
	  python3 scripts/bench_grade_verdict.py fails $(BENCH_GRADE)/base_short/$$config/report.json \
	    tests/bench_grade/short_failures.txt || status=1; \
	  python3 scripts/bench_grade_compare.py --name "$$config forced to 32" \
	    --base $(BENCH_GRADE)/base_short/$$config --trial $(BENCH_GRADE)/short/$$config \
	    --base-tb $(BENCH_GRADE)/base/tb --trial-tb $(BENCH_GRADE)/copy_short/tb --folders bench || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-grade-short: the two runs fail as before the correction"; \
	else echo "bench-grade-short: FAIL"; fi; exit $$status

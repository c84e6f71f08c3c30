# release 3.1 sources, a patched copy of what both levels' designs and benches read
ECO_SRC ?= build/eco/src
ECO_PATCH ?= eco/release_3_1.patch
ECO_KEYS := $(dir $(patsubst %/,%,$(ECO_SRC)))keys
ECO_DESIGNS := designs/fme_engine.json designs/fme_unit.json designs/fme_engine_1250.json designs/fme_unit_1250.json
ECO_COPY := $(sort $(shell python3 eco/designs.py sources $(ECO_DESIGNS)) $(wildcard model/*.py models/*.sv))
ECO_OUTPUTS := $(ECO_DESIGNS:designs/%=$(ECO_SRC)/designs/%)

.PHONY: eco-sources
eco-sources: $(ECO_OUTPUTS)

# content keys
$(ECO_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(if $(KEY_EXTRA),echo '$(KEY_EXTRA)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(ECO_KEYS)/sources.key: $(ECO_PATCH) $(ECO_DESIGNS) $(ECO_COPY) eco/designs.py eco/sources.mk
$(ECO_KEYS)/sources.key: private KEY_EXTRA = $(ECO_SRC)

# The case files are made again by their generator. The bench opens them by a path from the project's root, so
# the runs of the copy read those of the checkout, and the rule stops where the two differ.
$(ECO_OUTPUTS) &: $(ECO_KEYS)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPY) $(ECO_SRC)
	patch -p1 --fuzz=0 --no-backup-if-mismatch --force -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))
	python3 $(ECO_SRC)/model/make_cases.py
	diff -r tests/cases $(ECO_SRC)/tests/cases
	python3 eco/designs.py write $(ECO_SRC) $(ECO_DESIGNS)

# tool commands of the top level
UNIT_PNR := laypnr -no_init -no_splash -threads $(UNIT_THREADS) -exit
UNIT_SYNTH_SCRIPT := $(UNIT_BUILD)/synth_script.tcl

# the tree builder spends skew on timing unless it is bounded
UNIT_CTS_OPTIONS ?= -max_skew 20
export UNIT_CTS_OPTIONS

# synthesis script of the top
# The engine's script reads its own settings and knows no hardened block, so a copy reads the top's settings
# and the engine's timing view, and keeps fme_engine as a black box.
$(UNIT_SYNTH_SCRIPT): tools/synth.tcl tools/unit.mk
	mkdir -p $(@D)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  edits = [("source flow/engine/settings.tcl", "source $$::env(SYNTH_SETTINGS)"), \
	           ("read_lef $$platform_dir", "foreach lib $$::env(SYNTH_BLOCK_LIBS) {\n  read_liberty $$lib\n}\nread_lef $$platform_dir"), \
	           ("read_rtl -top", "read_rtl -blackbox $$::env(SYNTH_BLACKBOXES) -top")]; \
	  missing = [old for old, new in edits if text.count(old) != 1]; \
	  missing and sys.exit("tools/synth.tcl has changed: " + ", ".join(missing)); \
	  [text := text.replace(old, new) for old, new in edits]; \
	  open(sys.argv[2], "w").write(text)' $< $@

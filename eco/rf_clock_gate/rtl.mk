# Register file clock gates: patched RTL and its synthesis

ECO_RTL_OUT := build/eco/rtl
ECO_RTL_PATCH := eco/rf_clock_gate/rtl.patch
ECO_RTL_SOURCES := $(sort $(shell find rtl -type f))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_OUT)/%,$(FLOW_RTL))
ECO_RTL_STAMP := $(ECO_RTL_OUT)/.inputs.sha
ECO_RTL_DONE := $(ECO_RTL_OUT)/.patched

ECO_SYNTH_OUT := build/eco/synth
ECO_SYNTH_STAMP := $(ECO_SYNTH_OUT)/stamps/synth.sha
ECO_SYNTH_LOGS := $(ECO_SYNTH_OUT)/logs
ECO_SYNTH_RESULTS := $(ECO_SYNTH_OUT)/results/asap7/skiathos_ssa/base
ECO_SYNTH_NETLIST := $(ECO_SYNTH_OUT)/1_synth.v

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_RTL_DONE)
eco-synth: $(ECO_SYNTH_NETLIST)

# Patched copy of rtl/
# The stamps live inside the copy, so the copy is emptied around them. The patch must apply with no
# fuzz, since a hunk that lands elsewhere in a frozen file is a mistake rather than a merge.
$(ECO_RTL_STAMP): $(ECO_RTL_SOURCES) $(ECO_RTL_PATCH) flow-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RTL_DONE): $(ECO_RTL_STAMP)
	find $(ECO_RTL_OUT) -mindepth 1 ! -name $(notdir $(ECO_RTL_STAMP)) -delete
	cp -R rtl/. $(ECO_RTL_OUT)
	patch -p1 -d $(dir $(ECO_RTL_OUT)) --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$(ECO_RTL_PATCH)
	touch $@

# Synthesis of the patched RTL
# ORFS gets the base flow's command line, and the later WORK_HOME and VERILOG_FILES on it replace the
# base's. The stamp hashes the patched files, so an edit of rtl/ that leaves them alike reruns nothing.
ECO_SYNTH_ORFS = $(FLOW_ORFS) WORK_HOME=$(CURDIR)/$(ECO_SYNTH_OUT) \
  VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO_RTL_FILES))'

$(ECO_SYNTH_STAMP): $(ECO_RTL_DONE) flow/config.mk flow-force
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SETTINGS_synth)'; sha256sum $(ECO_RTL_FILES) flow/config.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_STAMP)
	@mkdir -p $(ECO_SYNTH_LOGS)
	$(ECO_SYNTH_ORFS) clean_synth
	/usr/bin/time -f 'synth %e s' -o $(ECO_SYNTH_LOGS)/1_synth.time \
	  $(ECO_SYNTH_ORFS) $(CURDIR)/$(ECO_SYNTH_RESULTS)/1_2_yosys.v
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@

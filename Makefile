# Skiathos-SSA build and checks
SHELL := /bin/bash
CONFIG := signoff/skiathos_ssa.toml
JOBS ?= 8
export TMPDIR := /tmp

.PHONY: all ci ci-function ci-flow bench function early model signoff clean

all: place

-include flow/flow.mk
-include eco/rf_clock_gate/rtl.mk
-include eco/rf_clock_gate/eco.mk

# Test command of the README: function checks, the flow through global
# placement, the early sign-off run and the floorplan check. The function checks run beside the
# flow, which takes its own four threads.
CI_FUNCTION_JOBS ?= 6

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory function JOBS=$(CI_FUNCTION_JOBS)
	$(MAKE) --no-print-directory eco-bench JOBS=$(CI_FUNCTION_JOBS)

ci-flow: four-state place early check-floorplan check-scan

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff-function

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff-bench

# The register file clock gate ECO's testbench runs on its patched copy of the RTL
.PHONY: eco-bench
eco-bench: eco-rtl
	signoff run signoff/skiathos_ssa_eco1.toml --only lock,design,bench -j $(JOBS) --out build/eco/signoff-bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff-early

model:
	$(MAKE) -C model model

# Whole sign-off on the final database, then our own checks of it, then the same for the release 1.2
# ECO on that database. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The ECO's layout stages and synthesis run beside the base's sign-off, on their own threads, and
# log to build/eco/make.log. The next make starts only once that one has ended, since both would
# renew the same stage stamps.
signoff: final views
	status=0; mkdir -p build/eco; \
	{ $(MAKE) --no-print-directory eco eco-synth > build/eco/make.log 2>&1 & }; eco_build=$$!; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	wait $$eco_build || { status=1; tail -20 build/eco/make.log; }; \
	$(MAKE) --no-print-directory -k check-final || status=1; \
	$(MAKE) --no-print-directory power-split || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# Workload power of a sign-off run by group and unit (runs/power_split.rst)
POWER_SIGNOFF ?= build/signoff-full
POWER_OUT := build/power_split

.PHONY: power-split
power-split:
	mkdir -p $(POWER_OUT)
	env POWER_ODB=$(POWER_SIGNOFF)/layout/final.odb POWER_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
	  POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_TABLE=$(POWER_OUT)/instances.tsv \
	  openroad -no_init -no_splash -threads 4 -exit scripts/power_split.tcl > $(POWER_OUT)/split.log 2>&1
	set -o pipefail; python3 scripts/power_split.py $(POWER_OUT)/instances.tsv $(POWER_SIGNOFF) --json $(POWER_OUT)/split.json \
	  | tee $(POWER_OUT)/split.txt

clean:
	rm -rf build/*

.PHONY: four-state
four-state:
	python3 scripts/four_state_check.py

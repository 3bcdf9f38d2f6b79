# Release 1.2: register file clock gates as an engineering change on the release 1.1 database.
# The base flow above builds release 1.1 unchanged. These stages start from its recovered, routed
# database, and each reruns only when the hash of its inputs changes.

ECO_OUT := build/eco/flow
ECO_CONFIG := signoff/skiathos_ssa_eco1.toml
ECO_SCRIPTS := eco/rf_clock_gate
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_LOGS := $(ECO_OUT)/logs
ECO_REPORTS := $(ECO_OUT)/reports
ECO_INSERT_ODB := $(ECO_OUT)/7_1_gate_insert.odb
ECO_REPAIR_ODB := $(ECO_OUT)/7_2_repair.odb
ECO_FILL_ODB := $(ECO_OUT)/7_3_fill.odb
ECO_FINAL_ODB := $(ECO_OUT)/results/final.odb
ECO_FINAL_DEF := $(ECO_OUT)/results/final.def
ECO_FINAL_NETLIST := $(ECO_OUT)/results/final.v
ECO_FINAL_GDS := $(ECO_OUT)/results/final.gds
ECO_SESSIONS := func_SS func_FF scan_shift_SS scan_shift_FF

.PHONY: eco eco-final eco-views eco-timing signoff-eco check-eco-final check-eco-views check-eco-power

eco: eco-final eco-views

$(ECO_STAMPS)/%.sha: flow-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
# Insertion and repair end in detailed routing, on a thread count of their own, so that each run of
# them repeats the last.
ECO_OPENROAD = env FLOW_OUT=$(FLOW_OUT) ECO_OUT=$(ECO_OUT) openroad -no_init -no_splash -exit
ECO_ROUTE_THREADS ?= 8

$(ECO_STAMPS)/7_1_gate_insert.sha: $(RECOVERED_ODB) $(FLOW_COMMON) $(ECO_SCRIPTS)/insert.tcl
$(ECO_STAMPS)/7_2_repair.sha: $(ECO_INSERT_ODB) $(FLOW_COMMON) $(ECO_SCRIPTS)/repair.tcl \
  $(foreach session,$(ECO_SESSIONS),$(ECO_REPORTS)/7_1_timing.$(session).txt)
$(ECO_STAMPS)/7_3_fill.sha: $(ECO_REPAIR_ODB) $(FLOW_COMMON) $(ECO_SCRIPTS)/finish.tcl flow/clock_report.tcl

$(ECO_INSERT_ODB): $(ECO_STAMPS)/7_1_gate_insert.sha
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	set -o pipefail; /usr/bin/time -f '7_1_gate_insert %e s' -o $(ECO_LOGS)/7_1_gate_insert.time \
	  $(ECO_OPENROAD) -threads $(ECO_ROUTE_THREADS) $(ECO_SCRIPTS)/insert.tcl 2>&1 | tee $(ECO_LOGS)/7_1_gate_insert.log
	test -f $@

$(ECO_REPAIR_ODB): $(ECO_STAMPS)/7_2_repair.sha
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	set -o pipefail; /usr/bin/time -f '7_2_repair %e s' -o $(ECO_LOGS)/7_2_repair.time \
	  $(ECO_OPENROAD) -threads $(ECO_ROUTE_THREADS) $(ECO_SCRIPTS)/repair.tcl 2>&1 | tee $(ECO_LOGS)/7_2_repair.log
	test -f $@

$(ECO_FILL_ODB): $(ECO_STAMPS)/7_3_fill.sha
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	set -o pipefail; /usr/bin/time -f '7_3_fill %e s' -o $(ECO_LOGS)/7_3_fill.time \
	  $(ECO_OPENROAD) -threads $(FLOW_THREADS) $(ECO_SCRIPTS)/finish.tcl 2>&1 | tee $(ECO_LOGS)/7_3_fill.log
	test -f $@

# Parasitics of a stage, extracted in a session of its own
$(ECO_OUT)/%.spef: $(ECO_OUT)/%.odb $(ECO_SCRIPTS)/extract.tcl
	set -o pipefail; env ECO_ODB=$< ECO_SPEF=$@ openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  $(ECO_SCRIPTS)/extract.tcl 2>&1 | tee $(ECO_LOGS)/$*.extract.log
	test -f $@

# Register file figures and failing endpoints
# Each mode at each corner is timed in a session of its own, on release 1.1's recovered database, on
# the routed gates, whose failing endpoints the repair takes, and on the ECO's final database. The
# table sets the first and last side by side.
eco_timing = rm -f $(4); set -o pipefail; env ECO_MODE=$(word 1,$(subst _SS, SS,$(subst _FF, FF,$(1)))) \
  ECO_PROCESS=$(word 2,$(subst _SS, SS,$(subst _FF, FF,$(1)))) ECO_LIBERTY=$(FLOW_OUT)/liberty \
  ECO_ODB=$(2) ECO_SPEF=$(3) ECO_REPORT=$(4) openroad -no_init -no_splash -threads 2 -exit $(ECO_SCRIPTS)/timing.tcl \
  > $(ECO_LOGS)/$(notdir $(4:.txt=.log)) 2>&1; test -f $(4)

$(ECO_REPORTS)/5_3_timing.%.txt: $(RECOVERED_ODB) $(ECO_SCRIPTS)/timing.tcl constraints/func.sdc constraints/scan_shift.sdc
	@mkdir -p $(@D) $(ECO_LOGS)
	$(call eco_timing,$*,$(RECOVERED_ODB),$(FLOW_OUT)/5_3_vt_recover.spef,$@)

$(ECO_REPORTS)/7_1_timing.%.txt: $(ECO_OUT)/7_1_gate_insert.spef $(ECO_SCRIPTS)/timing.tcl constraints/func.sdc constraints/scan_shift.sdc
	@mkdir -p $(@D) $(ECO_LOGS)
	$(call eco_timing,$*,$(ECO_INSERT_ODB),$(ECO_OUT)/7_1_gate_insert.spef,$@)

$(ECO_REPORTS)/7_3_timing.%.txt: $(ECO_FILL_ODB) $(ECO_SCRIPTS)/timing.tcl constraints/func.sdc constraints/scan_shift.sdc
	@mkdir -p $(@D) $(ECO_LOGS)
	$(call eco_timing,$*,$(ECO_FILL_ODB),$(ECO_OUT)/7_3_fill.spef,$@)

ECO_TIMING := $(foreach stage,5_3 7_3,$(foreach session,$(ECO_SESSIONS),$(ECO_REPORTS)/$(stage)_timing.$(session).txt))

$(ECO_REPORTS)/branches.txt: $(ECO_TIMING) $(ECO_SCRIPTS)/branches.py
	python3 $(ECO_SCRIPTS)/branches.py --before $(ECO_REPORTS)/5_3_timing --after $(ECO_REPORTS)/7_3_timing > $@.part
	mv $@.part $@
	cat $@

eco-timing: $(ECO_REPORTS)/branches.txt

# Final database, GDS and pictures
$(ECO_FINAL_ODB): $(ECO_FILL_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL_DEF): $(ECO_FILL_ODB)
	@mkdir -p $(@D)
	cp $(ECO_OUT)/7_3_fill.def $@

$(ECO_FINAL_NETLIST): $(ECO_FILL_ODB)
	@mkdir -p $(@D)
	cp $(ECO_OUT)/7_3_fill.v $@

ECO_LYT := $(ECO_OUT)/objects/final.lyt

$(ECO_LYT): $(FLOW_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(dir $(ECO_FINAL_DEF))

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(ECO_LYT)
	rm -f $@
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds %e s' -o $(ECO_LOGS)/7_4_gds.time \
	  klayout -zz -rd design_name=skiathos_ssa -rd in_def=$$(realpath $(ECO_FINAL_DEF)) -rd in_files='$(FLOW_GDS_CELLS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/7_4_gds.log
	test -f $@

$(ECO_OUT)/final.png: $(ECO_FINAL_DEF) flow/picture.py
	klayout -b -r flow/picture.py -rd def_file=$(ECO_FINAL_DEF) -rd png=$@

$(ECO_OUT)/final_units.png: $(ECO_FINAL_DEF) flow/unit_picture.py
	klayout -b -r flow/unit_picture.py -rd def_file=$(ECO_FINAL_DEF) -rd png=$@

$(ECO_REPORTS)/7_3_fill.leaf_slew.txt: $(ECO_FILL_ODB) flow/clock_slew.tcl constraints/func.sdc
	set -o pipefail; env FLOW_OUT=$(ECO_OUT) SLEW_STAGE=7_3_fill openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit flow/clock_slew.tcl 2>&1 | tee $(ECO_LOGS)/7_3_fill.leaf_slew.log
	test -f $@

eco-final: $(ECO_FINAL_ODB) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_GDS) $(ECO_OUT)/final.png \
  $(ECO_OUT)/final_units.png $(ECO_REPORTS)/7_3_fill.leaf_slew.txt $(ECO_REPORTS)/branches.txt

# Hand-off views of the ECO, by the base flow's scripts
ECO_VIEWS_OUT := $(ECO_OUT)/views
ECO_VIEWS_WORK := $(ECO_OUT)/views_work
ECO_VIEWS_SPEF := $(ECO_OUT)/7_3_fill.spef
ECO_VIEWS_MODEL_SDC := $(ECO_VIEWS_WORK)/func_model.sdc
ECO_VIEWS_COMMON := flow/views_common.tcl $(ECO_FINAL_ODB)
ECO_VIEWS := $(addprefix $(ECO_VIEWS_OUT)/skiathos_ssa,.gds .lef .v .physical.v .spef .func.sdc .scan_shift.sdc _ss.lib _ff.lib)

eco_views_session = set -o pipefail; mkdir -p $(ECO_VIEWS_OUT) $(ECO_LOGS); \
  /usr/bin/time -f 'views_$(1) %e s' -o $(ECO_LOGS)/views_$(1).time \
  env VIEWS_ODB=$(ECO_FINAL_ODB) VIEWS_SPEF=$(ECO_VIEWS_SPEF) VIEWS_OUT=$(ECO_VIEWS_OUT) VIEWS_WORK=$(ECO_VIEWS_WORK) $(2) \
  openroad -no_init -no_splash -threads 2 -exit $(3) 2>&1 | tee $(ECO_LOGS)/views_$(1).log

eco-views: $(ECO_VIEWS)

$(ECO_VIEWS_OUT)/skiathos_ssa.gds: $(ECO_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS_OUT)/skiathos_ssa.spef: $(ECO_FINAL_ODB)
	@mkdir -p $(@D)
	cp $(ECO_VIEWS_SPEF) $@

$(ECO_VIEWS_OUT)/skiathos_ssa.lef: $(ECO_VIEWS_COMMON) flow/views_lef.tcl
	$(call eco_views_session,lef,,flow/views_lef.tcl)

$(ECO_VIEWS_OUT)/skiathos_ssa.v: $(ECO_VIEWS_COMMON) flow/views_netlist.tcl
	$(call eco_views_session,netlist,,flow/views_netlist.tcl)

$(ECO_VIEWS_OUT)/skiathos_ssa.physical.v: $(ECO_VIEWS_OUT)/skiathos_ssa.v
	test -f $@

$(ECO_VIEWS_OUT)/skiathos_ssa.%.sdc: constraints/%.sdc $(ECO_VIEWS_COMMON) flow/views_sdc.tcl
	$(call eco_views_session,sdc_$*,VIEWS_MODE=$*,flow/views_sdc.tcl)

$(ECO_VIEWS_MODEL_SDC): constraints/func.sdc flow/views_model_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/views_model_sdc.tcl $< $@

$(ECO_VIEWS_OUT)/skiathos_ssa_ss.lib: ECO_VIEWS_CORNER := slow
$(ECO_VIEWS_OUT)/skiathos_ssa_ff.lib: ECO_VIEWS_CORNER := fast
$(ECO_VIEWS_OUT)/skiathos_ssa_%.lib: $(ECO_VIEWS_MODEL_SDC) $(ECO_VIEWS_COMMON) flow/views_liberty.tcl
	$(call eco_views_session,liberty_$*,VIEWS_CORNER=$(ECO_VIEWS_CORNER) VIEWS_MODEL_SDC=$(ECO_VIEWS_MODEL_SDC),flow/views_liberty.tcl)

# Own checks of the ECO's database
# Scan shift through every chain, which the ECO leaves as they were, the four-state run after reset on
# the routed netlist, the Vt mix with TT leakage, the routed floorplan and the views. Their bad cases
# run on the base database in the same make signoff.
check-eco-final: $(ECO_FINAL_NETLIST) $(ECO_FINAL_ODB) $(ECO_FINAL_DEF)
	python3 scripts/scan_shift_check.py --netlist $(ECO_FINAL_NETLIST) --chains $(FLOW_OUT)/reports/4_1_scan_chains.txt \
	  --build build/eco/scan/shift_check_final
	python3 scripts/four_state_check.py --netlist $(ECO_FINAL_NETLIST) --build build/eco/four_state/final
	python3 scripts/vt_report.py $(ECO_FINAL_ODB) --report build/eco/vt/final.txt --build build/eco/vt --check
	python3 scripts/check_floorplan.py --routed --outline $(FROZEN_OUTLINE) $(ECO_FINAL_DEF)

check-eco-views: $(ECO_VIEWS)
	python3 scripts/check_views.py --views $(ECO_VIEWS_OUT) --spef $(ECO_VIEWS_SPEF) --model-sdc $(ECO_VIEWS_MODEL_SDC) \
	  --work $(ECO_VIEWS_WORK)/check

# Power and leakage targets
# The split of the ECO's sign-off run and its Vt report must meet them, and release 1.1's, where make
# signoff has made them, must break them.
check-eco-power:
	python3 $(ECO_SCRIPTS)/power_targets.py build/eco/power_split/split.json build/eco/vt/final.txt
	if [ -f $(POWER_OUT)/split.json ]; then \
	  status=0; python3 $(ECO_SCRIPTS)/power_targets.py $(POWER_OUT)/split.json build/vt/final.txt || status=$$?; \
	  test $$status -eq 1 || { echo "release 1.1's power split passed the ECO's power targets"; exit 1; }; \
	fi

# Sign-off of the ECO, then its own checks and its power split. Every step runs, and the target fails
# if any of them failed.
signoff-eco: eco-final eco-views eco-synth
	status=0; \
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/eco/signoff-full || status=1; \
	$(MAKE) --no-print-directory -k check-eco-final check-eco-views || status=1; \
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=build/eco/signoff-full POWER_OUT=build/eco/power_split || status=1; \
	$(MAKE) --no-print-directory check-eco-power || status=1; \
	exit $$status

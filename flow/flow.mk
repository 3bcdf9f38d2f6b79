# Implementation flow of Skiathos-SSA: ORFS synthesis, then our own OpenROAD stages.
# Each stage writes its database under build/flow and reruns only when the hash of its inputs changes.

FLOW_OUT := build/flow
FLOW_THREADS ?= 4
FLOW_ROUTE_THREADS ?= 14
FLOW_GRT_THREADS ?= 8
FLOW_GPL_THREADS ?= 8
FLOW_STAMPS := $(FLOW_OUT)/stamps
FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_ORFS_RESULTS := $(FLOW_OUT)/results/asap7/skiathos_ssa/base

SYNTH_NETLIST := $(FLOW_OUT)/results/1_synth.v
FLOORPLAN_ODB := $(FLOW_OUT)/2_5_scan_swap.odb
PLACED_ODB := $(FLOW_OUT)/3_3_scan_stitch.odb
CTS_ODB := $(FLOW_OUT)/4_1_cts.odb
ROUTED_ODB := $(FLOW_OUT)/5_2_detail_route.odb
RECOVERED_ODB := $(FLOW_OUT)/5_3_vt_recover.odb
FINAL_ODB := $(FLOW_OUT)/results/final.odb
FINAL_DEF := $(FLOW_OUT)/results/final.def
FINAL_GDS := $(FLOW_OUT)/results/final.gds
FINAL_NETLIST := $(FLOW_OUT)/results/final.v

# The clock tree starts from the last placement stage's database, named here without .odb.
CTS_INPUT ?= 3_3_scan_stitch

.PHONY: synth floorplan place cts route recover final picture check-floorplan check-scan flow-force

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB) $(FLOW_OUT)/reports/4_1_cts.leaf_slew.txt
route: $(ROUTED_ODB)
recover: $(RECOVERED_ODB)
final: $(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(FLOW_OUT)/final.png $(FLOW_OUT)/final_units.png \
  $(FLOW_OUT)/reports/4_1_cts.leaf_slew.txt $(FLOW_OUT)/reports/6_1_fill.leaf_slew.txt
picture: $(FLOW_OUT)/3_3_scan_stitch.png

# Content stamps
# A stamp holds the hash of its stage's inputs and settings. It is rewritten only when that hash
# changes, so the stage's time stamp follows content.
$(FLOW_STAMPS)/%.sha: flow-force
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SETTINGS_$*)'; sha256sum $(filter-out flow-force,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow-force:

# Synthesis by ORFS
# DONT_USE_CELLS goes on the command line because the platform overwrites it. DFFHQx4 is barred so that
# flops map to DFFHQN, which has a scan twin.
FLOW_RTL := rtl/ssa_pkg.sv $(sort $(filter-out rtl/ssa_pkg.sv,$(wildcard rtl/*.sv)))
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SETTINGS_synth := $(FLOW_DONT_USE)
FLOW_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(FLOW_OUT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

$(FLOW_STAMPS)/synth.sha: $(FLOW_RTL) flow/config.mk

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ORFS) clean_synth
	/usr/bin/time -f 'synth %e s' -o $(FLOW_LOGS)/1_synth.time \
	  $(FLOW_ORFS) $(CURDIR)/$(FLOW_ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages
# Routing stages may take more threads than the others. Global routing keeps the eight that its
# recorded run had.
FLOW_OPENROAD = env FLOW_OUT=$(FLOW_OUT) SYNTH_NETLIST=$(SYNTH_NETLIST) CTS_INPUT=$(CTS_INPUT) \
  openroad -no_init -no_splash -threads $(or $(FLOW_THREADS_$*),$(FLOW_THREADS)) -exit
FLOW_COMMON := flow/common.tcl constraints/func.sdc
FLOW_THREADS_3_1_global_place := $(FLOW_GPL_THREADS)
FLOW_THREADS_5_1_global_route := $(FLOW_GRT_THREADS)
FLOW_THREADS_5_2_detail_route := $(FLOW_ROUTE_THREADS)
FLOW_SETTINGS_4_1_cts := $(CTS_INPUT)

$(FLOW_STAMPS)/2_1_floorplan.sha: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl
$(FLOW_STAMPS)/2_2_macros.sha: $(FLOW_OUT)/2_1_floorplan.odb $(FLOW_COMMON) flow/macros.tcl
$(FLOW_STAMPS)/2_3_pins.sha: $(FLOW_OUT)/2_2_macros.odb $(FLOW_COMMON) flow/pins.tcl
$(FLOW_STAMPS)/2_4_pdn.sha: $(FLOW_OUT)/2_3_pins.odb $(FLOW_COMMON) flow/pdn.tcl
$(FLOW_STAMPS)/2_5_scan_swap.sha: $(FLOW_OUT)/2_4_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl
$(FLOW_STAMPS)/3_1_global_place.sha: $(FLOW_OUT)/2_5_scan_swap.odb $(FLOW_COMMON) flow/global_place.tcl
$(FLOW_STAMPS)/3_2_detail_place.sha: $(FLOW_OUT)/3_1_global_place.odb $(FLOW_COMMON) flow/detail_place.tcl
$(FLOW_STAMPS)/4_1_cts.sha: $(FLOW_OUT)/$(CTS_INPUT).odb $(FLOW_COMMON) flow/cts.tcl flow/clock_report.tcl \
  flow/scan_order.tcl flow/scan_common.tcl
$(FLOW_STAMPS)/5_1_global_route.sha: $(CTS_ODB) $(FLOW_COMMON) flow/global_route.tcl flow/clock_report.tcl \
  flow/scan_order.tcl flow/scan_common.tcl
$(FLOW_STAMPS)/5_2_detail_route.sha: $(FLOW_OUT)/5_1_global_route.odb $(FLOW_COMMON) flow/detail_route.tcl
$(FLOW_STAMPS)/5_3_vt_recover.sha: $(ROUTED_ODB) $(FLOW_COMMON) constraints/scan_shift.sdc flow/vt_recover.tcl \
  flow/recover_timing.tcl
$(FLOW_STAMPS)/6_1_fill.sha: $(RECOVERED_ODB) $(FLOW_COMMON) flow/finish.tcl flow/clock_report.tcl
$(FLOW_STAMPS)/3_3_scan_stitch.sha: $(FLOW_OUT)/3_2_detail_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/scan_common.tcl

$(FLOW_OUT)/2_1_floorplan.odb: FLOW_SCRIPT := flow/floorplan.tcl
$(FLOW_OUT)/2_2_macros.odb: FLOW_SCRIPT := flow/macros.tcl
$(FLOW_OUT)/2_3_pins.odb: FLOW_SCRIPT := flow/pins.tcl
$(FLOW_OUT)/2_4_pdn.odb: FLOW_SCRIPT := flow/pdn.tcl
$(FLOW_OUT)/2_5_scan_swap.odb: FLOW_SCRIPT := flow/scan_swap.tcl
$(FLOW_OUT)/3_1_global_place.odb: FLOW_SCRIPT := flow/global_place.tcl
$(FLOW_OUT)/3_2_detail_place.odb: FLOW_SCRIPT := flow/detail_place.tcl
$(FLOW_OUT)/4_1_cts.odb: FLOW_SCRIPT := flow/cts.tcl
$(FLOW_OUT)/5_1_global_route.odb: FLOW_SCRIPT := flow/global_route.tcl
$(FLOW_OUT)/5_2_detail_route.odb: FLOW_SCRIPT := flow/detail_route.tcl
$(FLOW_OUT)/5_3_vt_recover.odb: FLOW_SCRIPT := flow/vt_recover.tcl
$(FLOW_OUT)/6_1_fill.odb: FLOW_SCRIPT := flow/finish.tcl
$(FLOW_OUT)/3_3_scan_stitch.odb: FLOW_SCRIPT := flow/scan_stitch.tcl

# A failed stage leaves no database behind, so the next run starts it again.
$(FLOW_OUT)/%.odb: $(FLOW_STAMPS)/%.sha
	@mkdir -p $(FLOW_LOGS)
	rm -f $@
	set -o pipefail; /usr/bin/time -f '$* %e s' -o $(FLOW_LOGS)/$*.time \
	  $(FLOW_OPENROAD) $(FLOW_SCRIPT) 2>&1 | tee $(FLOW_LOGS)/$*.log
	test -f $@

# Clock-pin slew of every leaf at TT, after the tree and on the final database
$(FLOW_OUT)/reports/%.leaf_slew.txt: $(FLOW_OUT)/%.odb flow/clock_slew.tcl constraints/func.sdc
	set -o pipefail; env FLOW_OUT=$(FLOW_OUT) SLEW_STAGE=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	  -exit flow/clock_slew.tcl 2>&1 | tee $(FLOW_LOGS)/$*.leaf_slew.log
	test -f $@

# Floorplan check
# The check must pass on the floorplan and the placement, and must fail on each bad case. The die
# size is fixed at RTL freeze. The bad cases are drawn on a 60 x 40 um die of their own.
FROZEN_OUTLINE := 192.456 128.520

check-floorplan: $(FLOORPLAN_ODB) $(PLACED_ODB)
	python3 scripts/check_floorplan.py --before-stitch --outline $(FROZEN_OUTLINE) $(FLOW_OUT)/2_5_scan_swap.def
	python3 scripts/check_floorplan.py --outline $(FROZEN_OUTLINE) $(FLOW_OUT)/3_3_scan_stitch.def
	for case in tests/cases/floorplan_*.def; do \
	  if python3 scripts/check_floorplan.py --outline 60 40 $$case; then echo "$$case passed the floorplan check"; exit 1; fi; \
	done

check-floorplan-final: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --routed --outline $(FROZEN_OUTLINE) $(FINAL_DEF)

# Layout picture of the placement
$(FLOW_OUT)/3_3_scan_stitch.png: $(PLACED_ODB) flow/picture.py
	klayout -b -r flow/picture.py -rd def_file=$(FLOW_OUT)/3_3_scan_stitch.def -rd png=$@

# Scan shift check
# Every chain of the stitched netlist must shift, and the crossed-chain case must fail.
check-scan: $(PLACED_ODB)
	python3 scripts/scan_shift_check.py --netlist $(FLOW_OUT)/3_3_scan_stitch.v --chains $(FLOW_OUT)/reports/3_3_scan_chains.txt
	for case in tests/cases/scan_*/; do \
	  if python3 scripts/scan_shift_check.py --netlist $${case}skiathos_ssa.v --chains $${case}scan_chains.txt \
	    --build build/scan/shift_check_case; then echo "$$case passed the scan shift check"; exit 1; fi; \
	done

# Final database and GDS
# The cells are kept as instances and merged from the kit's GDS. The register file has no layout,
# so its cell stays empty. The technology file that KLayout reads finds its LEFs from the DEF's own
# folder, and a GDS streamed from a DEF elsewhere loses its vias with no more than a warning. Both
# paths are taken behind the build link, since KLayout may resolve a relative path by its text.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LYT := $(FLOW_OUT)/objects/final.lyt
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L SL R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
FLOW_GDS_CELLS := $(foreach tag,L SL R,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FINAL_ODB): $(FLOW_OUT)/6_1_fill.odb
	cp $< $@

$(FINAL_DEF): $(FLOW_OUT)/6_1_fill.odb
	cp $(FLOW_OUT)/6_1_fill.def $@

$(FINAL_NETLIST): $(FLOW_OUT)/6_1_fill.odb
	cp $(FLOW_OUT)/6_1_fill.v $@

$(FLOW_LYT): $(FLOW_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(dir $(FINAL_DEF))

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_LYT)
	rm -f $@
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds %e s' -o $(FLOW_LOGS)/6_2_gds.time \
	  klayout -zz -rd design_name=skiathos_ssa -rd in_def=$$(realpath $(FINAL_DEF)) -rd in_files='$(FLOW_GDS_CELLS)' \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_2_gds.log
	test -f $@

# Layout picture of the routed design
$(FLOW_OUT)/final.png: $(FINAL_DEF) flow/picture.py
	klayout -b -r flow/picture.py -rd def_file=$(FINAL_DEF) -rd png=$@

# Layout picture with the cells coloured by unit, for the README
$(FLOW_OUT)/final_units.png: $(FINAL_DEF) flow/unit_picture.py
	klayout -b -r flow/unit_picture.py -rd def_file=$(FINAL_DEF) -rd png=$@

# Hand-off views
# Every view comes from the final database and the flow's SPEF, in an OpenROAD session of its own, and
# each Liberty corner has its own session with only that corner loaded. ASAP7 has one extraction rules
# file, so there is one SPEF. The register files stay empty cells in the GDS, as the kit gives them.
VIEWS_OUT := $(FLOW_OUT)/views
VIEWS_WORK := $(FLOW_OUT)/views_work
VIEWS_SPEF := $(FLOW_OUT)/6_1_fill.spef
VIEWS_MODEL_SDC := $(VIEWS_WORK)/func_model.sdc
VIEWS_COMMON := flow/views_common.tcl $(FINAL_ODB)
VIEWS := $(addprefix $(VIEWS_OUT)/skiathos_ssa,.gds .lef .v .physical.v .spef .func.sdc .scan_shift.sdc _ss.lib _ff.lib)

.PHONY: views check-views
views: $(VIEWS)

# One session: log name, environment, script. A failed session leaves no view, so the next run
# starts it again.
views_session = set -o pipefail; mkdir -p $(VIEWS_OUT) $(FLOW_LOGS); \
  /usr/bin/time -f 'views_$(1) %e s' -o $(FLOW_LOGS)/views_$(1).time \
  env VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) $(2) \
  openroad -no_init -no_splash -threads 2 -exit $(3) 2>&1 | tee $(FLOW_LOGS)/views_$(1).log

$(VIEWS_OUT)/skiathos_ssa.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/skiathos_ssa.spef: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF) $@

$(VIEWS_OUT)/skiathos_ssa.lef: $(VIEWS_COMMON) flow/views_lef.tcl
	$(call views_session,lef,,flow/views_lef.tcl)

$(VIEWS_OUT)/skiathos_ssa.v: $(VIEWS_COMMON) flow/views_netlist.tcl
	$(call views_session,netlist,,flow/views_netlist.tcl)

$(VIEWS_OUT)/skiathos_ssa.physical.v: $(VIEWS_OUT)/skiathos_ssa.v
	test -f $@

$(VIEWS_OUT)/skiathos_ssa.%.sdc: constraints/%.sdc $(VIEWS_COMMON) flow/views_sdc.tcl
	$(call views_session,sdc_$*,VIEWS_MODE=$*,flow/views_sdc.tcl)

# The Liberty views are written from a copy of the functional constraints without drivers and loads.
$(VIEWS_MODEL_SDC): constraints/func.sdc flow/views_model_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/views_model_sdc.tcl $< $@

$(VIEWS_OUT)/skiathos_ssa_ss.lib: VIEWS_CORNER := slow
$(VIEWS_OUT)/skiathos_ssa_ff.lib: VIEWS_CORNER := fast
$(VIEWS_OUT)/skiathos_ssa_%.lib: $(VIEWS_MODEL_SDC) $(VIEWS_COMMON) flow/views_liberty.tcl
	$(call views_session,liberty_$*,VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC),flow/views_liberty.tcl)

# Views check
# The views must pass, and each bad case must fail on its own defect: an arc moved by 50 ps and
# another taken out, the notch obstructed, a tile pin on the west edge, an abstract of five pins, and
# constraints that need the project's Tcl. The arc cases share one Liberty file and its flat timing,
# both written by tests/cases/views_bad/make_arc_case.py.
views_bad_case = status=0; python3 scripts/check_views.py --views $(VIEWS_OUT) --work $(VIEWS_WORK)/bad_$(1) $(2) \
  > $(VIEWS_WORK)/bad_$(1).out 2>&1 || status=$$?; cat $(VIEWS_WORK)/bad_$(1).out; \
  test $$status -eq 1 && grep -qF '$(3)' $(VIEWS_WORK)/bad_$(1).out \
    || { echo "views check: the bad case $(1) was not caught"; exit 1; }
VIEWS_BAD := tests/cases/views_bad

check-views: $(VIEWS)
	python3 scripts/check_views.py --views $(VIEWS_OUT) --spef $(VIEWS_SPEF) --model-sdc $(VIEWS_MODEL_SDC) \
	  --work $(VIEWS_WORK)/check
	$(call views_bad_case,arc,--only liberty --corners slow --liberty slow=$(VIEWS_BAD)/skiathos_ssa_ss.lib \
	  --reference slow=$(VIEWS_BAD)/flat_slow.json,apb_paddr[5] setup rise is 537.313 ps)
	$(call views_bad_case,arc_gone,--only liberty --corners slow --liberty slow=$(VIEWS_BAD)/skiathos_ssa_ss.lib \
	  --reference slow=$(VIEWS_BAD)/flat_slow.json,apb_pwdata[3] hold fall to apb_pclk has no arc in the view)
	$(call views_bad_case,notch,--only lef --lef $(VIEWS_BAD)/notch_obstructed.lef,M5: 1 obstructions inside the notch)
	$(call views_bad_case,side,--only lef --lef $(VIEWS_BAD)/tile_pin_west.lef,m_axis_tile_tdata[0] is on the west side)
	$(call views_bad_case,ports,--only ports --lef $(VIEWS_BAD)/tile_pin_west.lef,Liberty slow ports differ from the LEF)
	$(call views_bad_case,sdc,--only sdc --modes func --sdc func=$(VIEWS_BAD)/skiathos_ssa.func.sdc,invalid command name "at_mean_arrival")

# Own checks of the final database
# Scan shift through every chain and the four-state run after reset, on the routed netlist, the
# Vt mix with TT leakage, and the hand-off views. The bad cases of the first three run in CI too.
.PHONY: check-final check-final-scan check-final-four-state check-final-vt check-floorplan-final
check-final: check-final-scan check-final-four-state check-final-vt check-floorplan-final check-views

check-final-scan: $(FINAL_NETLIST)
	python3 scripts/scan_shift_check.py --netlist $(FINAL_NETLIST) --chains $(FLOW_OUT)/reports/4_1_scan_chains.txt \
	  --build build/scan/shift_check_final

check-final-four-state: $(FINAL_NETLIST)
	python3 scripts/four_state_check.py --netlist $(FINAL_NETLIST) --build build/four_state/final

# Vt mix and TT leakage
# The SLVT-heavy case must break the target, and the case with a master of no Vt suffix must stop the
# report, before the final database is held to the target.
check-final-vt: $(FINAL_ODB)
	@mkdir -p build/vt
	status=0; python3 scripts/vt_report.py tests/cases/vt_mix_bad/slvt_heavy.def --report build/vt/slvt_heavy.txt --check || status=$$?; \
	  test $$status -eq 1 || { echo "slvt_heavy.def gave exit $$status in the Vt mix check, not 1"; exit 1; }
	status=0; python3 scripts/vt_report.py tests/cases/vt_mix_bad/no_vt_suffix.def --lef tests/cases/vt_mix_bad/no_vt_suffix.lef \
	  --report build/vt/no_vt_suffix.txt --check > build/vt/no_vt_suffix.out 2>&1 || status=$$?; cat build/vt/no_vt_suffix.out; \
	  test $$status -eq 2 && grep -q 'unclassified masters' build/vt/no_vt_suffix.out \
	    || { echo "no_vt_suffix.def was not stopped as unclassified in the Vt mix check"; exit 1; }
	python3 scripts/vt_report.py $(FINAL_ODB) --report build/vt/final.txt --check

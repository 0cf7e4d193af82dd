# Huambo-RBF build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Tools and kit
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Thread counts of the release build
# Detailed routing gives another layout at another thread count, so the counts are part of the
# fingerprint of every stage that runs OpenROAD, and the defaults are those of the release build.
export THREADS := 14
export TMPDIR ?= /tmp
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# Design
export LANES := 3
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export MACROS := fakeram_256x64 fakeram7_256x32
export FLOW_SDC ?= constraints/huambo_rbf_flow.sdc
export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export FLOW_LIBS := $(FLOW_BUILD)/lib
B := $(FLOW_BUILD)

# Synthesis
export SYNTH_VT := LVT RVT SLVT
export SLVT_MAX_PCT := 35
export ABC_DELAY_PS := 1017
export GATE_MIN_FLOPS := 3
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# Floorplan
export CORE_UTIL := 54
export DIE_SIZE := 239.760 149.850
export ASPECT := 1.6
export CORE_MARGIN := 1.08
export MACRO_HALO := 2
export CHANNEL_MIN := 5

# Placement
export PLACE_DENSITY := 0.65

# Wire RC of the estimates before routing, in kohm/um and fF/um, calibrated in run rc_correlation
export WIRE_R_SIGNAL := 0.0426
export WIRE_C_SIGNAL := 0.224
export WIRE_R_CLOCK := 0.0286
export WIRE_C_CLOCK := 0.184
WIRE_RC := $(WIRE_R_SIGNAL) $(WIRE_C_SIGNAL) $(WIRE_R_CLOCK) $(WIRE_C_CLOCK)

# Clock tree: clock pins behind one clock gate after splitting, and the enable slack with ideal clocks
# that a gate needs to get a tree of its own at the centre of its unit (flow/cts.tcl)
# With such trees for all eight coarse gates, the release build's tree stage reached 527 ps of
# insertion delay, spread the input stage's registers over 94 ps, clocked the SRAMs 340 ps ahead of
# their registers, which no root tuned, and left hold at -147.8 ps after repair. The floor is set
# above a clock period, so that no gate gets its own tree, and the coarse gates are cloned at their
# units' centres on the early root (Huambo-RBF runs, Release 1.2 build).
export UNIT_GATE_SLACK_PS := 2000
export GATE_MAX_REGISTERS := 16
export GATE_MAX_GATES := 4
export GATE_MAX_SPAN := 45

# Repair and routing
# Sign-off of the layout repaired with a 10 ps margin (run signoff_first) found hold met at every
# register and missed only from a scan input port, which the flow constraints now cover with a
# margin of their own. A margin of 40 ps put 14,996 endpoints into hold repair, which did not end in
# 30 minutes.
export HOLD_MARGIN_PS := 15
# In-place repair of the routed layout, on its extracted parasitics
# Each round repairs to its margins, and its written layout must then meet the closing margins by an
# extraction of its own, or another round runs (flow/eco_rounds.sh). The repair margins stand 4 ps
# over the release's targets at sign-off (+10 ps of setup, +5 ps of hold), because rerouting the
# changed nets took 3.1 to 7.0 ps of hold from the repair's estimate in runs clean_chain_ends and
# eco_rounds. Sign-off read 2.4 ps more setup and 1.8 ps more hold than the ECO's timing of the same
# layout in clean_chain_ends, so the closing margins are 8 ps of setup and 1 ps of hold. A hold path
# from the free scan_mode input, the worst in run eco_rounds, stayed at +2.0 ps through two rounds, and sign-off
# fixes that input by case analysis. No pin may end over its slew limit.
export ECO_REPAIR := 1
export ECO_HOLD_MARGIN_PS := 9
export ECO_SETUP_MARGIN_PS := 14
export ECO_CLOSE_HOLD_PS := 1
export ECO_CLOSE_SETUP_PS := 8
export ECO_CLOSE_SLEW_PS := 0
export ECO_MAX_ROUNDS := 4
# Clock loads over 64 ps at SS whose slew exceeds their driver's by 20 ps are slowed by their wire,
# which does not scale with the corner, and get a copy of their driver (0 turns this off).
export ECO_CLOCK_SPLIT := 1
export ECO_CLOCK_SLEW_PS := 64
export ECO_CLOCK_WIRE_PS := 20
ROUTE_THREADS := 14
KLAYOUT ?= klayout
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: all ci synth floorplan pdn scan global_place place check-floorplan check-floorplan-fault early ir function model-test formal-trim clean-flow FORCE
all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
scan: $(B)/4_scan.odb
global_place: $(B)/5_1_global.odb
place: $(B)/5_place.odb

# Input fingerprints
# A stage reruns when the content of its inputs or settings changes, not their dates, because the
# build folder outlives the checkout. Each fingerprint file is rewritten only when it differs.
define fingerprint
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

$(B)/hash/libs: FORCE
	$(call fingerprint,/dev/null,$(PLATFORM_DIR))
$(B)/hash/synth: FORCE
	$(call fingerprint,$(RTL_FILES) flow/synth.tcl,$(LANES) $(SYNTH_VT) $(SLVT_MAX_PCT) $(ABC_DELAY_PS) $(GATE_MIN_FLOPS) $(DONT_USE) $(shell $(YOSYS) -V))
$(B)/hash/floorplan: FORCE
	$(call fingerprint,flow/setup.tcl flow/floorplan.tcl $(FLOW_SDC),$(CORE_UTIL) $(DIE_SIZE) $(ASPECT) $(CORE_MARGIN) $(MACRO_HALO) $(CHANNEL_MIN) $(shell openroad -version) $(THREADS))
$(B)/hash/pdn: FORCE
	$(call fingerprint,flow/setup.tcl flow/pdn.tcl $(FLOW_SDC),$(THREADS))
$(B)/hash/scan: FORCE
	$(call fingerprint,flow/setup.tcl flow/scan.tcl $(FLOW_SDC),$(THREADS))
$(B)/hash/global_place: FORCE
	$(call fingerprint,flow/setup.tcl flow/global_place.tcl $(FLOW_SDC),$(PLACE_DENSITY) $(THREADS))
$(B)/hash/place: FORCE
	$(call fingerprint,flow/setup.tcl flow/place.tcl flow/image.tcl $(FLOW_SDC),$(WIRE_RC) $(THREADS))

# Slow-corner Liberty unpacked for Yosys and ABC
$(B)/lib/done: $(B)/hash/libs
	@mkdir -p $(@D)
	for vt in L R SL; do \
	    for group in AO INVBUF OA SIMPLE; do \
	        zcat $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}VT_SS_nldm_2*.lib.gz > $(@D)/$${group}_$${vt}VT_SS.lib; \
	    done; \
	    cp $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}VT_SS_nldm_220123.lib $(@D)/SEQ_$${vt}VT_SS.lib; \
	done
	touch $@

# Stages
$(B)/1_synth.v: $(B)/hash/synth $(B)/lib/done
	@mkdir -p $(B)/logs $(B)/reports
	@echo "Synthesis (LANES=$(LANES))"
	$(YOSYS) -c flow/synth.tcl > $(B)/logs/1_synth.log 2>&1 || { tail -20 $(B)/logs/1_synth.log; exit 1; }
	@cat $(B)/reports/1_synth_cells.txt

$(B)/2_floorplan.odb: $(B)/1_synth.v $(B)/hash/floorplan
	@echo "Floorplan"
	$(OPENROAD) flow/floorplan.tcl > $(B)/logs/2_floorplan.log 2>&1 || { tail -20 $(B)/logs/2_floorplan.log; exit 1; }

$(B)/3_pdn.odb: $(B)/2_floorplan.odb $(B)/hash/pdn
	@echo "Power grid"
	$(OPENROAD) flow/pdn.tcl > $(B)/logs/3_pdn.log 2>&1 || { tail -20 $(B)/logs/3_pdn.log; exit 1; }

$(B)/4_scan.odb: $(B)/3_pdn.odb $(B)/hash/scan
	@echo "Scan flop swap"
	$(OPENROAD) flow/scan.tcl > $(B)/logs/4_scan.log 2>&1 || { tail -20 $(B)/logs/4_scan.log; exit 1; }

$(B)/5_1_global.odb: $(B)/4_scan.odb $(B)/hash/global_place
	@echo "Global placement"
	$(OPENROAD) flow/global_place.tcl > $(B)/logs/5_1_global.log 2>&1 || { tail -20 $(B)/logs/5_1_global.log; exit 1; }

$(B)/5_place.odb: $(B)/5_1_global.odb $(B)/hash/place
	@echo "Repair and detailed placement"
	$(OPENROAD) flow/place.tcl > $(B)/logs/5_place.log 2>&1 || { tail -20 $(B)/logs/5_place.log; exit 1; }
	IMAGE_ODB=$@ IMAGE_PNG=$(B)/5_place.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR) \
	    openroad -no_init -no_splash -gui flow/image.tcl > $(B)/logs/5_place_image.log 2>&1 || { tail -5 $(B)/logs/5_place_image.log; exit 1; }
	@test -s $(B)/5_place.png
	@cat $(B)/reports/5_place.txt

# Layout pictures for the documents
doc/images/placed.png: $(B)/5_place.odb
	@mkdir -p $(@D)
	cp $(B)/5_place.png $@

# Registers by unit: working file green, lanes 0 to 2 yellow, cyan and magenta, reciprocal square root
# red, estimator dark green, input stage dark magenta, output stage blue
doc/images/placed_units.png: $(B)/5_place.odb flow/image_units.tcl
	@mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR) \
	    openroad -no_init -no_splash -gui flow/image_units.tcl > $(B)/logs/5_place_units.log 2>&1 || { tail -5 $(B)/logs/5_place_units.log; exit 1; }

# Clock tree by level: buffers, gates and the nets that feed them
doc/images/clock_tree.png: $(B)/10_final.odb flow/image_clock.tcl
	@mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR) \
	    openroad -no_init -no_splash -gui flow/image_clock.tcl > $(B)/logs/10_final_clock_image.log 2>&1 || { tail -5 $(B)/logs/10_final_clock_image.log; exit 1; }

doc/images/routed.png: $(B)/10_final.odb flow/image_routed.tcl
	@mkdir -p $(@D)
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR) \
	    openroad -no_init -no_splash -gui flow/image_routed.tcl > $(B)/logs/10_final_image.log 2>&1 || { tail -5 $(B)/logs/10_final_image.log; exit 1; }

# Floorplan and scan check on the placed design
CHECK_ODB ?= $(B)/5_1_global.odb
check-floorplan: $(CHECK_ODB) $(B)/2_floorplan.odb
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a layout with an SRAM turned wrongly and a pin on the wrong edge must fail.
check-floorplan-fault: $(CHECK_ODB) $(B)/2_floorplan.odb
	@mkdir -p $(B)/logs
	@if CHECK_ODB=$(CHECK_ODB) CHECK_FAULT=1 $(OPENROAD) scripts/check_floorplan.tcl > $(B)/logs/check_floorplan_fault.log 2>&1; then \
	    echo "check_floorplan passed a layout with a planted fault"; exit 1; \
	fi
	@grep -q "FAIL  SRAM .* is turned R180: R0" $(B)/logs/check_floorplan_fault.log
	@grep -q "FAIL  snapshot pins on the northern half of the west edge" $(B)/logs/check_floorplan_fault.log
	@echo "check_floorplan failed on the planted fault, as it must"

# Sign-off runs
SIGNOFF := signoff run signoff/huambo_rbf.toml -j $(THREADS)
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
early: $(B)/5_1_global.odb
	$(SIGNOFF) --early $(B)/5_1_global.odb

# Static IR drop estimate with the timer's default activity
ir: $(B)/5_place.odb
	$(OPENROAD) flow/ir.tcl > $(B)/logs/ir.log 2>&1 || { tail -20 $(B)/logs/ir.log; exit 1; }
	@grep -A8 "IR report" $(B)/logs/ir.log

# Model unit tests
model-test:
	python3 -m pytest -q model/tests

# Engine unit tests: the schedule ROM at 3 lanes, random ROMs, ROMs that elaboration refuses, and the
# schedules of 4 and 5 lanes, each against the cycle model
.PHONY: engine-test
engine-test:
	python3 tests/engine/engine_tests.py --quick --only engine --only random --only refused --only lanes

# Working file trim proof against the file before the trim, outside CI (about 50 minutes)
formal-trim:
	tests/formal/run.sh

# Continuous integration
# The bench runs beside synthesis and placement, which share no file with it.
ci:
	$(MAKE) model-test
	$(MAKE) engine-test
	$(MAKE) formal formal-fault
	$(MAKE) -j2 function global_place
	$(MAKE) -j2 early eco-ci
	$(MAKE) check-floorplan-fault
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(B)

# Own checks that the sign-off command does not make
.PHONY: fourstate own-checks-synth scripts-bad-inputs
fourstate:
	tclsh scripts/fourstate.tcl --build build/scripts/fourstate_rtl

own-checks-synth: $(B)/1_synth.v
	tclsh scripts/fourstate.tcl --build build/scripts/fourstate_rtl
	tclsh scripts/fourstate.tcl --netlist $(B)/1_synth.v --build build/scripts/fourstate_synth
	tclsh scripts/gated_flops.tcl --netlist $(B)/1_synth.v
	tclsh scripts/vt_share.tcl --netlist $(B)/1_synth.v
	tclsh scripts/power_ratio.tcl --netlist $(B)/1_synth.v --build build/scripts/power_ratio_synth

scripts-bad-inputs:
	scripts/tests/run_bad_inputs.sh

# Formal proof of the working file's clock gate
# sby reads its files relative to the folder it runs in.
.PHONY: formal formal-fault
formal:
	@mkdir -p build/formal
	cd tests/formal && sby -f -d ../../build/formal/proof working_file_hold.sby proof

# The same proof on a copy whose gate enable leaves out the held results must fail.
formal-fault:
	@mkdir -p build/formal/planted
	sed 's/ | (|pending_valid)//' rtl/huambo_working_file.sv > build/formal/planted/huambo_working_file.sv
	@if cmp -s rtl/huambo_working_file.sv build/formal/planted/huambo_working_file.sv; then \
	    echo "formal-fault: the planted fault did not apply"; exit 1; \
	fi
	@if (cd tests/formal && sby -f -d ../../build/formal/planted_run working_file_hold.sby planted) > build/formal/planted.log 2>&1; then \
	    echo "the working file proof passed a copy with a planted fault"; exit 1; \
	fi
	@grep "summary:   failed assertion" build/formal/planted.log
	@echo "the working file proof failed on the planted fault, as it must"

# Scan chains and clock tree
.PHONY: stitch cts
stitch: $(B)/6_stitch.odb
cts: $(B)/7_cts.odb

$(B)/hash/stitch: FORCE
	$(call fingerprint,flow/setup.tcl flow/stitch.tcl $(FLOW_SDC),$(THREADS))
$(B)/hash/cts: FORCE
	$(call fingerprint,flow/setup.tcl flow/cts.tcl flow/gate_split.tcl flow/clock_roots.tcl $(FLOW_SDC),$(UNIT_GATE_SLACK_PS) $(GATE_MAX_REGISTERS) $(GATE_MAX_GATES) $(GATE_MAX_SPAN) $(WIRE_RC) $(THREADS))

$(B)/6_stitch.odb: $(B)/5_place.odb $(B)/hash/stitch
	@echo "Scan chain stitching"
	$(OPENROAD) flow/stitch.tcl > $(B)/logs/6_stitch.log 2>&1 || { tail -20 $(B)/logs/6_stitch.log; exit 1; }
	tclsh scripts/scan_shift.tcl --odb $@ --chains $(B)/scan_chains.txt > $(B)/logs/6_scan_shift.log 2>&1 || { tail -20 $(B)/logs/6_scan_shift.log; rm -f $@; exit 1; }
	@tail -3 $(B)/logs/6_scan_shift.log

$(B)/7_cts.odb: $(B)/6_stitch.odb $(B)/hash/cts
	@echo "Clock tree"
	$(OPENROAD) flow/cts.tcl > $(B)/logs/7_cts.log 2>&1 || { tail -20 $(B)/logs/7_cts.log; exit 1; }
	@cat $(B)/reports/7_cts.txt
	@# The clock slew is judged on the final layout; here it is only reported
	-tclsh scripts/clock_slew.tcl --odb $@ --corners tt --jobs 2 --build $(B)/clock_slew \
	    --mode func=constraints/huambo_rbf_func.sdc --mode shift=constraints/huambo_rbf_shift.sdc > $(B)/logs/7_clock_slew.log 2>&1
	@grep -E "^clock_slew: tt|PASS|FAIL" $(B)/logs/7_clock_slew.log

# Routing, ECO and hand-off files
.PHONY: global_route route eco final
global_route: $(B)/8_1_grt.odb
route: $(B)/8_route.odb
eco: $(B)/9_eco.odb
final: $(B)/10_final.gds

$(B)/hash/global_route: FORCE
	$(call fingerprint,flow/setup.tcl flow/global_route.tcl flow/clock_roots.tcl flow/chain_retune.tcl flow/timing_summary.tcl $(FLOW_SDC),$(HOLD_MARGIN_PS) $(THREADS))
$(B)/hash/detail_route: FORCE
	$(call fingerprint,flow/setup.tcl flow/detail_route.tcl,$(ROUTE_THREADS))
$(B)/hash/eco: FORCE
	$(call fingerprint,flow/setup.tcl flow/eco_rounds.sh flow/eco.sh flow/eco.tcl flow/eco_check.tcl flow/timing_summary.tcl $(FLOW_SDC),$(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_CLOSE_HOLD_PS) $(ECO_CLOSE_SETUP_PS) $(ECO_CLOSE_SLEW_PS) $(ECO_MAX_ROUNDS) $(ECO_CLOCK_SPLIT) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_WIRE_PS) $(ECO_REPAIR) $(ROUTE_THREADS))
$(B)/hash/final: FORCE
	$(call fingerprint,flow/setup.tcl flow/final.tcl flow/timing_summary.tcl flow/gds.py $(FLOW_SDC),$(LAYOUT_LEFS) $(GDS_FILES) $(THREADS))

$(B)/8_1_grt.odb: $(B)/7_cts.odb $(B)/hash/global_route
	@echo "Global routing"
	$(OPENROAD) flow/global_route.tcl > $(B)/logs/8_1_grt.log 2>&1 || { tail -20 $(B)/logs/8_1_grt.log; exit 1; }

$(B)/8_route.odb: $(B)/8_1_grt.odb $(B)/hash/detail_route
	@echo "Detailed routing ($(ROUTE_THREADS) threads)"
	THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl > $(B)/logs/8_route.log 2>&1 || { tail -20 $(B)/logs/8_route.log; exit 1; }
	@cat $(B)/reports/8_route.txt

# Rounds until the written layout meets the closing margins
$(B)/9_eco.odb: $(B)/8_route.odb $(B)/hash/eco
	@echo "ECO on the routed layout"
	flow/eco_rounds.sh $(ROUTE_THREADS)

$(B)/10_final.odb: $(B)/9_eco.odb $(B)/hash/final
	@echo "Fill and hand-off files"
	$(OPENROAD) flow/final.tcl > $(B)/logs/10_final.log 2>&1 || { tail -20 $(B)/logs/10_final.log; exit 1; }
	@cat $(B)/reports/10_final.txt

# The layer file names its LEFs relative to the DEF's folder
$(B)/10_final.gds: $(B)/10_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(B)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(B) > $(B)/logs/10_gds.log 2>&1
	$(KLAYOUT) -zz -rd design=huambo_rbf -rd def_file=$(B)/10_final.def -rd lyt=$(B)/klayout.lyt \
	    -rd gds_files="$(GDS_FILES)" -rd out_file=$@ -r flow/gds.py >> $(B)/logs/10_gds.log 2>&1 || { tail -20 $(B)/logs/10_gds.log; exit 1; }
	@grep "^gds:" $(B)/logs/10_gds.log

# Hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC, and their checks
# Sign-off extracts with the kit's one set of RC rules at every corner, so one SPEF serves SS, TT and FF.
# The models may differ from the flat timing by 5 ps. 5 ps stays under the 8 ps hold uncertainty, and the
# smallest model fault that the check found in run views, the slowest-path hold tables at FF, was 17.7 ps.
# The models are fitted at the hand-off SDC's operating point and at two more that bound a neighbour's
# drivers, so the check also times them at a point that the fit does not use, a BUFx2 on every data
# input and 20 fF on every output.
.PHONY: views views-bad-inputs
VIEWS := $(B)/views
VIEW_TOLERANCE_PS := 5
VIEW_CHECK_DRIVER := BUFx2_ASAP7_75t_R
VIEW_CHECK_LOAD_FF := 20
VIEW_INPUTS := flow/views.tcl constraints/huambo_rbf_func.sdc constraints/huambo_rbf_shift.sdc \
    scripts/check_lef.tcl scripts/check_liberty.tcl
views: $(VIEWS)/done
$(VIEWS)/done: $(B)/10_final.gds $(VIEW_INPUTS)
	@mkdir -p $(VIEWS) $(B)/logs
	rm -f $@
	for run in func:ss func:ff shift:ss shift:ff; do \
	    mode=$${run%:*}; corner=$${run#*:}; log=$(B)/logs/views_$${mode}_$$corner.log; \
	    VIEW_STEP=constraints VIEW_MODE=$$mode VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^views:" $$log; \
	done
	for corner in ss tt ff; do \
	    log=$(B)/logs/views_model_$$corner.log; \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep "^views:" $$log; \
	done
	cp $(B)/10_final.gds $(VIEWS)/huambo_rbf.gds
	cp $(B)/10_final.spef $(VIEWS)/huambo_rbf.spef
	tclsh scripts/check_lef.tcl --lef $(VIEWS)/huambo_rbf.lef --def $(B)/10_final.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(B)/logs/views_check_lef.log 2>&1 || { tail -20 $(B)/logs/views_check_lef.log; exit 1; }
	@grep -E "^(FIGURE|PASS)" $(B)/logs/views_check_lef.log
	tclsh scripts/check_liberty.tcl --views $(VIEWS) --spef $(VIEWS)/huambo_rbf.spef --tolerance $(VIEW_TOLERANCE_PS) \
	    --driver $(VIEW_CHECK_DRIVER) --load $(VIEW_CHECK_LOAD_FF) \
	    --build $(B)/views_check > $(B)/logs/views_check_liberty.log 2>&1 || { tail -20 $(B)/logs/views_check_liberty.log; exit 1; }
	@grep -E "^(FIGURE|PASS)" $(B)/logs/views_check_liberty.log
	touch $@
	@ls $(VIEWS)

# The two view checks on LEFs with a pin moved, a pin missing or the obstructions short of the outline,
# and on models with an arc scaled or with its load slope steepened
views-bad-inputs: $(VIEWS)/done
	VIEW_BUILD=$(B) scripts/tests/run_bad_inputs.sh check_lef check_liberty

# Release 1.2 sign-off: every check of the sign-off command in both modes, with the own checks beside it
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change that moves its figures.
# make signoff is release 1.3's (eco/ctx_clear/eco.mk).
.PHONY: signoff signoff-1.2 own-checks
signoff-1.2: views
	@mkdir -p build/signoff
	status=0; \
	scripts/own_checks.sh $(B) > build/signoff/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) > build/signoff/huambo_rbf.log 2>&1 || status=1; \
	grep -vE "^ +(PASS|ok)" build/signoff/huambo_rbf.log | tail -80; \
	wait $$own || status=1; \
	cat build/signoff/own_checks.log; \
	exit $$status

own-checks: $(B)/10_final.gds
	scripts/own_checks.sh $(B)

# Release 1.3 ECO
include eco/ctx_clear/eco.mk

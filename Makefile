SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
BUILD ?= build
FLOW_BUILD := $(BUILD)/flow
SDC ?= constraints/func.sdc

# PHYSICAL FLOW
# The stages run through the OpenROAD flow scripts with the hooks in flow/.
# A stage reruns only when the content of its inputs changes. Each stage
# depends on a hash file, and every generated input, which is rewritten only
# when its content differs. Synthesis and placement read the func SDC and
# the files that it sources, and the later stages read every mode's SDC.
RESULTS := $(FLOW_BUILD)/results/sky130hd/bonham_llr/base
CI_RESULTS := $(FLOW_BUILD)/results/sky130hd/bonham_llr/ci
VIEWS := $(FLOW_BUILD)/views
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES)
REPLACE_IF_CHANGED = if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_INPUTS := $(wildcard constraints/*.sdc)
FUNC_SDC_INPUTS := constraints/func.sdc constraints/common.sdc constraints/video_ports.sdc
SYNTH_INPUTS := design.json $(RTL) $(FUNC_SDC_INPUTS) flow/config.mk flow/synth.mk flow/synth_keep.tcl
FLOORPLAN_INPUTS := flow/floorplan.mk flow/outline.mk flow/wrappers.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/keepout.tcl flow/macros.tcl flow/channels.tcl flow/pdn.tcl
PLACE_INPUTS := flow/place.mk flow/wrappers.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/resize.tcl \
  flow/detail_place.tcl flow/padding.tcl flow/repair.tcl
CTS_INPUTS := flow/cts.mk flow/wrappers.tcl flow/pre_cts.tcl flow/padding.tcl flow/clock_roots.tcl flow/clock_trunk.tcl \
  flow/clock_tree.tcl flow/clock_balance.tcl flow/post_cts.tcl flow/shift_repair.tcl flow/repair.tcl \
  $(SDC_INPUTS)
ROUTE_INPUTS := flow/route.mk flow/padding.tcl flow/repair.tcl flow/global_route.tcl
FINISH_INPUTS := flow/finish.mk
CTS_TRIAL_INPUTS := flow/wrappers.tcl flow/clock_roots.tcl flow/clock_trunk.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/cts_trial.tcl

.PHONY: synth floorplan global-place place cts-trial cts global-route route final gds ci-flow floorplan-check \
  clean-flow FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts-trial: $(FLOW_BUILD)/cts_trial.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# HASH STAMPS
$(FLOW_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@cat $(INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(FLOW_BUILD)/synth.hash: INPUTS = $(SYNTH_INPUTS)
$(FLOW_BUILD)/floorplan.hash: INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_BUILD)/place.hash: INPUTS = $(PLACE_INPUTS)
$(FLOW_BUILD)/cts.hash: INPUTS = $(CTS_INPUTS)
$(FLOW_BUILD)/route.hash: INPUTS = $(ROUTE_INPUTS)
$(FLOW_BUILD)/finish.hash: INPUTS = $(FINISH_INPUTS)
$(FLOW_BUILD)/cts_trial.hash: INPUTS = $(CTS_TRIAL_INPUTS)

# RUN-TIME VIEWS AND SDC
# The SRAM views are copies of the kit's, never committed. The flow copies
# its SDC into the results folder, so it is given a one-line file that
# sources the functional-mode SDC by its full path.
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(VIEWS)/$(SRAM)_TT_1p8V_25C_fast.lib

$(VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.new
	@$(REPLACE_IF_CHANGED)

$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.new
	@$(REPLACE_IF_CHANGED)

$(VIEWS)/$(SRAM)_TT_1p8V_25C_fast.lib: $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
	sed 's/^library *(\(.*\)) *{/library (\1_fast) {/' $< > $@.new
	@$(REPLACE_IF_CHANGED)

$(FLOW_BUILD)/func.sdc: FORCE
	@mkdir -p $(@D)
	@echo "source $(abspath $(SDC))" > $@.new
	@$(REPLACE_IF_CHANGED)

# STAGES
$(RESULTS)/1_synth.odb: $(FLOW_BUILD)/synth.hash $(SRAM_VIEWS) $(FLOW_BUILD)/func.sdc
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_BUILD)/floorplan.hash
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree and the functional repair are the flow's own stage. Shift balance
# and shift hold repair follow in a session of their own.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_BUILD)/cts.hash
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift
	cp $(RESULTS)/4_2_shift.odb $@

# Global routing reports its overflow in congestion.rpt, which decides
# whether detailed routing starts (flow/route.mk).
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW_BUILD)/route.hash
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(FLOW_BUILD)/finish.hash
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

$(FLOW_BUILD)/cts_trial.odb: $(RESULTS)/3_place.odb $(FLOW_BUILD)/cts_trial.hash
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_trial.tcl RUN_LOG_NAME_STEM=4_cts_trial \
	  CTS_TRIAL_ODB=$(CURDIR)/$@

# HAND-OFF VIEWS
# Each view is written in an openroad session of its own. A timing model
# loads one corner only, since with two loaded the fast model takes the slow
# corner's delays. The SDC views are the mode SDCs as read with the tree built.
# The final database and GDS are named here by their full paths, which makes
# them plain files and not the targets of the stage rules, so building the
# views never starts a flow stage. The final database is the ECO stage's
# (below), which make signoff builds first.
HANDOFF := $(FLOW_BUILD)/handoff
ROUTED_ODB := $(RESULTS)/6_final.odb
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_BUILD)/results/sky130hd/bonham_llr/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_BUILD)/reports/sky130hd/bonham_llr/$(ECO_VARIANT)
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
FINAL_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_ODB = $(abspath $(FINAL_ODB))
HANDOFF_GDS = $(abspath $(FINAL_GDS))
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
MODES := func shift capture
CORNER_NAMES := slow fast
VIEW_TOOL := openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/write_views.tcl
HANDOFF_FILES := $(HANDOFF)/bonham_llr.gds $(HANDOFF)/bonham_llr.lef $(HANDOFF)/bonham_llr.v \
  $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/bonham_llr_$(corner).spef $(HANDOFF)/bonham_llr_$(corner).lib) \
  $(foreach mode,$(MODES),$(HANDOFF)/bonham_llr_$(mode).sdc)

.PHONY: views handoff clock-report scan-enable-report signoff
.NOTPARALLEL: signoff
views: $(HANDOFF_FILES)

$(FLOW_BUILD)/views.hash: INPUTS = scripts/write_views.tcl $(SDC_INPUTS)

# The flow's GDS already holds the SRAM layouts, merged from the kit.
$(HANDOFF)/bonham_llr.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bonham_llr.lef: $(HANDOFF_ODB) $(FLOW_BUILD)/views.hash
	@mkdir -p $(@D)
	ODB=$< VIEW=lef OUT=$@ $(VIEW_TOOL)

$(HANDOFF)/bonham_llr.v: $(HANDOFF_ODB) $(FLOW_BUILD)/views.hash
	@mkdir -p $(@D)
	ODB=$< VIEW=netlist OUT=$@ $(VIEW_TOOL)

$(HANDOFF)/bonham_llr_%.spef: $(HANDOFF_ODB) $(FLOW_BUILD)/views.hash
	@mkdir -p $(@D)
	ODB=$< VIEW=spef CORNER=$* OUT=$@ $(VIEW_TOOL)

$(HANDOFF)/bonham_llr_%.lib: $(HANDOFF)/bonham_llr_%.spef $(SRAM_VIEWS)
	ODB=$(HANDOFF_ODB) VIEW=lib CORNER=$* SPEF=$< SRAM_LIB=$(SRAM_LIB) OUT=$@ $(VIEW_TOOL)

$(HANDOFF)/bonham_llr_%.sdc: $(HANDOFF)/bonham_llr_slow.spef $(SRAM_VIEWS)
	ODB=$(HANDOFF_ODB) VIEW=sdc MODE=$* SPEF=$< SRAM_LIB=$(SRAM_LIB) OUT=$@ $(VIEW_TOOL)

# READ-BACK
# Each view is read by the tool that consumes it: the GDS by KLayout, the
# abstract and each timing model by OpenROAD in a one-instance top, and the
# netlist, parasitics and constraints by OpenSTA in every mode at both
# corners. A log is kept only when its check passes. The SDC views name the
# SRAM by the kit's library name, so both corners read the kit-named copy.
READBACK := $(HANDOFF)/readback
PYTHON_EXE ?= python3
TIMING_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CORNER_NAMES),$(READBACK)/timing_$(mode)_$(corner).log))
READBACK_LOGS := $(READBACK)/gds.log $(foreach corner,$(CORNER_NAMES),$(READBACK)/abstract_$(corner).log) \
  $(TIMING_CHECKS)

handoff: $(READBACK_LOGS)

$(READBACK)/gds.log: $(HANDOFF)/bonham_llr.gds $(HANDOFF)/bonham_llr.v scripts/check_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	$(PYTHON_EXE) scripts/check_gds.py $< $(HANDOFF)/bonham_llr.v 2>&1 | tee $@.new
	mv $@.new $@

$(READBACK)/abstract_%.log: $(HANDOFF)/bonham_llr.lef $(HANDOFF)/bonham_llr_%.lib scripts/check_views.tcl \
  tests/handoff/decoder_top.v
	@mkdir -p $(@D)
	@rm -f $@
	CHECK=abstract CORNER=$* HANDOFF=$(HANDOFF) \
	  openroad -no_init -no_splash -exit scripts/check_views.tcl 2>&1 | tee $@.new
	mv $@.new $@

$(TIMING_CHECKS): $(READBACK)/timing_%.log: $(HANDOFF)/bonham_llr.v \
  $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/bonham_llr_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/bonham_llr_$(mode).sdc) $(SRAM_VIEWS) scripts/check_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	CHECK=timing MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) HANDOFF=$(HANDOFF) \
	  SRAM_LIB=$(SRAM_LIB) sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/check_views.tcl 2>&1 | tee $@.new
	mv $@.new $@

# OWN CLOCK REPORT
# Insertion and skew per domain on the routed layout, one session for each
# mode and corner, with that corner's extracted parasitics.
clock-report: $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/bonham_llr_$(corner).spef)
	@mkdir -p $(FLOW_BUILD)/reports
	status=0; \
	for mode in $(MODES); do \
	  for corner in $(CORNER_NAMES); do \
	    ODB=$(FINAL_ODB) SPEF=$(HANDOFF)/bonham_llr_$$corner.spef MODE=$$mode CORNER=$$corner SRAM_LIB=$(SRAM_LIB) \
	      REPORT=$(FLOW_BUILD)/reports/clock_$${mode}_$$corner.rpt \
	      openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# OWN SCAN ENABLE REPORT
# scan_en's setup and hold in shift to every pin that it reaches, at each
# corner with its extracted parasitics.
scan-enable-report: $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/bonham_llr_$(corner).spef)
	@mkdir -p $(FLOW_BUILD)/reports
	status=0; \
	for corner in $(CORNER_NAMES); do \
	  ODB=$(FINAL_ODB) SPEF=$(HANDOFF)/bonham_llr_$$corner.spef CORNER=$$corner SRAM_LIB=$(SRAM_LIB) \
	    REPORT=$(FLOW_BUILD)/reports/scan_enable_$$corner.rpt \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/scan_enable_report.tcl || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# Rebuilds every result from the sources to GDS and the hand-off views, runs
# the design's own checks on the routed layout, and then the sign-off command,
# whose figures go to runs/signoff.csv. Every part runs even when an earlier
# one fails.
signoff: final-eco handoff
	status=0; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-enable-report || status=1; \
	$(MAKE) --no-print-directory floorplan-check PLACED_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory controller-routed || status=1; \
	$(MAKE) --no-print-directory bench-seeds || status=1; \
	signoff run signoff/bonham_llr.toml -D results=$(ECO_RESULTS) -j $(NUM_CORES) --record || status=1; \
	exit $$status

# CHECKS
# ci-flow stops after global placement. It fails on an unconstrained
# endpoint, an SDC object that matches nothing, an illegal macro, an
# unconnected supply pin and on any floorplan or scan target. Its global
# placement is not timing-driven, which keeps the run near ten minutes, so it
# places in a variant of its own. None of its checks depends on timing.
$(CI_RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/place.hash
	@mkdir -p $(@D)
	cp $(addprefix $(RESULTS)/,1_2_yosys.v 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc) $(@D)
	$(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

ci-flow: $(CI_RESULTS)/3_3_place_gp.odb
	status=0; \
	$(ORFS) FLOW_VARIANT=ci run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=3_3_place_gp.odb CHECK_GRID=floorplan || status=1; \
	$(MAKE) --no-print-directory floorplan-check PLACED_ODB=$(CI_RESULTS)/3_3_place_gp.odb || status=1; \
	exit $$status

PLACED_ODB ?= $(RESULTS)/3_place.odb
floorplan-check:
	SYNTH_ODB=$(RESULTS)/1_synth.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) \
	  FLOW_CONFIG="flow/floorplan.mk flow/outline.mk flow/route.mk" RESULTS_DIR=$(RESULTS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)

# SCAN SHIFT
SCAN_ODB ?= $(RESULTS)/3_place.odb

.PHONY: scan-shift
scan-shift:
	tests/scan_shift/run $(SCAN_ODB)

# ROUTED CONTROLLER SIMULATION
# The clock controllers and the trees to the macro clock pins as routed in
# FINAL_ODB, with delays from its extracted parasitics, at each corner.
.PHONY: controller-routed
controller-routed:
	status=0; \
	for corner in $(CORNER_NAMES); do \
	  THREADS=$(NUM_CORES) tests/controller_routed/run $(FINAL_ODB) $$corner || status=1; \
	done; \
	exit $$status

# BENCH SEEDS
# Every bench run of design.json at seeds 1 to BENCH_SEEDS. CI keeps the
# default seed.
BENCH_SEEDS ?= 5

.PHONY: bench-seeds
bench-seeds:
	SEEDS=$(BENCH_SEEDS) JOBS=$(NUM_CORES) tests/bench_seeds/run

# SYNCHRONIZER SKEW
# The register_port, reset_sweep and resets runs with a synchronizer model
# whose first stage may resolve one edge late. It stays out of make ci and
# make signoff while its resets run fails (signoff/pending).
.PHONY: sync-skew
sync-skew:
	JOBS=$(NUM_CORES) tests/sync_skew/run

# ECO
# A change on a routed database (ECO_ODB): slew and capacitance on signal
# nets, and hold, repaired on extracted parasitics and routed again
# incrementally. ECO_ANTENNA_BUFFERS=1 also puts a buffer beside each SRAM pin
# that breaks an antenna rule (run E3 left shorts after it). Each step names a mode and a corner and has an openroad
# session of its own, as sign-off times one corner at a time. A corner's
# parasitics are extracted again only after a step that changed the design.
# A step whose routing keeps a violation is routed again from its saved
# database in a session of its own (flow/eco_reroute.tcl).
# The last database becomes the variant's 6_1_fill.odb, from which the flow's
# own final report and GDS steps run. The netlist and SDC are copied from
# beside ECO_ODB. Every input is a plain file, so no flow stage is rebuilt.
ECO_ODB ?= $(ROUTED_ODB)
# The clock step (clock:slow) comes first. It takes out the tree builder's
# root buffer beside each trunk tap, and puts clkbuf_16 repeaters on clock
# nets whose slew at ss comes near the limit (flow/eco_clock.tcl).
# The balance step (balance:slow) follows and puts delay cells ahead of
# the clock nets whose sinks all arrive more than 0.5 ns ahead of their
# domain's latest sink on the extracted wires (flow/eco.tcl). The slow step
# (func:slow) follows and repairs setup by sizing and pin swaps only, and
# with ECO_SLEW_REPAIR=1 it also gives each driver of a pin over its slew
# limit the next drive strength. The hold steps follow. On run R15 the slow step cleared the one setup miss, but rerouting
# the nine changed nets in read channel B, where global routing had
# overflowed, left 18 met1 shorts; on run R16, whose global routing ended
# with no overflow, its changed nets routed to 0 violations.
ECO_STEPS ?= clock:slow balance:slow func:slow shift:fast capture:fast func:fast
export ECO_SLEW_REPAIR ?= 1
ECO_INPUTS := flow/eco.tcl flow/eco_clock.tcl flow/eco_routing.tcl flow/eco_reroute.tcl flow/clock_balance.tcl flow/global_route.tcl flow/padding.tcl flow/repair.tcl $(SDC_INPUTS)
$(FLOW_BUILD)/eco.hash: INPUTS = $(ECO_INPUTS)

# make signoff takes the ECO stage's result, rebuilt when the routed
# database or the stage's inputs change.
.PHONY: eco final-eco
final-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds $(FLOW_BUILD)/eco.hash
	$(MAKE) --no-print-directory eco

eco: $(SRAM_VIEWS)
	@test -f $(ECO_ODB) || { echo "eco: $(ECO_ODB) not found"; exit 1; }
	@test "$(abspath $(dir $(ECO_ODB)))" != "$(abspath $(ECO_RESULTS))" || { echo "eco: ECO_ODB lies in the ECO variant"; exit 1; }
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/*.spef $(ECO_RESULTS)/eco_*.odb $(ECO_REPORTS)/eco_*_drc.rpt
	cp $(dir $(ECO_ODB))1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	@mkdir -p $(ECO_REPORTS)
	cp $(subst /results/,/reports/,$(dir $(ECO_ODB)))scan_chains.rpt $(ECO_REPORTS)/scan_chains.rpt
	cp $(basename $(ECO_ODB)).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(basename $(ECO_ODB)).sdc $(ECO_RESULTS)/6_final.sdc
	input=$(abspath $(ECO_ODB)); \
	for step in $(ECO_STEPS); do \
	  mode=$${step%:*}; corner=$${step#*:}; \
	  spef=$(abspath $(ECO_RESULTS))/$$(basename $$input .odb)_$$corner.spef; \
	  if [ ! -f $$spef ]; then \
	    ODB=$$input VIEW=spef CORNER=$$corner OUT=$$spef $(VIEW_TOOL) || exit 1; \
	  fi; \
	  output=$(abspath $(ECO_RESULTS))/eco_$${mode}_$$corner.odb; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_$${mode}_$$corner \
	    ECO_MODE=$$mode ECO_CORNER=$$corner ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_SPEF=$$spef \
	  || { test -f $${output%.odb}-failed.odb && \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl \
	      RUN_LOG_NAME_STEM=eco_$${mode}_$${corner}_reroute ECO_MODE=$$mode ECO_CORNER=$$corner \
	      ECO_INPUT=$${output%.odb}-failed.odb ECO_OUTPUT=$$output; } || exit 1; \
	  if [ -f $$output ]; then input=$$output; fi; \
	done; \
	cp $$input $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# LANDING GATE
.PHONY: ci
ci:
	scripts/ci.sh

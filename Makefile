DESIGN     := magelang_scr
BUILD      := build/$(DESIGN)
STAMPS     := $(BUILD)/stamps
LOGS       := $(BUILD)/logs
VIEWS      := $(BUILD)/views
THREADS    := 8
RTL_LIST   := rtl/files.f
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
PERIODS_SDC := constraints/periods.sdc
WINDOW_ROWS ?=

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

include tools/tools.mk

# The file list names one source a word, relative to the checkout or to rtl/.
rtl_words  = $(filter-out +incdir+%,$(shell sed -e 's#//.*##' -e 's/\#.*//' $(RTL_LIST)))
RTL_FILES  = $(foreach word,$(rtl_words),$(if $(wildcard $(word)),$(word),$(dir $(RTL_LIST))$(word)))

# Environment of the layout stages
export RESULTS_DIR   := $(BUILD)
export SDC_FILE      := $(FUNC_SDC)
export SYNTH_NETLIST := $(BUILD)/synth.v
export NUM_CORES     := $(THREADS)

.PHONY: release-layout lef-compare lef-compare-broken pin-file pin-file-broken all synth trial floorplan place cts route eco finish views equiv scan-shift reset-x place-check floorplan-check \
  floorplan-check-broken place-check-broken ir-estimate ir-estimate-broken congestion-map congestion-check congestion-check-broken \
  clock-check own-checks formal formal-broken formal-steady formal-link formal-flush formal-cover formal-words drc-extra signoff ci clean sdc-check model-check FORCE
all: finish views

# STAMPS
# A stage's stamp holds the hashes of its inputs and settings, and is written
# only when they change, so a stage runs again on new content, never on a new
# date alone.
define stamp
$(or $(5),$(STAMPS))/$(1).sha256: FORCE $(4)
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(PERIODS_SDC) tools/synth.tcl
$(eval $(call stamp,synth,$$(SYNTH_INPUTS),rows=$(WINDOW_ROWS)))
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	$(call run_synthesis,$(BUILD)/synth,$@,$(LOGS)/synth.log,$(WINDOW_ROWS))
	@grep -h -e 'FLOW-040' -e 'PROOF-001' $(LOGS)/synth.log

# Trial synthesis at another window height: make trial ROWS=4
trial: $(BUILD)/trial/rows$(ROWS)/synth.v
$(BUILD)/trial/rows%/synth.v: $(SYNTH_INPUTS)
	@mkdir -p $(@D)
	$(call run_synthesis,$(@D),$@,$(@D)/synth.log,$*)
	@grep -h 'FLOW-040' $(@D)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and
# .def under $(BUILD).
FLOOR_INPUTS  = $(BUILD)/synth.v $(FUNC_SDC) $(PERIODS_SDC) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pins_5_0.txt flow/pdn.tcl flow/scan_replace.tcl
PLACE_INPUTS  = $(BUILD)/floorplan.odb $(FUNC_SDC) $(PERIODS_SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl
CTS_INPUTS    = $(BUILD)/place.odb $(FUNC_SDC) $(PERIODS_SDC) flow/setup.tcl flow/cts.tcl flow/clock_clusters.tcl
ROUTE_INPUTS  = $(BUILD)/cts.odb $(FUNC_SDC) $(PERIODS_SDC) flow/setup.tcl flow/route.tcl
ECO_INPUTS    = $(BUILD)/route.odb $(FUNC_SDC) $(PERIODS_SDC) $(SHIFT_SDC) flow/setup.tcl flow/eco.tcl scripts/clock_check.tcl
FINISH_INPUTS = $(BUILD)/eco.odb $(FUNC_SDC) $(PERIODS_SDC) flow/setup.tcl flow/finish.tcl flow/gds_merge.py
VIEWS_INPUTS  = $(BUILD)/final.odb $(FUNC_SDC) $(PERIODS_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(VIEWS_TIMER) flow/setup.tcl flow/views.tcl

$(eval $(call stamp,floorplan,$$(FLOOR_INPUTS),threads=$(THREADS),$(BUILD)/synth.v))
$(eval $(call stamp,place,$$(PLACE_INPUTS),threads=$(THREADS),$(BUILD)/floorplan.odb))
$(eval $(call stamp,cts,$$(CTS_INPUTS),threads=$(THREADS),$(BUILD)/place.odb))
$(eval $(call stamp,route,$$(ROUTE_INPUTS),threads=$(THREADS),$(BUILD)/cts.odb))
$(eval $(call stamp,eco,$$(ECO_INPUTS),threads=$(THREADS),$(BUILD)/route.odb))
$(eval $(call stamp,finish,$$(FINISH_INPUTS),threads=$(THREADS),$(BUILD)/eco.odb))
$(eval $(call stamp,views,$$(VIEWS_INPUTS),threads=$(THREADS),$(BUILD)/final.odb))

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.gds
views: $(VIEWS)/$(DESIGN).lef

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)

$(BUILD)/place.odb: $(STAMPS)/place.sha256
	$(call run_layout,flow/place.tcl,$(LOGS)/place.log)

$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(call run_layout,flow/cts.tcl,$(LOGS)/cts.log)

$(BUILD)/route.odb: $(STAMPS)/route.sha256
	$(call run_layout,flow/route.tcl,$(LOGS)/route.log)

# Timing repair on the extracted routed layout, in two rounds, or the routed database unchanged
$(BUILD)/eco.odb $(BUILD)/eco.def &: $(STAMPS)/eco.sha256
	SHIFT_SDC=$(SHIFT_SDC) ECO_FROM=route ECO_TO=eco_1 $(call run_layout,flow/eco.tcl,$(LOGS)/eco_1.log)
	@grep -h '^ECO' $(LOGS)/eco_1.log
	SHIFT_SDC=$(SHIFT_SDC) ECO_FROM=eco_1 ECO_TO=eco $(call run_layout,flow/eco.tcl,$(LOGS)/eco.log)
	@grep -h '^ECO' $(LOGS)/eco.log

$(BUILD)/final.odb $(BUILD)/final.gds &: $(STAMPS)/finish.sha256
	$(call run_layout,flow/finish.tcl,$(LOGS)/finish.log)

# The placed netlist, for the equivalence run after stitching
$(BUILD)/place.v: $(BUILD)/place.odb flow/netlist.tcl
	STAGE=place $(call run_layout,flow/netlist.tcl,$(LOGS)/place_netlist.log)

# HAND-OFF VIEWS
# LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha256
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	VIEWS_DIR=$(VIEWS) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) VIEWS_TIMER=$(VIEWS_TIMER) \
	  $(call run_layout,flow/views.tcl,$(LOGS)/views.log)
	@grep -h '^VIEWS' $(LOGS)/views_func.log $(LOGS)/views_shift.log

# Each mode's SDC in a plain timer session on the views alone, at both corners, against
# the router's slack on the same layout; SDC_CASE checks one other file instead.
sdc-check: views
	VIEWS_DIR=$(VIEWS) ROUTER_LOGS="$(LOGS)/views_func.log $(LOGS)/views_shift.log" $(if $(SDC_CASE),SDC_CASE=$(SDC_CASE)) \
	  sta -no_init -exit scripts/sdc_check.tcl > $(LOGS)/sdc_check.log 2>&1; \
	  status=$$?; grep -h -e '^SDC' -e ': Warning' -e ': Error' $(LOGS)/sdc_check.log; exit $$status

# The timing model in four placements against the flat block at both corners, by port
# group and clock; MODEL_DIR names another folder of models to check.
model-check: views
	VIEWS_DIR=$(VIEWS) WORK_DIR=$(BUILD)/model_check $(if $(MODEL_DIR),MODEL_DIR=$(MODEL_DIR)) \
	  sta -no_init -exit scripts/model_check.tcl > $(LOGS)/model_check.log 2>&1; \
	  status=$$?; grep -h -e 'MODEL' -e 'Error' $(LOGS)/model_check.log; exit $$status

# EQUIVALENCE
# A netlist of the build against the RTL, with scan held off: the synthesized
# one unless EQUIV_NETLIST names another under $(BUILD), such as place.v.
EQUIV_NETLIST ?= synth.v
$(eval $(call stamp,equiv,$(BUILD)/$(EQUIV_NETLIST) $(BUILD)/synth.v $$(RTL_LIST) $$(RTL_FILES) tools/equiv_job.tcl,rows=$(WINDOW_ROWS),$(BUILD)/$(EQUIV_NETLIST) $(BUILD)/synth.v))
equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/passed: $(STAMPS)/equiv.sha256
	$(call run_equivalence,$(EQUIV_NETLIST))
	touch $@

# SCAN SHIFT
# Every chain of the placed netlist carries a random pattern through unchanged,
# with its length taken from the stitching's chain list.
SCAN_DIR = $(BUILD)/scan
SCAN_NETLIST ?= place.v
$(eval $(call stamp,scan,$(BUILD)/$(SCAN_NETLIST) $(BUILD)/scan_chains.txt tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v,,$(BUILD)/$(SCAN_NETLIST)))
scan-shift: $(SCAN_DIR)/passed
$(SCAN_DIR)/passed: $(STAMPS)/scan.sha256
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call run_scan_shift,$(BUILD)/$(SCAN_NETLIST),$(BUILD)/scan_chains.txt,$(SCAN_DIR))
	touch $@

# FOUR-STATE RESET
# No control output is unknown after each reset, on the RTL and on the final netlist.
RESET_X_INPUTS = tests/xreset/reset_x_tb.sv tests/scan/sg13g2_slgcp_1.v
reset-x: $(BUILD)/reset_x/rtl.passed $(BUILD)/reset_x/final.passed
$(BUILD)/reset_x/rtl.passed: $(RTL_LIST) $(RTL_FILES) $(RESET_X_INPUTS)
	rm -rf $(BUILD)/reset_x/rtl && mkdir -p $(BUILD)/reset_x/rtl
	$(call run_reset_x,-f $(RTL_LIST),$(BUILD)/reset_x/rtl)
	touch $@
$(BUILD)/reset_x/final.passed: $(BUILD)/final.odb $(RESET_X_INPUTS)
	rm -rf $(BUILD)/reset_x/final && mkdir -p $(BUILD)/reset_x/final
	$(call run_reset_x,$(BUILD)/final.v,$(BUILD)/reset_x/final)
	touch $@

# LAYOUT CHECKS
# Placement: no unconstrained endpoint, no constraint that matches nothing, legal
# macros and every supply pin on its net, in both modes; then the floorplan and
# scan targets.
place-check: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def SDC=$(FUNC_SDC) openroad -no_init -exit scripts/place_check.tcl > $(LOGS)/place_check.func.log 2>&1 \
	  || { grep -e FAIL -e '^Warning' $(LOGS)/place_check.func.log | head -40; exit 1; }
	DEF=$(BUILD)/place.def SDC=$(SHIFT_SDC) openroad -no_init -exit scripts/place_check.tcl > $(LOGS)/place_check.shift.log 2>&1 \
	  || { grep -e FAIL -e '^Warning' $(LOGS)/place_check.shift.log | head -40; exit 1; }
	@grep -h -e 'macro supply pins' -e 'PLACE CHECK' $(LOGS)/place_check.func.log $(LOGS)/place_check.shift.log

# The placement check fed a HIST macro moved east by the 8.84 um between its VSS!
# and VDD! straps after the grid was built, which must fail on its supply pins.
BROKEN_MACRO = u_hist_path.g_rmw\[2\].u_rmw.u_sram.u_lo.u_macro
place-check-broken: $(BUILD)/place.odb
	rm -rf $(BROKEN_DIR)/place && mkdir -p $(BROKEN_DIR)/place
	python3 tests/cases/macro_supply_faults.py $(BUILD)/place.def $(BROKEN_DIR)/place/moved.def moved '$(BROKEN_MACRO)'
	DEF=$(BROKEN_DIR)/place/moved.def SDC=$(FUNC_SDC) openroad -no_init -exit scripts/place_check.tcl \
	  > $(BROKEN_DIR)/place/moved.log 2>&1 && { echo "PLACE CHECK NOT CAUGHT: macro moved off its grid"; exit 1; }; \
	  grep -h -e FAIL -e 'macro supply pins' $(BROKEN_DIR)/place/moved.log
	test $$(grep -c -F 'FAIL macro supply pin $(BROKEN_MACRO)/V' $(BROKEN_DIR)/place/moved.log) -eq 3
	@echo "PLACE CHECK BROKEN: the moved macro fails on its supply pins"

floorplan-check: $(BUILD)/place.odb
	DEF=$(BUILD)/place.def FLOORPLAN_DEF=$(BUILD)/floorplan.def openroad -no_init -exit scripts/floorplan_check.tcl \
	  > $(LOGS)/floorplan_check.log 2>&1 || { grep FAIL $(LOGS)/floorplan_check.log; exit 1; }
	@grep -h -e 'fixed outline' -e 'utilization' -e 'CHECK' $(LOGS)/floorplan_check.log

# The floorplan check fed a die grown to the east, which must fail on the outline
# alone, and a floorplan whose scan flops all take drive 2, which must fail on the
# starting utilization alone.
floorplan-check-broken: $(BUILD)/place.odb
	rm -rf $(BROKEN_DIR)/floorplan && mkdir -p $(BROKEN_DIR)/floorplan
	python3 tests/cases/floorplan_off_target.py $(BUILD)/floorplan.def $(BROKEN_DIR)/floorplan/die_floorplan.def die
	python3 tests/cases/floorplan_off_target.py $(BUILD)/place.def $(BROKEN_DIR)/floorplan/die_place.def die
	python3 tests/cases/floorplan_off_target.py $(BUILD)/floorplan.def $(BROKEN_DIR)/floorplan/flops_floorplan.def flops
	DEF=$(BROKEN_DIR)/floorplan/die_place.def FLOORPLAN_DEF=$(BROKEN_DIR)/floorplan/die_floorplan.def \
	  openroad -no_init -exit scripts/floorplan_check.tcl > $(BROKEN_DIR)/floorplan/die.log 2>&1 \
	  && { echo "FLOORPLAN CHECK NOT CAUGHT: die grown"; exit 1; }; grep -h FAIL $(BROKEN_DIR)/floorplan/die.log
	DEF=$(BUILD)/place.def FLOORPLAN_DEF=$(BROKEN_DIR)/floorplan/flops_floorplan.def \
	  openroad -no_init -exit scripts/floorplan_check.tcl > $(BROKEN_DIR)/floorplan/flops.log 2>&1 \
	  && { echo "FLOORPLAN CHECK NOT CAUGHT: flops at drive 2"; exit 1; }; grep -h FAIL $(BROKEN_DIR)/floorplan/flops.log
	grep -q '^FAIL floorplan die 2461.92 x 1761.48 um at 0.00 0.00, the fixed outline has 2451.84 x 1761.48' $(BROKEN_DIR)/floorplan/die.log
	grep -q '^FAIL placement die 2461.92 x 1761.48 um' $(BROKEN_DIR)/floorplan/die.log
	! grep -q -e '^FAIL starting utilization' -e '^FAIL .* core ' $(BROKEN_DIR)/floorplan/die.log
	grep -q '^FAIL starting utilization 53\.[5-9][0-9] %, target 53.0 +- 0.5 %' $(BROKEN_DIR)/floorplan/flops.log
	test $$(grep -c '^FAIL' $(BROKEN_DIR)/floorplan/flops.log) -eq 1
	@echo "FLOORPLAN CHECK BROKEN: both copies fail as they must"

# Skew and insertion of every domain at both corners and in both modes, and in
# func mode each HIST macro's clock lead and the events' reset margins.
clock-check: $(BUILD)/final.odb
	DEF=$(BUILD)/final.def openroad -no_init -exit scripts/clock_check.tcl > $(LOGS)/clock_check.log 2>&1; \
	  status=$$?; grep -e '^CLOCK' -e '^AIM' -e '^LEAD' -e '^RESET' -e '^CHECK' -e '^\[ERROR' -e '^Error' $(LOGS)/clock_check.log; exit $$status

# Static IR drop of each rail on the final layout against the limits' figure, with
# every macro supply pin in the solution. IR_CORNER, IR_RES, IR_SOURCES and
# IR_ACTIVITY choose the conditions (scripts/ir_estimate.tcl).
IR_DIR ?= $(BUILD)/ir
ir-estimate: $(BUILD)/final.odb
	IR_DEF=$(BUILD)/final.def IR_OUT=$(IR_DIR) IR_SPEF=$(BUILD)/eco.spef openroad -no_splash -no_init -threads $(THREADS) \
	  -exit scripts/ir_estimate.tcl > $(LOGS)/ir_estimate.log 2>&1; \
	  status=$$?; grep -h -e '^IR' -e '^MACROS' -e '^Error' $(LOGS)/ir_estimate.log; exit $$status

# The same on a copy of the final layout whose VDDARRAY! pins are left off VDD,
# which the solver takes without a word, so every macro must be missed.
ir-estimate-broken: $(BUILD)/final.odb
	rm -rf $(BROKEN_DIR)/ir && mkdir -p $(BROKEN_DIR)/ir
	python3 tests/cases/macro_supply_faults.py $(BUILD)/final.def $(BROKEN_DIR)/ir/unjoined.def unjoined
	IR_DEF=$(BROKEN_DIR)/ir/unjoined.def IR_OUT=$(BROKEN_DIR)/ir IR_SPEF=$(BUILD)/eco.spef openroad -no_splash -no_init \
	  -threads $(THREADS) -exit scripts/ir_estimate.tcl > $(BROKEN_DIR)/ir/unjoined.log 2>&1 \
	  && { echo "IR ESTIMATE NOT CAUGHT: VDDARRAY! left off VDD"; exit 1; }; grep -h -e '^IR' $(BROKEN_DIR)/ir/unjoined.log
	test $$(grep -c '^IR VDD: macro supply pin .*/VDDARRAY! is not in the solution$$' $(BROKEN_DIR)/ir/unjoined.log) -eq 12
	@echo "IR ESTIMATE BROKEN: the twelve VDDARRAY! pins are missed"

# GLOBAL ROUTE CONGESTION
# A global route of the clock tree stage's layout with the routing stage's layers
# and adjustments, and the usage of every GCell by region: the channels, the gap
# between the stacks and the rows inside its halos. CONGESTION_PICTURE names the
# picture for runs/.
CONGESTION_DIR ?= $(BUILD)/congestion
CONGESTION_PICTURE ?= $(CONGESTION_DIR)/congestion.png
CONGESTION_STAGE ?= cts
congestion-map: $(BUILD)/$(CONGESTION_STAGE).odb
	CONGESTION_DIR=$(CONGESTION_DIR) CONGESTION_STAGE=$(CONGESTION_STAGE) $(call run_layout,scripts/congestion_map.tcl,$(LOGS)/congestion_map.log)
	@grep -h '^CONGESTION' $(LOGS)/congestion_map.log
	python3 scripts/congestion_map.py $(CONGESTION_DIR) --png $(CONGESTION_PICTURE)

# GCells at 100 % in each channel at the tree stage, at most half of release
# 4.0's (94, 134 and 138 on its release layout). The broken run holds 4.0's own
# tree-stage layout to the same bounds, which it must fail.
CONGESTION_BOUNDS := --bound "HIST channel, bank 0=47" --bound "HIST channel, bank 1=67" --bound "PROF channel=69"
congestion-check: $(BUILD)/cts.odb
	$(MAKE) congestion-map CONGESTION_STAGE=cts CONGESTION_DIR=$(BUILD)/congestion_check
	python3 scripts/congestion_map.py $(BUILD)/congestion_check $(CONGESTION_BOUNDS) | grep '^CONGESTION'

congestion-check-broken: release-layout
	$(MAKE) -C $(REF_DIR) congestion-map THREADS=$(THREADS) > $(REF_DIR).congestion.log 2>&1 || { tail -5 $(REF_DIR).congestion.log; exit 1; }
	! python3 scripts/congestion_map.py $(REF_BUILD)/congestion $(CONGESTION_BOUNDS) > $(REF_DIR).congestion_check.log
	grep '^CONGESTION CHECK' $(REF_DIR).congestion_check.log
	grep -q '^CONGESTION CHECK FAILED: 3 of 3' $(REF_DIR).congestion_check.log

own-checks: reset-x floorplan-check clock-check spare-inventory
	$(MAKE) scan-shift SCAN_NETLIST=final.v

# FORMAL LINK CHECK
# The readout FIFO's link protocol under free clocks, resets, stops and synchronizer
# resolution: the flush and link rules, the word rules without later resets, the word
# rules with resets free in three groups (flags, pointers, entries), and the
# reachability covers, each decided on its own. formal-words runs the word rules with
# resets free as one abc pdr problem, which has not converged in its 30 minutes, so it
# stays outside make formal. Outside CI (about 11 minutes, or 6 with make -j4).
FORMAL_DIR = build/formal
FORMAL_TASKS = formal-steady formal-link formal-flush formal-cover formal-words_flags formal-words_pointers \
  formal-words_entries formal-cover_reset
.PHONY: $(FORMAL_TASKS)
formal: $(FORMAL_TASKS)
$(FORMAL_TASKS) formal-words: formal-%:
	@mkdir -p $(FORMAL_DIR)
	cd formal && sby -f -d ../$(FORMAL_DIR)/$* scr_ro_fifo.sby $* > ../$(FORMAL_DIR)/$*.log 2>&1; \
	  status=$$?; grep -e 'summary:' -e 'DONE' ../$(FORMAL_DIR)/$*.log; exit $$status

# Each broken copy must end with a counterexample (sby status 2 and a failed assertion).
define broken_copy
rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
cp rtl/scr_ro_fifo.sv $(FORMAL_DIR)/$(1)/scr_ro_fifo.sv
patch -p1 -d $(FORMAL_DIR)/$(1) < tests/cases/formal/$(2).patch
endef

define broken_task
cd formal && sby -f -d ../$(FORMAL_DIR)/$(1) scr_ro_fifo.sby $(1) > ../$(FORMAL_DIR)/$(1).log 2>&1; \
  status=$$?; grep -e 'summary:' -e 'DONE' ../$(FORMAL_DIR)/$(1).log; test $$status -eq 2
grep -q 'failed assertion' $(FORMAL_DIR)/$(1).log
endef

formal-broken:
	$(call broken_copy,broken,read_link_without_confirm)
	$(call broken_task,broken_prove)
	$(call broken_task,broken_flags)
	$(call broken_copy,overfull,push_without_full)
	$(call broken_task,broken_steady)
	$(call broken_task,broken_pointers)
	$(call broken_copy,unflushed,read_pointer_without_flush)
	$(call broken_task,broken_reset)

# FORMAL CHECKS OF THE ACCESS SKIPS
# Every skipped HIST clear and PROF write-back would have written the value that
# its word holds; each witness must reach a skip, and each broken copy must fail.
define skip_task
cd formal && sby -f -d ../$(FORMAL_DIR)/$(1)_run_$(2) scr_$(1).sby $(2) > ../$(FORMAL_DIR)/$(1)_run_$(2).log 2>&1; \
  status=$$?; grep -e 'summary:' -e 'DONE' ../$(FORMAL_DIR)/$(1)_run_$(2).log; test $$status -eq $(3)
endef
define skip_broken
rm -rf $(FORMAL_DIR)/$(1)_$(2) && mkdir -p $(FORMAL_DIR)/$(1)_$(2)
cp rtl/$(3).sv $(FORMAL_DIR)/$(1)_$(2)/$(3).sv
patch -p1 -d $(FORMAL_DIR)/$(1)_$(2) < tests/cases/formal/$(4).patch
$(call skip_task,$(1),$(2),2)
grep -q 'failed assertion' $(FORMAL_DIR)/$(1)_run_$(2).log
endef
.PHONY: formal-skips formal-skips-broken
formal-skips:
	@mkdir -p $(FORMAL_DIR)
	$(call skip_task,hist_clear,unit0,0)
	$(call skip_task,hist_clear,unit1,0)
	$(call skip_task,hist_clear,unit2,0)
	$(call skip_task,hist_clear,unit3,0)
	$(call skip_task,hist_clear,after_clear,0)
	$(call skip_task,hist_clear,witness_read_out,2)
	grep -q 'failed assertion.*witness_counted_word_read_out' $(FORMAL_DIR)/hist_clear_run_witness_read_out.log
	$(call skip_task,hist_clear,witness_upper,2)
	grep -q 'failed assertion.*witness_upper_half_counted' $(FORMAL_DIR)/hist_clear_run_witness_upper.log
	$(call skip_task,prof_skip,lane,0)
	$(call skip_task,prof_skip,lane_search,0)
	$(call skip_task,prof_skip,witness_skip,2)
	grep -q 'failed assertion.*witness_skipped_write_back' $(FORMAL_DIR)/prof_skip_run_witness_skip.log
formal-skips-broken:
	@mkdir -p $(FORMAL_DIR)
	$(call skip_broken,hist_clear,low_half,scr_hist_readout,hist_clear_low_half_only)
	$(call skip_broken,hist_clear,one_stage_early,scr_hist_readout,hist_clear_test_one_stage_early)
	$(call skip_broken,prof_skip,three_rows,scr_trk_prof_lane,prof_skip_three_rows)
	$(call skip_broken,prof_skip,last_write,scr_trk_prof_lane,prof_skip_against_last_write)

# TRACKER LANE AGAINST RELEASE 2.2
LANE_REF_COMMIT := c5e5559af4929c5891da6a3db9ee50bd25ab78ec
# The lane of the release commit is taken at run time and proved equal to rtl/'s, with the macro
# wrapper and the clock gate compared at their pins. A run passes only on a zero exit with the proof's
# status line. The broken copy drops the saturation case of the write-back decision and must end with
# unproven cells, not with a read error.
LANE_EQUIV_DIR = $(FORMAL_DIR)/lane_equiv

define lane_equiv_copy
rm -rf $(LANE_EQUIV_DIR)/$(1) && mkdir -p $(LANE_EQUIV_DIR)/$(1)
git show $(LANE_REF_COMMIT):rtl/scr_trk_prof_lane.sv > $(LANE_EQUIV_DIR)/$(1)/lane_old.sv
cp formal/scr_lane_equiv.ys formal/scr_lane_equiv_stubs.sv $(LANE_EQUIV_DIR)/$(1)/
endef

define lane_equiv_task
cd $(LANE_EQUIV_DIR)/$(1) && yosys -q -l equiv.log -s scr_lane_equiv.ys; \
  status=$$?; grep -e '^Found [0-9]* .equiv cells in equiv:' -e 'unproven .equiv cells in' \
  -e 'successfully proven' equiv.log; echo "exit $$status"; test $$status $(2) 0
endef

.PHONY: lane-equiv lane-equiv-broken
lane-equiv:
	$(call lane_equiv_copy,rtl)
	cp rtl/scr_trk_prof_lane.sv $(LANE_EQUIV_DIR)/rtl/lane_new.sv
	$(call lane_equiv_task,rtl,-eq)
	grep -q '^Found [1-9][0-9]* .equiv cells in equiv:' $(LANE_EQUIV_DIR)/rtl/equiv.log
	grep -q 'Equivalence successfully proven!' $(LANE_EQUIV_DIR)/rtl/equiv.log

lane-equiv-broken:
	$(call lane_equiv_copy,saturation)
	patch -s -o - rtl/scr_trk_prof_lane.sv < tests/cases/formal/lane_row_changed_without_saturation.patch \
	  > $(LANE_EQUIV_DIR)/saturation/lane_new.sv
	$(call lane_equiv_task,saturation,-ne)
	grep -q "Found [1-9][0-9]* unproven .equiv cells in 'equiv_status -assert'" $(LANE_EQUIV_DIR)/saturation/equiv.log

# RELEASE 4.0 LAYOUT
# Sign-off holds ports and pin order against the final layout of release 4.0,
# which 5.0 takes into a larger outline. It is built with its views from the
# release commit in a folder of its own and must come out as released.
REF_COMMIT := d51c2197099cc95365c89dbd49b9e2de9f54b97c
REF_DEF_SHA := 87b0c65f5ff6ddd96332d39ea1550b5441a45899d14e9db84920b3b846af55e8
REF_DIR := build/release_4_0
REF_BUILD := $(REF_DIR)/build/$(DESIGN)
release-layout: $(REF_DIR)/passed
$(REF_DIR)/passed:
	rm -rf $(REF_DIR) && mkdir -p $(REF_DIR)
	git archive $(REF_COMMIT) | tar -x -C $(REF_DIR)
	$(MAKE) -C $(REF_DIR) finish views THREADS=8 > $(REF_DIR).log 2>&1 || { tail -20 $(REF_DIR).log; exit 1; }
	echo "$(REF_DEF_SHA)  $(REF_BUILD)/final.def" | sha256sum -c
	touch $@

# The abstract's outline and pins against release 4.0's; LEF_REFERENCE names
# another abstract.
LEF_REFERENCE ?= $(REF_BUILD)/views/$(DESIGN).lef
lef-compare: views $(if $(filter $(REF_DIR)/%,$(LEF_REFERENCE)),release-layout)
	python3 scripts/lef_compare.py --moved $(LEF_REFERENCE) $(VIEWS)/$(DESIGN).lef

# The same comparison on a copy of the abstract with two ro_ pins exchanged,
# which must fail on the south edge's order.
lef-compare-broken: views $(if $(filter $(REF_DIR)/%,$(LEF_REFERENCE)),release-layout)
	mkdir -p $(BROKEN_DIR)/lef
	python3 tests/cases/lef_pins_swapped.py $(VIEWS)/$(DESIGN).lef $(BROKEN_DIR)/lef/swapped.lef 'ro_tdata[0]' 'ro_tdata[10]'
	! python3 scripts/lef_compare.py --moved $(LEF_REFERENCE) $(BROKEN_DIR)/lef/swapped.lef > $(BROKEN_DIR)/lef/swapped.log 2>&1
	grep -q '^LEF COMPARE FAIL south edge: order differs' $(BROKEN_DIR)/lef/swapped.log
	@echo "LEF COMPARE BROKEN: the abstract with two ro_ pins exchanged fails on the south edge's order"

# PIN FILE
# flow/pins_5_0.txt is generated from the pins of releases 1.1 to 4.0 for the
# 5.0 die; the committed file must equal the generator's output.
PIN_ARGS := flow/pins_1_1.txt --die 2451.84 1761.48 --keep clk_hist --source-note " (the pins of releases 1.1 to 4.0)"
PIN_FILE_UNDER_TEST ?= flow/pins_5_0.txt
pin-file:
	mkdir -p $(BUILD)/pin_file
	python3 scripts/pin_positions.py $(PIN_ARGS) $(BUILD)/pin_file/pins.txt
	cmp $(BUILD)/pin_file/pins.txt $(PIN_FILE_UNDER_TEST)
	@echo "PIN FILE $(PIN_FILE_UNDER_TEST) equals its generator's output"

pin-file-broken:
	mkdir -p $(BUILD)/pin_file
	sed 's/^clk_ro Metal2 \([0-9]*\)/clk_ro Metal2 1\1/' flow/pins_5_0.txt > $(BUILD)/pin_file/edited.txt
	! $(MAKE) -s pin-file PIN_FILE_UNDER_TEST=$(BUILD)/pin_file/edited.txt
	@echo "PIN FILE BROKEN: a pin file with clk_ro moved fails, as it must"

# SIGN-OFF
# SIGNOFF_ARGS passes options such as --record or --release. The spares' share of
# the run's power follows, from its instance report.
SIGNOFF_ARGS ?=
signoff: finish views equiv release-layout
	$(MAKE) own-checks
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS)
	$(MAKE) spare-power

# DRC WITH THE KIT'S EXTRA RULES
# The sign-off configuration leaves the extra rules out, as a release of this
# size does. This run takes them in, on the final GDS, outside CI (over an hour).
DRC_EXTRA_DIR = build/drc_extra
drc-extra: finish
	@mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN).toml > $(DRC_EXTRA_DIR)/$(DESIGN).toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(DESIGN).toml
	signoff run $(DRC_EXTRA_DIR)/$(DESIGN).toml --only drc -j 4 --out $(DRC_EXTRA_DIR)/run

# CONTINUOUS INTEGRATION
# Lock, design, bench, coverage and mutants on the RTL, the flow through global
# placement with its checks (spare cells, their branches and their distance among
# them), scan shift through every chain of the placed netlist, the placed netlist
# against the RTL, and the early sign-off on the placed layout.
CI_DIR = build/ci
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	$(MAKE) pin-file pin-file-broken
	$(MAKE) place place-check floorplan-check spare-inventory SPARE_DEF=$(BUILD)/place.def
	$(MAKE) scan-shift
	$(MAKE) equiv EQUIV_NETLIST=place.v
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def --out $(CI_DIR)/early

clean:
	rm -rf $(BUILD)

FORCE:

# STRICT ANTENNA DECK
# A copy of the kit's antenna deck that never sets its diode flag and clears a
# layer's ratio where a diode joins the net, so that every net is held to the limit
# of 200 and not to the diode limit. KLayout extracts the nets with all layers'
# connections, so a diode joined only through a higher metal still clears the
# layers below, as in the kit's deck. Any marker fails. One thread, about ten
# minutes.
ANTENNA_DECKS       = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_DIR ?= build/antenna_strict
ANTENNA_STRICT_GDS ?= $(BUILD)/final.gds
ANTENNA_STRICT_TOP ?= $(DESIGN)
.PHONY: antenna-strict spare-inventory
antenna-strict:
	@test -s $(ANTENNA_STRICT_GDS) || { echo "ANTENNA STRICT FAILED: no GDS $(ANTENNA_STRICT_GDS)"; exit 1; }
	rm -rf $(ANTENNA_STRICT_DIR) && mkdir -p $(ANTENNA_STRICT_DIR)
	sed -e "s|^ *script_dir = File.*|script_dir = '$(ANTENNA_DECKS)'|" \
	  -e "s|put('has_diode', area(d) > 0.16 ? 1 : 0)|put('has_diode', 0)|" \
	  -e 's|{ var => eval|{ "d" => diode, var => eval|' \
	  -e "s|put('#{ratio_name}', area(#{var}) / area)|put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)|" \
	  $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT_DIR)/strict.drc
	@test $$(grep -c -e "^script_dir = '" -e "put('has_diode', 0)" -e '"d" => diode, var' -e 'area(d) > 0.16 ? 0 : area' \
	  $(ANTENNA_STRICT_DIR)/strict.drc) -eq 4 || { echo "ANTENNA STRICT FAILED: the kit's deck no longer takes the edit"; exit 1; }
	klayout -b -r $(abspath $(ANTENNA_STRICT_DIR))/strict.drc -rd input=$(abspath $(ANTENNA_STRICT_GDS)) \
	  -rd topcell=$(ANTENNA_STRICT_TOP) -rd report=$(abspath $(ANTENNA_STRICT_DIR))/antenna.lyrdb -rd threads=1 \
	  -rd log=$(abspath $(ANTENNA_STRICT_DIR))/deck.log > $(ANTENNA_STRICT_DIR)/run.log 2>&1
	@grep -q 'Executing rule Ant.i' $(ANTENNA_STRICT_DIR)/deck.log && test -s $(ANTENNA_STRICT_DIR)/antenna.lyrdb \
	  || { tail -5 $(ANTENNA_STRICT_DIR)/run.log; echo "ANTENNA STRICT FAILED: the deck did not finish"; exit 1; }
	@grep -o "<category>'[^']*'</category>" $(ANTENNA_STRICT_DIR)/antenna.lyrdb | sort | uniq -c
	@markers=$$(grep -c '<item>' $(ANTENNA_STRICT_DIR)/antenna.lyrdb); \
	  if [ $$markers -eq 0 ]; then echo "ANTENNA STRICT PASSED: 0 markers on $(ANTENNA_STRICT_GDS)"; \
	  else echo "ANTENNA STRICT FAILED: $$markers markers on $(ANTENNA_STRICT_GDS), in $(ANTENNA_STRICT_DIR)/antenna.lyrdb"; exit 1; fi

# SPARES
# Every spare flop on a gated branch of its own domain, and the clk_ahb spares by
# the register unit.
SPARE_DEF ?= $(BUILD)/final.def
spare-inventory:
	python3 scripts/spare_inventory.py $(SPARE_DEF) > $(LOGS)/spare_inventory.log 2>&1; \
	  status=$$?; cat $(LOGS)/spare_inventory.log; exit $$status

# BENCH AT TRIAL PERIODS
# Every run of design.json and of the extra benches at 103/75/50 and 125/90/50 MHz,
# the workload over 40 frames. Outside sign-off, which takes today's periods.
TRIAL_DIR ?= build/bench_trial
.PHONY: bench-trial
bench-trial:
	$(MAKE) --no-print-directory -f tools/sim.mk bench-trial TRIAL_DIR=$(TRIAL_DIR) THREADS=$(THREADS)

# TRACKER LANE NETLIST AGAINST RELEASE 2.2
# The lane synthesized alone against 2.2's lane by the equivalence tool, which
# takes only a netlist as the design under test; the broken copy must be found
# not equivalent (exit status 1).
LANE_NETLIST_DIR = $(FORMAL_DIR)/lane_netlist
.PHONY: lane-equiv-netlist lane-equiv-netlist-broken
lane-equiv-netlist:
	rm -rf $(LANE_NETLIST_DIR)/rtl && mkdir -p $(LANE_NETLIST_DIR)/rtl/in
	git show $(LANE_REF_COMMIT):rtl/scr_trk_prof_lane.sv > $(LANE_NETLIST_DIR)/rtl/lane_2_2.sv
	$(call run_lane_equivalence,$(LANE_NETLIST_DIR)/rtl,$(LANE_NETLIST_DIR)/rtl/lane_2_2.sv,rtl/scr_trk_prof_lane.sv)

lane-equiv-netlist-broken:
	rm -rf $(LANE_NETLIST_DIR)/saturation && mkdir -p $(LANE_NETLIST_DIR)/saturation/in
	git show $(LANE_REF_COMMIT):rtl/scr_trk_prof_lane.sv > $(LANE_NETLIST_DIR)/saturation/lane_2_2.sv
	patch -s -o - rtl/scr_trk_prof_lane.sv < tests/cases/formal/lane_row_changed_without_saturation.patch \
	  > $(LANE_NETLIST_DIR)/saturation/lane_broken.sv
	$(MAKE) --no-print-directory lane-netlist-run LANE_RUN=saturation && { echo "LANE NETLIST NOT CAUGHT"; exit 1; }; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LANE_NETLIST_DIR)/saturation/run.log
	@echo "LANE NETLIST BROKEN: the copy without the saturation case is not equivalent"

.PHONY: lane-netlist-run
lane-netlist-run:
	$(call run_lane_equivalence,$(LANE_NETLIST_DIR)/$(LANE_RUN),$(LANE_NETLIST_DIR)/$(LANE_RUN)/lane_2_2.sv,$(LANE_NETLIST_DIR)/$(LANE_RUN)/lane_broken.sv)

# HOLD CELLS AT THE SRAM INPUTS
# Delay cells and hold buffers in front of each SRAM input pin, by macro class and
# for each HIST macro, and the fast corner's hold at the HIST macro inputs;
# HOLD_DEF names another layout.
HOLD_DEF ?= $(BUILD)/final.def
.PHONY: macro-hold-cells
macro-hold-cells:
	DEF=$(HOLD_DEF) openroad -no_init -exit scripts/macro_hold_cells.tcl > $(LOGS)/macro_hold_cells.log 2>&1; \
	  status=$$?; grep -h -e '^HOLD' -e '^Error' $(LOGS)/macro_hold_cells.log; exit $$status

# TRIAL AT PLACEMENT
# The placed layout after the setup repair that the tree stage makes, for reading
# the worst paths by class before the tree is built.
.PHONY: place-trial
place-trial: $(BUILD)/place.odb
	$(call run_layout,flow/place_trial.tcl,$(LOGS)/place_trial.log)
	@grep -h -e '^worst slack' -e '^tns' $(LOGS)/place_trial.log

# SPEED GRADE SCOPING
# The routed layout at today's periods (clk_hist 125 MHz, clk_ro 90 MHz), at 133 MHz
# with clk_ro at 100 MHz for the next grade and at release 3.0's 120/90 MHz, each
# corner in a session of its own, outside sign-off. Negative slack is a result here:
# the target fails only when a session, a period or a class of paths can't be timed.
# SCOPING_SDC times another constraint file.
SCOPING_DIR ?= $(BUILD)/speed_scoping
.PHONY: speed-scoping
speed-scoping: views
	@mkdir -p $(SCOPING_DIR) $(LOGS)
	SCOPING_DIR=$(SCOPING_DIR) DEF=$(BUILD)/final.def SPEF_DIR=$(VIEWS) $(if $(SCOPING_SDC),SCOPING_SDC=$(SCOPING_SDC)) \
	  openroad -no_init -exit scripts/speed_scoping.tcl > $(LOGS)/speed_scoping.log 2>&1; \
	  status=$$?; grep -h -e '^SCOPING' -e '^SPEED SCOPING' $(LOGS)/speed_scoping.log; exit $$status

# The placed layout read by class at today's periods, with wires estimated from
# placement and ideal clocks, before the tree is built.
PLACE_CLASSES_DIR ?= $(BUILD)/place_classes
.PHONY: place-classes
PLACE_CLASSES_DEF ?= $(BUILD)/place_trial.def
place-classes: place-trial
	@mkdir -p $(PLACE_CLASSES_DIR) $(LOGS)
	SCOPING_DIR=$(PLACE_CLASSES_DIR) DEF=$(PLACE_CLASSES_DEF) SCOPING_GRADES=125 $(if $(SCOPING_SDC),SCOPING_SDC=$(SCOPING_SDC)) \
	  openroad -no_init -exit scripts/speed_scoping.tcl > $(LOGS)/place_classes.log 2>&1; \
	  status=$$?; grep -h -e '^SCOPING' -e '^SPEED SCOPING' $(LOGS)/place_classes.log; exit $$status

# PICTURES
# The final layout, 640 pixels wide in 32 colours, and the spare map, for runs/.
PICTURE ?= runs/layout_5_0r.png
SPARE_PICTURE ?= runs/spares_5_0r.png
.PHONY: pictures
pictures: finish
	GDS=$(abspath $(BUILD)/final.gds) PNG=$(abspath $(PICTURE)) klayout -zz -r scripts/layout_picture.py
	magick $(PICTURE).full.png -resize 640x -colors 32 PNG8:$(PICTURE)
	rm $(PICTURE).full.png
	python3 scripts/spare_map.py $(BUILD)/final.def --png $(SPARE_PICTURE)

# CARRIED-OVER CHECKS
-include tests/bench/review.mk
-include tests/hist_org/hist_org.mk

# RELEASE 2.2 OWN CHECKS
# The spares' share of a sign-off run's power (the spare cells, the spare clock
# gates with their enables and ties, and the clock cells that serve only them),
# against 0.4 mW. SPARE_POWER_RUN names the run's folder.
SPARE_POWER_RUN   ?= build/signoff/$(DESIGN)
SPARE_POWER_LIMIT ?= 0.4
TYPICAL_LIB        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: spare-power checks-broken reset-margin-broken spare-inventory-broken spare-power-broken
spare-power:
	python3 scripts/spare_power.py $(SPARE_POWER_RUN)/power/instances.tsv --netlist $(SPARE_POWER_RUN)/layout/final.v \
	  --liberty $(TYPICAL_LIB) --liberty $(SPARE_POWER_RUN)/power/macro0.lib --liberty $(SPARE_POWER_RUN)/power/macro1.lib \
	  --limit-mw $(SPARE_POWER_LIMIT)

# Each check fed a bad input that it must fail, with the failure it must report:
# an event gate's reset input on another leaf of its reset tree, and the gate
# placed in the far corner of the core; a spare flop moved onto a branch of
# another clock, and a spare gate's enable onto a tie-high; spares that draw
# 0.5 mW in a small netlist with its report.
BROKEN_DIR = $(BUILD)/checks_broken
checks-broken: reset-margin-broken clock-lead-broken spare-inventory-broken spare-power-broken floorplan-check-broken place-check-broken \
  congestion-check-broken pin-file-broken lef-compare-broken

reset-margin-broken: $(BUILD)/final.odb
	rm -rf $(BROKEN_DIR)/reset_margin && mkdir -p $(BROKEN_DIR)/reset_margin
	for move in leaf far; do \
	  DEF=$(BUILD)/final.def OUT=$(BROKEN_DIR)/reset_margin/$$move.def EVENT=shot_overrun MOVE=$$move \
	    openroad -no_init -exit tests/cases/event_gate_moved.tcl > $(BROKEN_DIR)/reset_margin/$$move.copy.log 2>&1 \
	    || { tail -5 $(BROKEN_DIR)/reset_margin/$$move.copy.log; exit 1; }; \
	  grep -h '^moved' $(BROKEN_DIR)/reset_margin/$$move.copy.log; \
	  DEF=$(BROKEN_DIR)/reset_margin/$$move.def CLOCK_CORNER=slow CLOCK_MODE=func \
	    openroad -no_init -exit scripts/clock_check.tcl > $(BROKEN_DIR)/reset_margin/$$move.log 2>&1 \
	    && { echo "RESET MARGIN NOT CAUGHT: gate moved to the $$move"; exit 1; }; \
	  grep '^RESET func slow SHOT_OVERRUN' $(BROKEN_DIR)/reset_margin/$$move.log; \
	done
	grep -q '^RESET func slow SHOT_OVERRUN: .*RESET_B is on .* FAIL$$' $(BROKEN_DIR)/reset_margin/leaf.log
	grep -q '^RESET func slow SHOT_OVERRUN: margin -.* FAIL$$' $(BROKEN_DIR)/reset_margin/far.log
	@echo "RESET MARGIN BROKEN: both copies fail as they must"

# A copy of the final layout in which three HIST macros lose their lead, their
# gates' clock moved onto a capture register's leaf and their lead buffers
# removed, must fail the clock check on the lead of exactly those three.
LEAD_BROKEN_MACROS := 0:hi 2:lo 3:hi
LEAD_OVER_MACROS   := 2:lo
clock-lead-broken: $(BUILD)/final.odb
	rm -rf $(BROKEN_DIR)/clock_lead && mkdir -p $(BROKEN_DIR)/clock_lead
	DEF=$(BUILD)/final.def OUT=$(BROKEN_DIR)/clock_lead/on_leaf.def MACROS="$(LEAD_BROKEN_MACROS)" \
	  openroad -no_init -exit tests/cases/hist_gate_on_leaf.tcl > $(BROKEN_DIR)/clock_lead/on_leaf.copy.log 2>&1 \
	  || { tail -5 $(BROKEN_DIR)/clock_lead/on_leaf.copy.log; exit 1; }
	grep -h '^moved' $(BROKEN_DIR)/clock_lead/on_leaf.copy.log
	DEF=$(BROKEN_DIR)/clock_lead/on_leaf.def CLOCK_CORNER=slow CLOCK_MODE=func \
	  openroad -no_init -exit scripts/clock_check.tcl > $(BROKEN_DIR)/clock_lead/on_leaf.log 2>&1 \
	  && { echo "CLOCK LEAD NOT CAUGHT: the copy passes"; exit 1; }; \
	  grep -e '^LEAD' -e '^\[ERROR' -e '^Error' $(BROKEN_DIR)/clock_lead/on_leaf.log
	test "$$(sed -n -E 's/^LEAD func slow u_hist_path\.g_rmw\[([0-3])\] (lo|hi): capture early .*, lead -?[0-9.]+ ns FAIL$$/\1:\2/p' \
	  $(BROKEN_DIR)/clock_lead/on_leaf.log | sort | xargs)" = "$(LEAD_BROKEN_MACROS)"
	test $$(grep -c -E '^LEAD func slow u_hist_path\.g_rmw\[[0-3]\] (lo|hi): .*, lead [0-9.]+ ns ok$$' \
	  $(BROKEN_DIR)/clock_lead/on_leaf.log) -eq 5
	@echo "CLOCK LEAD BROKEN: the copy fails on the lead of $(LEAD_BROKEN_MACROS) and of no other HIST macro"
	DEF=$(BUILD)/final.def OUT=$(BROKEN_DIR)/clock_lead/on_spine.def MACROS="$(LEAD_OVER_MACROS)" TARGET=spine \
	  openroad -no_init -exit tests/cases/hist_gate_on_leaf.tcl > $(BROKEN_DIR)/clock_lead/on_spine.copy.log 2>&1 \
	  || { tail -5 $(BROKEN_DIR)/clock_lead/on_spine.copy.log; exit 1; }
	grep -h '^moved' $(BROKEN_DIR)/clock_lead/on_spine.copy.log
	DEF=$(BROKEN_DIR)/clock_lead/on_spine.def CLOCK_CORNER=slow CLOCK_MODE=func \
	  openroad -no_init -exit scripts/clock_check.tcl > $(BROKEN_DIR)/clock_lead/on_spine.log 2>&1 \
	  && { echo "CLOCK LEAD NOT CAUGHT: the copy on the spine passes"; exit 1; }; \
	  grep -e '^LEAD' -e '^\[ERROR' -e '^Error' $(BROKEN_DIR)/clock_lead/on_spine.log
	test "$$(sed -n -E 's/^LEAD func slow u_hist_path\.g_rmw\[([0-3])\] (lo|hi): capture early .*, lead -?[0-9.]+ ns OVER$$/\1:\2/p' \
	  $(BROKEN_DIR)/clock_lead/on_spine.log | sort | xargs)" = "$(LEAD_OVER_MACROS)"
	@echo "CLOCK LEAD BROKEN: the copy on the spine leads over its window at $(LEAD_OVER_MACROS) alone"

spare-inventory-broken: $(BUILD)/final.odb
	rm -rf $(BROKEN_DIR)/spares && mkdir -p $(BROKEN_DIR)/spares
	for fault in domain enable; do \
	  python3 tests/cases/spare_branch_faults.py $(BUILD)/final.def $(BROKEN_DIR)/spares/$$fault.def $$fault || exit 1; \
	  python3 scripts/spare_inventory.py $(BROKEN_DIR)/spares/$$fault.def --chains $(BUILD)/scan_chains.txt \
	    > $(BROKEN_DIR)/spares/$$fault.log 2>&1; test $$? -eq 1 || { echo "SPARE INVENTORY NOT CAUGHT: $$fault"; exit 1; }; \
	  grep -h -e '^FAIL' -e FAILED $(BROKEN_DIR)/spares/$$fault.log; \
	done
	grep -q '^FAIL spare_[0-9]*_flop[01] is on chain [0-9]* of clk_ahb, below spare_gate_clk_hist_' $(BROKEN_DIR)/spares/domain.log
	grep -q '^FAIL spare_gate_clk_ahb_[nsew]*/GATE is driven from .*, neither a tie-low' $(BROKEN_DIR)/spares/enable.log
	@echo "SPARE INVENTORY BROKEN: both copies fail as they must"

spare-power-broken:
	@mkdir -p $(BROKEN_DIR)
	python3 scripts/spare_power.py tests/cases/spare_power_over.tsv --netlist tests/cases/spare_power_over.v \
	  --liberty $(TYPICAL_LIB) > $(BROKEN_DIR)/spare_power.log 2>&1; test $$? -eq 1
	grep 'SPARE POWER FAILED: 0.500 mW' $(BROKEN_DIR)/spare_power.log

# OWN CHECKS OF THE ECO LAYOUT
# The checks read the ECO layout and build none of it: make the layout first. The
# reference is release 2.0's own build in $(BUILD), which is read and never written.
ECO_BUILD      ?= build/$(DESIGN)_eco2
ECO_STAMPS     ?= $(ECO_BUILD)/stamps
ECO_MAPPING    ?= eco/mapping.tsv
ECO_CROSSING   ?= eco/shot_overrun.sdc
ECO_CONFIG     ?= signoff/$(DESIGN)_eco2.toml
ECO_LOGS        = $(ECO_BUILD)/logs
ECO_MASKS      ?= Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
ECO_PYTHON     ?= $(or $(PYTHON_EXE),python3)

.PHONY: eco-own-checks eco-scan-chains eco-scan-shift eco-reset-x-final eco-clock-check eco-floorplan-check \
  eco-gds-diff eco-spare-inventory eco-views eco-sdc-check eco-model-check eco-lef-compare eco-drc-extra \
  eco-antenna-strict

eco-own-checks: eco-reset-x-rtl eco-reset-x-final eco-scan-shift eco-clock-check eco-floorplan-check eco-gds-diff \
  eco-spare-inventory

# SCAN CHAINS
# The ECO keeps every flop on its chain, so its chain list must equal release 2.0's
# flop by flop. A used spare flop may now end a chain; the inventory names it, and
# fails where it is a synchronizer's first stage, which the floorplan check knows
# only by the name stage1.
eco-scan-chains:
	@mkdir -p $(ECO_BUILD)/scan_chains
	@for list in $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt; do \
	  test -s $$list || { echo "ECO SCAN CHAINS FAILED: no chain list $$list"; exit 1; }; done
	awk '{count[$$1]++} END {for (chain in count) print chain, count[chain]}' $(BUILD)/scan_chains.txt \
	  | sort -n > $(ECO_BUILD)/scan_chains/lengths_2_0.txt
	awk '{count[$$1]++} END {for (chain in count) print chain, count[chain]}' $(ECO_BUILD)/scan_chains.txt \
	  | sort -n > $(ECO_BUILD)/scan_chains/lengths.txt
	@diff $(ECO_BUILD)/scan_chains/lengths_2_0.txt $(ECO_BUILD)/scan_chains/lengths.txt \
	  || { echo "ECO SCAN CHAINS FAILED: chain lengths (chain, flops) differ from release 2.0"; exit 1; }
	@cmp -s $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt \
	  || { diff $(BUILD)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt | head -20; \
	       echo "ECO SCAN CHAINS FAILED: the chains hold other flops or another order than release 2.0"; exit 1; }
	python3 scripts/spare_inventory.py $(ECO_BUILD)/final.def $(if $(ECO_MAPPING),--mapping $(ECO_MAPPING)) \
	  --chains $(ECO_BUILD)/scan_chains.txt > $(ECO_BUILD)/scan_chains/chain_ends.log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e 'chain' -e 'SPARE INVENTORY' $(ECO_BUILD)/scan_chains/chain_ends.log; exit $$status
	@echo "ECO SCAN CHAINS PASSED: $$(wc -l < $(ECO_BUILD)/scan_chains/lengths.txt) chains, flops and order as in release 2.0"

# Every chain of the ECO netlist carries a random pattern through unchanged.
$(eval $(call stamp,eco_scan,$(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v,,,$(ECO_STAMPS)))
eco-scan-shift: eco-scan-chains $(ECO_BUILD)/scan/passed
$(ECO_BUILD)/scan/passed: $(ECO_STAMPS)/eco_scan.sha256
	rm -rf $(ECO_BUILD)/scan && mkdir -p $(ECO_BUILD)/scan
	$(call run_scan_shift,$(ECO_BUILD)/final.v,$(ECO_BUILD)/scan_chains.txt,$(ECO_BUILD)/scan)
	touch $@

# FOUR-STATE RESET OF THE ECO NETLIST
# As on the patched RTL (eco-reset-x-rtl), with the 2.1 ID version expected.
ECO_RESET_X_FINAL = $(ECO_BUILD)/reset_x_final
$(eval $(call stamp,eco_reset_final,$(ECO_BUILD)/final.v $$(RESET_X_INPUTS),,,$(ECO_STAMPS)))
eco-reset-x-final: $(ECO_RESET_X_FINAL)/passed
$(ECO_RESET_X_FINAL)/passed: $(ECO_STAMPS)/eco_reset_final.sha256
	rm -rf $(ECO_RESET_X_FINAL) && mkdir -p $(ECO_RESET_X_FINAL)
	$(call run_reset_x,$(ECO_BUILD)/final.v +id_version=03,$(ECO_RESET_X_FINAL))
	touch $@

# CLOCK AND FLOORPLAN
# Skew and insertion of every domain; the floorplan, scan and spare targets on the
# ECO's placement before fill, against 2.0's floorplan for the starting utilization.
# Without a placed DEF the final one serves, since the ECO moves no cell; its fill
# then counts among the cells whose spares are measured.
ECO_PLACED_DEF ?= $(or $(wildcard $(ECO_BUILD)/placed.def),$(ECO_BUILD)/final.def)
eco-clock-check:
	@mkdir -p $(ECO_LOGS)
	DEF=$(ECO_BUILD)/final.def openroad -no_init -exit scripts/clock_check.tcl > $(ECO_LOGS)/clock_check.log 2>&1 \
	  || { grep -v '^\[INFO' $(ECO_LOGS)/clock_check.log | tail -40; exit 1; }
	@grep -v '^\[INFO' $(ECO_LOGS)/clock_check.log | grep -i -e skew -e insertion -e 'CLOCK CHECK' | tail -30

eco-floorplan-check:
	@mkdir -p $(ECO_LOGS)
	DEF=$(ECO_PLACED_DEF) FLOORPLAN_DEF=$(BUILD)/floorplan.def openroad -no_init -exit scripts/floorplan_check.tcl \
	  > $(ECO_LOGS)/floorplan_check.log 2>&1 || { grep FAIL $(ECO_LOGS)/floorplan_check.log; exit 1; }
	@grep -h -e 'utilization' -e 'CHECK' -e '^spare' $(ECO_LOGS)/floorplan_check.log

# MASKS AND SPARES
# The layers whose shapes differ from release 2.0's GDS, which must all be among
# the ECO's masks, and the spare cells left with their reach.
eco-gds-diff:
	@mkdir -p $(ECO_LOGS)
	$(ECO_PYTHON) scripts/gds_layer_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds --allow $(ECO_MASKS) \
	  > $(ECO_LOGS)/gds_diff.log 2>&1; status=$$?; cat $(ECO_LOGS)/gds_diff.log; exit $$status

eco-spare-inventory:
	@mkdir -p $(ECO_LOGS)
	python3 scripts/spare_inventory.py $(ECO_BUILD)/final.def $(if $(ECO_MAPPING),--mapping $(ECO_MAPPING)) \
	  > $(ECO_LOGS)/spare_inventory.log 2>&1; status=$$?; cat $(ECO_LOGS)/spare_inventory.log; exit $$status

# HAND-OFF VIEWS OF RELEASE 2.1
# The main line's views stage on the ECO layout. Each mode's constraints are the
# main line's followed by the ECO crossing under its netlist names.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEWS_SDC = $(ECO_BUILD)/views_sdc
$(eval $(call stamp,eco_views,$(ECO_BUILD)/final.odb $$(FUNC_SDC) $$(SHIFT_SDC) $$(ECO_CROSSING) /opt/signoff/sdc.tcl $$(VIEWS_TIMER) flow/setup.tcl flow/views.tcl,threads=$(THREADS),,$(ECO_STAMPS)))
eco-views: $(ECO_VIEWS)/$(DESIGN).lef
$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_STAMPS)/eco_views.sha256
	@rm -rf $(ECO_VIEWS) $(ECO_VIEWS_SDC) && mkdir -p $(ECO_VIEWS) $(ECO_VIEWS_SDC) $(ECO_LOGS)
	cat $(FUNC_SDC) $(ECO_CROSSING) > $(ECO_VIEWS_SDC)/func.sdc
	cat $(SHIFT_SDC) $(ECO_CROSSING) > $(ECO_VIEWS_SDC)/shift.sdc
	RESULTS_DIR=$(ECO_BUILD) VIEWS_DIR=$(ECO_VIEWS) FUNC_SDC=$(ECO_VIEWS_SDC)/func.sdc SHIFT_SDC=$(ECO_VIEWS_SDC)/shift.sdc \
	  VIEWS_TIMER=$(VIEWS_TIMER) $(call run_layout,flow/views.tcl,$(ECO_LOGS)/views.log)
	@grep -h '^VIEWS' $(ECO_LOGS)/views_func.log $(ECO_LOGS)/views_shift.log

eco-sdc-check: eco-views
	VIEWS_DIR=$(ECO_VIEWS) ROUTER_LOGS="$(ECO_LOGS)/views_func.log $(ECO_LOGS)/views_shift.log" \
	  sta -no_init -exit scripts/sdc_check.tcl > $(ECO_LOGS)/sdc_check.log 2>&1; \
	  status=$$?; grep -h -e '^SDC' -e ': Warning' -e ': Error' $(ECO_LOGS)/sdc_check.log; exit $$status

eco-model-check: eco-views
	VIEWS_DIR=$(ECO_VIEWS) WORK_DIR=$(ECO_BUILD)/model_check \
	  sta -no_init -exit scripts/model_check.tcl > $(ECO_LOGS)/model_check.log 2>&1; \
	  status=$$?; grep -h -e 'MODEL' -e 'Error' $(ECO_LOGS)/model_check.log; exit $$status

# The ECO's abstract against release 2.0's: outline and pins equal.
eco-lef-compare: eco-views
	@test -s $(VIEWS)/$(DESIGN).lef || { echo "LEF COMPARE FAILED: no release 2.0 abstract $(VIEWS)/$(DESIGN).lef"; exit 1; }
	python3 scripts/lef_compare.py $(VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).lef

# DRC WITH THE KIT'S EXTRA RULES
# The ECO configuration's drc check with the extra rules in, as make drc-extra runs
# it on the main line, outside CI (about half an hour).
ECO_DRC_EXTRA_DIR ?= build/drc_extra_eco2
eco-drc-extra:
	@mkdir -p $(ECO_DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > $(ECO_DRC_EXTRA_DIR)/$(notdir $(ECO_CONFIG))
	grep -q '^extra_rules = true$$' $(ECO_DRC_EXTRA_DIR)/$(notdir $(ECO_CONFIG))
	signoff run $(ECO_DRC_EXTRA_DIR)/$(notdir $(ECO_CONFIG)) --only drc -j 4 -D eco_build=$(ECO_BUILD) \
	  --out $(ECO_DRC_EXTRA_DIR)/run

# STRICT ANTENNA DECK
# A copy of the kit's antenna deck that never sets its diode flag and clears a
# layer's ratio where a diode joins the net, so that every net is held to the limit
# of 200 and not to the diode limit. It was meant to judge each layer before the
# next is made, but KLayout extracts the nets with all layers' connections: a
# diode joined only through a higher metal still clears the layers below, as in
# the kit's deck (tests/cases/eco2_antenna_long_wire.py with diode_on_metal2 passes
# both). Release 2.0 shows no marker, so any marker fails. One thread, about ten
# minutes.
ANTENNA_DECKS       = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_DIR ?= build/antenna_strict_eco2
ANTENNA_STRICT_GDS ?= $(ECO_BUILD)/final.gds
ANTENNA_STRICT_TOP ?= $(DESIGN)
eco-antenna-strict:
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

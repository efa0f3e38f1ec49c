# ECO LAYOUT OF RELEASE 2.1
# The stage starts from 2.0's final database as the main line builds it, whose
# DEF must be the released one. It rewires the spare cells that eco/mapping.tsv
# names and routes only the changed nets, on Metal2 to Metal4, with every other
# net held.
ECO_START_DEF_SHA := 79fc98ed5978d138c687747dad2c4b5892c7338ed7a91c9e951d60a03f19b8b6
ECO_LAYOUT_INPUTS = $(BUILD)/final.odb eco/mapping.tsv eco/eco2.tcl eco/shot_overrun.sdc tools/eco_hooks.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/gds_merge.py scripts/eco_mapping.py scripts/def_nets.py
.PHONY: eco-start eco-layout eco-wire-check eco-survey

eco-start: $(BUILD)/final.def
	echo "$(ECO_START_DEF_SHA)  $(BUILD)/final.def" | sha256sum -c

$(eval $(call stamp,eco_layout,$$(ECO_LAYOUT_INPUTS),threads=$(THREADS),$(BUILD)/final.odb,$(ECO_STAMPS)))
eco-layout: $(ECO_BUILD)/final.def
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt &: $(ECO_STAMPS)/eco_layout.sha256
	echo "$(ECO_START_DEF_SHA)  $(BUILD)/final.def" | sha256sum -c
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_mapping.py eco/mapping.tsv $(BUILD)/final.def --table $(ECO_BUILD)/mapping_table.tsv
	RESULTS_DIR=$(ECO_BUILD) START_DB=$(BUILD)/final.odb SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  $(call run_layout,eco/eco2.tcl,$(ECO_BUILD)/logs/eco.log)
	@grep -h '^ECO' $(ECO_BUILD)/logs/eco.log

# The wiring of the ECO against 2.0's, net by net: held nets unchanged, no change on
# Metal5 and above, and every wire kept on a net that only gains pins.
eco-wire-check: $(ECO_BUILD)/final.def
	$(PYTHON_EXE) scripts/eco_wire_check.py $(BUILD)/final.def $(ECO_BUILD)/final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --mapping eco/mapping.tsv --report $(ECO_BUILD)/wire_check.tsv \
	  > $(ECO_BUILD)/logs/wire_check.log 2> $(ECO_BUILD)/logs/wire_check.err; \
	  status=$$?; grep -v -e '^  ' -e '^Warning' $(ECO_BUILD)/logs/wire_check.log; exit $$status

# Every spare cell of the 2.0 layout with its function, clock domain and distance to
# the column counter and the register unit, and the reset leaves of the three trees
# that the new flops join.
eco-survey: $(BUILD)/final.def
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco_survey.py $(BUILD)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --anchor 'counter=u_ingress\.(last_col|in_first|in_valid|seen_first)' \
	  --anchor 'registers=u_ahb_regs\.(irq_|ctl_irq|data_word)' \
	  --reset 'hist=u_frame_extended_sync.src_toggle$$_DFFE_PP0P_/RESET_B' \
	  --reset 'hist_ahb=u_frame_extended_sync.dst_toggle_last$$_DFF_PP0_/RESET_B' \
	  --reset 'ahb=u_ahb_regs.irq_status[0]$$_DFF_PP0_/RESET_B' \
	  --spares $(ECO_BUILD)/survey_spares.tsv --leaves $(ECO_BUILD)/survey_leaves.tsv

# SIGN-OFF OF RELEASE 2.1
# After 2.0 has signed off, the ECO layout, its views and own checks, and the ECO's
# sign-off configuration, with the same SIGNOFF_ARGS.
.PHONY: signoff-eco
signoff-eco: eco-layout eco-synth eco-equiv eco-reset-x-rtl
	$(MAKE) eco-wire-check
	$(MAKE) eco-views eco-own-checks
	signoff run signoff/$(DESIGN)_eco2.toml $(SIGNOFF_ARGS)

# Pictures of release 2.1: the changed nets over the west of the block, and the
# spare clusters with the used ones marked.
.PHONY: eco-pictures
eco-pictures: $(ECO_BUILD)/final.def
	$(MAKE) eco-wire-check
	cut -f1 $(ECO_BUILD)/wire_check.tsv | tail -n +2 | sort -u > $(ECO_BUILD)/changed_nets.txt
	DEF=$(ECO_BUILD)/final.def NETS=$(ECO_BUILD)/changed_nets.txt AREA="0 530 520 900" PNG=runs/eco_2_1.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco_picture.tcl > $(ECO_BUILD)/logs/eco_picture.log 2>&1
	python3 scripts/spare_map.py $(ECO_BUILD)/final.def --used eco/mapping.tsv --png runs/spares_2_1.png

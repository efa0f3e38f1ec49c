# TOOLS
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy

# SYNTHESIS
# $(1) report folder, $(2) netlist, $(3) log, $(4) sizing parameter (may be empty),
# $(5) file list (default $(RTL_LIST))
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl out=$(1) netlist=$(2) files=$(if $(5),$(5),$(RTL_LIST)) sdc=$(FUNC_SDC) \
  threads=$(THREADS) $(if $(4),rows=$(4)) > $(3) 2>&1

# LAYOUT
# $(1) stage script, $(2) log
run_layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# VIEWS
# Timer settings that the hand-off views' sessions source
VIEWS_TIMER := tools/views_timer.tcl

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# $(1) netlist under test, relative to $(BUILD)
define run_equivalence
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  $(if $(WINDOW_ROWS),-G WINDOW_ROWS=$(WINDOW_ROWS)) -o $(BUILD)/equiv/reference.v \
	  --findings $(BUILD)/equiv/reference.found -f $(RTL_LIST) > $(BUILD)/equiv/reference.log 2>&1
	tclsh tools/equiv_job.tcl $(BUILD)/$(1) $(BUILD)/equiv $(EQUIV_LIBS)
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config equiv/job.yaml > equiv/run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv/run.log; exit $$status
endef

# The target keeps the tool's name that the team uses for the equivalence run.
eqcheck: equiv
.PHONY: eqcheck

# SCAN SHIFT
# Zero-delay cell models come from the Liberty file; the clock gate, which has
# none there, is modelled in tests/scan.
# $(1) netlist, $(2) chain list, $(3) folder
define run_scan_shift
	$(SYNTH_TOOL) models --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib -o $(3)/cells.v > $(3)/models.log 2>&1
	$(SIM_TOOL) sim $(3)/cells.v tests/scan/sg13g2_slgcp_1.v $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(1) tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb $$(awk '{count[$$1]++} END {for (k in count) printf "+length%s=%d ", k, count[k]}' $(2)) \
	  > $(3)/run.log 2>&1; status=$$?; grep -h -e '^chain [0-9]*:' -e 'SCAN SHIFT' $(3)/run.log; exit $$status
endef

# FOUR-STATE RESET
# Zero-delay cells from the Liberty file, as for the scan shift.
# $(1) design files, $(2) folder
define run_reset_x
	$(SYNTH_TOOL) models --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib -o $(2)/cells.v > $(2)/models.log 2>&1
	$(SIM_TOOL) sim $(2)/cells.v tests/scan/sg13g2_slgcp_1.v $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(1) tests/xreset/reset_x_tb.sv \
	  --top reset_x_tb -nospecify +define+FUNCTIONAL > $(2)/run.log 2>&1; status=$$?; grep -h 'RESET X' $(2)/run.log; exit $$status
endef

# Every tool that the flow calls is on the path.
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
.PHONY: tools-present

# LANE AGAINST AN EARLIER RELEASE
# The checker takes only a mapped netlist as the design under test, so the lane
# is synthesized alone and compared with the earlier lane's reference.
# $(1) folder, $(2) earlier lane source, $(3) lane source under test
LANE_LIBS = --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
define run_lane_equivalence
	$(SYNTH_TOOL) ref --top scr_trk_prof_lane $(LANE_LIBS) -o $(1)/in/reference.v --findings $(1)/in/reference.found \
	  $(2) rtl/scr_sram_prof.sv rtl/scr_icg.sv > $(1)/reference.log 2>&1
	$(SYNTH_TOOL) --top scr_trk_prof_lane $(LANE_LIBS) --threads $(THREADS) --same-polarity --stages $(1)/stages \
	  -o $(1)/in/netlist.v $(3) rtl/scr_sram_prof.sv rtl/scr_icg.sv > $(1)/synth.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'scr_trk_prof_lane'"; \
	  echo "verilog_design2_top: 'scr_trk_prof_lane'"; \
	  echo "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib']"; \
	  echo "mode: replace"; echo "golden_x: free"; echo "coarse_cells: true"; echo "clock: ['clk']"; \
	  echo "hints: ['stages']"; echo "threads: $(THREADS)"; echo "budget_wall_s: 600"; echo "report_json: 'report.json'"; \
	} > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status
endef

# TESTBENCH RUNS
# make -f tools/sim.mk bench-verilator | bench-poppy [BENCH_TESTS="workload resets"] [SEED=1]
BUILD        ?= build
BENCH_DIR    ?= $(BUILD)/bench
SEED         ?= 1
HIST_PERIOD  ?= 8.0
RO_PERIOD    ?= 11.111
AHB_PERIOD   ?= 20.0
THREADS      ?= 4
BENCH_TESTS  ?= workload stop_restart resets registers window saturation overrun shortshots commit random stop_irq \
                shot_overrun

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The kit's cell library brings the clock gate that scr_icg instantiates.
BENCH_KIT    := $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(CELL_VERILOG)/sg13g2_udp.v \
                $(CELL_VERILOG)/sg13g2_stdcell.v
BENCH_ARGS   := -f rtl/files.f $(BENCH_KIT) -f tb/bench.f

# The bench takes the first match of a plusarg, so these go ahead of a run's own.
PERIOD_ARGS  := +period_ns=$(HIST_PERIOD) +ro_period_ns=$(RO_PERIOD) +ahb_period_ns=$(AHB_PERIOD)

# VERILATOR
$(BENCH_DIR)/vl/simv: rtl/files.f tb/bench.f $(shell cat rtl/files.f) $(wildcard model/*.sv tb/*.sv tb/*.svh)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --timescale 1ns/1ps \
	  +define+FUNCTIONAL $(BENCH_ARGS) --top-module magelang_scr_tb --Mdir $(BENCH_DIR)/vl -o simv \
	  > $(BENCH_DIR)/verilator_build.log 2>&1

bench-verilator: $(BENCH_DIR)/vl/simv
	@status=0; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/vl/simv $(PERIOD_ARGS) +test=$$test +seed=$(SEED) > $(BENCH_DIR)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
	  printf '%-14s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$${verdict:-BENCH FAIL (no verdict)}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# POPPY
bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@status=0; for test in $(BENCH_TESTS); do \
	  poppy sim -D FUNCTIONAL --timescale 1ns/1ps $(BENCH_ARGS) --top magelang_scr_tb --seed $(SEED) \
	    --threads $(THREADS) --cache $(BENCH_DIR)/poppy $(PERIOD_ARGS) +test=$$test +seed=$(SEED) \
	    > $(BENCH_DIR)/poppy_$$test.log 2>&1 || status=1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/poppy_$$test.log | tail -1); \
	  printf '%-14s %s\n' $$test "$${verdict:-BENCH FAIL (no verdict)}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

.PHONY: bench-verilator bench-poppy

# ONE RUN
# make -f tools/sim.mk bench-run RUN_TOP=scr_review_tb RUN_RTL="..." RUN_BENCH="..." RUN_ARGS="+test=reset_frames" \
#   RUN_LOG=FILE RUN_CACHE=DIR
# The target fails when the simulator exits non-zero, which a $error or a run stopped after RUN_SECONDS
# does. The output stays in RUN_LOG.
RUN_SECONDS  ?= 600

bench-run:
	@mkdir -p $(dir $(RUN_LOG)) $(RUN_CACHE)
	@timeout $(RUN_SECONDS) poppy sim -D FUNCTIONAL --timescale 1ns/1ps $(RUN_RTL) $(BENCH_KIT) $(RUN_BENCH) \
	  --top $(RUN_TOP) --seed $(SEED) --threads $(THREADS) --cache $(RUN_CACHE) $(PERIOD_ARGS) $(RUN_ARGS) \
	  > $(RUN_LOG) 2>&1

.PHONY: bench-run

# BENCH AT TRIAL PERIODS
# make -f tools/sim.mk bench-trial [TRIAL_DIR=DIR] [TRIAL_GRADES="103 120"] [TRIAL_FRAMES=40]
# Every run of design.json and of the sign-off configuration's extra benches, built in Verilator with the
# testbench's own SRAM model as sign-off builds them, at each grade's clk_hist, clk_ro and clk_ahb periods.
# The workload runs TRIAL_FRAMES frames. Every run of every grade is run, and the target fails at the end if
# one of them failed.
TRIAL_DIR    ?= $(BUILD)/bench_trial
TRIAL_GRADES ?= 103 120
TRIAL_FRAMES ?= 40
trial_periods.103 := 9.708 13.333 20.0
trial_periods.120 := 8.333 11.111 20.0
trial_periods.125 := 8.0 11.111 20.0
trial_plusargs     = +period_ns=$(word 1,$(1)) +ro_period_ns=$(word 2,$(1)) +ahb_period_ns=$(word 3,$(1))

TRIAL_ARGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --timescale 1ns/1ps +define+FUNCTIONAL \
                -f rtl/files.f tb/models/scr_sram_2p.sv tb/models/scr_sram_2p_512x32.sv $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v
TRIAL_DEPS   := rtl/files.f $(shell cat rtl/files.f) $(wildcard model/*.sv tb/*.sv tb/*.svh tb/models/*.sv)

# One line per run: the bench's top, then its plusargs
trial_runs = python3 -c 'import json, tomllib; \
  design = json.load(open("design.json")); \
  [print(design["bench"]["top"], args) for args in design["bench"]["plusargs"]]; \
  config = tomllib.load(open("signoff/magelang_scr.toml", "rb")); \
  [print(bench["top"], args) for bench in config.get("extra_bench", []) for args in bench["plusargs"]]'

$(TRIAL_DIR)/magelang_scr_tb/simv: $(TRIAL_DEPS) tb/bench.f
	@mkdir -p $(dir $@)
	verilator $(TRIAL_ARGS) -f tb/bench.f --top-module magelang_scr_tb --Mdir $(dir $@) -o simv > $(dir $@)build.log 2>&1

$(TRIAL_DIR)/scr_review_tb/simv: $(TRIAL_DEPS) tests/bench/review.f $(wildcard tests/bench/*.sv)
	@mkdir -p $(dir $@)
	verilator $(TRIAL_ARGS) -f tests/bench/review.f --top-module scr_review_tb --Mdir $(dir $@) -o simv > $(dir $@)build.log 2>&1

# Periods seen in a log: the workload's frame interval is 1,536 clk_hist periods and its readout 1,040 clk_ro
# periods, and the review bench prints its periods. A run whose log shows other periods than its grade's
# fails, since the bench takes the first of two plusargs of one name and a run's own could come first.
# $(1) grade's periods, $(2) log; prints what differs
trial_period_check = awk -v hist=$(word 1,$(1)) -v ro=$(word 2,$(1)) -v ahb=$(word 3,$(1)) ' \
  function far(seen, want) { return (seen - want > 0.002 || want - seen > 0.002) } \
  /^WORKLOAD/ { found = 1; \
    if (far($$7, 1536 * hist / 1000)) print "frame every " $$7 " us, " 1536 * hist / 1000 " expected"; \
    if (far($$13, 1040 * ro / 1000)) print "readout " $$13 " us, " 1040 * ro / 1000 " expected" } \
  /^PERIODS/ { found = 1; \
    if (far($$3, hist) || far($$6, ro) || far($$9, ahb)) print "periods " $$3 ", " $$6 " and " $$9 " ns" } \
  END { if (!found && FILENAME ~ /(scr_review_tb|test=workload)/) print "no period line" }' $(2)

# $(1) grade
define trial_grade
	@rm -rf $(TRIAL_DIR)/$(1) && mkdir -p $(TRIAL_DIR)/$(1)
	@while read -r top args; do \
	  name=$$(echo "$$args" | tr ' ' '\n' | grep -v 'period_ns=' | tr -d '+' | paste -sd, -); \
	  case "$$args" in *test=workload*) args="$$args +workload_frames=$(TRIAL_FRAMES)" ;; esac; \
	  args="$(call trial_plusargs,$(trial_periods.$(1))) $$args"; \
	  log=$(TRIAL_DIR)/$(1)/$$top.$$name.log; \
	  start=$$(date +%s.%N); \
	  { echo "COMMAND simv $$args"; timeout $(RUN_SECONDS) $(TRIAL_DIR)/$$top/simv $$args < /dev/null; } > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  periods=$$($(call trial_period_check,$(trial_periods.$(1)),$$log)); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log && [ -z "$$periods" ]; then \
	    verdict="BENCH PASS"; \
	  elif [ -n "$$periods" ] && [ "$$last" = "BENCH PASS" ]; then \
	    verdict="FAIL (wrong periods: $$(echo $$periods))"; \
	    echo "$(1) $$top $$name" >> $(TRIAL_DIR)/failed; \
	  else \
	    verdict="FAIL (exit $$code) $$(grep -m1 '^BENCH FAIL' $$log || echo "$${last:-no verdict}")"; \
	    echo "$(1) $$top $$name" >> $(TRIAL_DIR)/failed; \
	  fi; \
	  printf '%-4s %-16s %-22s %6.1f s  %s\n' $(1) $$top "$$name" $$(echo "$$end - $$start" | bc) "$$verdict" \
	    | tee -a $(TRIAL_DIR)/summary.txt; \
	  grep -h -E '^(FIGURE|WORKLOAD|PERIODS)' $$log | sed 's/^/     /' | tee -a $(TRIAL_DIR)/summary.txt; \
	done < $(TRIAL_DIR)/runs.txt

endef

.PHONY: bench-trial
bench-trial: $(TRIAL_DIR)/magelang_scr_tb/simv $(TRIAL_DIR)/scr_review_tb/simv
	$(foreach grade,$(TRIAL_GRADES),$(if $(trial_periods.$(grade)),,$(error no periods for grade $(grade))))
	@rm -f $(TRIAL_DIR)/failed $(TRIAL_DIR)/summary.txt
	@$(trial_runs) > $(TRIAL_DIR)/runs.txt && test -s $(TRIAL_DIR)/runs.txt || { echo "TRIAL no run list"; exit 1; }
	$(foreach grade,$(TRIAL_GRADES),$(call trial_grade,$(grade)))
	@runs=$$(( $$(wc -l < $(TRIAL_DIR)/runs.txt) * $(words $(TRIAL_GRADES)) )); \
	  done=$$(grep -c ' s  ' $(TRIAL_DIR)/summary.txt); \
	  failed=$$(cat $(TRIAL_DIR)/failed 2>/dev/null | wc -l); \
	  if [ $$done -ne $$runs ] || [ $$failed -ne 0 ]; then \
	    echo "TRIAL FAIL: $$failed of $$runs runs failed, $$done finished"; exit 1; \
	  fi; \
	  echo "TRIAL PASS: $$runs runs at grades $(TRIAL_GRADES)"

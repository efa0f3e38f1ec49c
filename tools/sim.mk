# TESTBENCH RUNS
# make -f tools/sim.mk bench-verilator | bench-poppy [BENCH_TESTS="workload resets"] [SEED=1]
BUILD        ?= build
BENCH_DIR    ?= $(BUILD)/bench
SEED         ?= 1
HIST_PERIOD  ?= 9.708
THREADS      ?= 4
BENCH_TESTS  ?= workload stop_restart resets registers window saturation overrun shortshots commit random

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The kit's cell library brings the clock gate that scr_icg instantiates.
BENCH_KIT    := $(SRAM_VERILOG)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(CELL_VERILOG)/sg13g2_udp.v \
                $(CELL_VERILOG)/sg13g2_stdcell.v
BENCH_ARGS   := -f rtl/files.f $(BENCH_KIT) -f tb/bench.f

# VERILATOR
$(BENCH_DIR)/vl/simv: rtl/files.f tb/bench.f $(shell cat rtl/files.f) $(wildcard model/*.sv tb/*.sv tb/*.svh)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --timescale 1ns/1ps \
	  +define+FUNCTIONAL $(BENCH_ARGS) --top-module magelang_scr_tb --Mdir $(BENCH_DIR)/vl -o simv \
	  > $(BENCH_DIR)/verilator_build.log 2>&1

bench-verilator: $(BENCH_DIR)/vl/simv
	@status=0; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/vl/simv +test=$$test +seed=$(SEED) +period_ns=$(HIST_PERIOD) > $(BENCH_DIR)/$$test.log 2>&1; \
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
	    --threads $(THREADS) --cache $(BENCH_DIR)/poppy +test=$$test +seed=$(SEED) +period_ns=$(HIST_PERIOD) \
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
	  --top $(RUN_TOP) --seed $(SEED) --threads $(THREADS) --cache $(RUN_CACHE) $(RUN_ARGS) +period_ns=$(HIST_PERIOD) \
	  > $(RUN_LOG) 2>&1

.PHONY: bench-run

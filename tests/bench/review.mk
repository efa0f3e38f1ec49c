# BROKEN COPIES OF THE REVIEW BENCH
# make review-broken [REVIEW_CASES=DIR]
# Each patch in REVIEW_CASES breaks a copy of rtl/ or of the review bench. The run named for it below must
# fail on that copy, with a non-zero exit and a BENCH FAIL line, and the same run must pass on the sources
# as they are. A patch without a run fails the target.
REVIEW_CASES   ?= tests/cases/bench
REVIEW_DIR     ?= build/review_broken
REVIEW_THREADS ?= 4

review_names = $(basename $(notdir $(wildcard $(REVIEW_CASES)/*.patch)))

# RUN OF EACH COPY
# bench:plusargs, with the review bench's runs as the sign-off configuration lists them
review_run.bench_expects_a_later_frame_after_ro_reset := review:+test=reset_frames:+seed=1
review_run.count_frozen_in_readout_bank               := review:+test=swap_in_flight:+seed=1
review_run.event_pulse_held_from_odd_toggle          := review:+test=swap_in_flight:+seed=1
review_run.hist_older_copy_unused                     := review:+test=swap_in_flight:+seed=1
review_run.hist_selection_loaded_every_edge           := review:+test=swap_in_flight:+seed=1
review_run.hist_upper_macro_reads_on_writes           := review:+test=swap_in_flight:+seed=1
review_run.miss_count_without_bit_3                   := review:+test=swap_in_flight:+seed=1
review_run.prof_write_back_of_saturated_row           := review:+test=swap_in_flight:+seed=1
review_run.prof_write_back_of_unchanged_row           := review:+test=swap_in_flight:+seed=1
review_run.readout_beat_buffer_of_two                 := review:+test=swap_in_flight:+seed=1
review_run.reset_clear_without_bank1                  := review:+test=reset_frames:+seed=1
review_run.stream_drops_unready_beat                  := review:+test=reset_frames:+seed=1
review_run.stream_skips_first_frame_after_flush       := review:+test=reset_frames:+seed=1
review_run.stream_without_abort_beat                  := review:+test=reset_frames:+seed=4
review_run.event_toggle_without_acknowledge           := review:+test=event_merge:+seed=1
review_run.transfer_flops_on_synchronized_reset       := review:+test=ahb_release:+seed=1

review_runs = $(sort $(foreach name,$(review_names),$(review_run.$(name))))

# BENCHES
# The review bench's own files come from the copy, so a patch can break the bench too.
review_top.review := scr_review_tb
review_top.locked := magelang_scr_tb
review_files.review = $(foreach file,$(shell cat tests/bench/review.f),$(if $(filter tests/bench/%,$(file)),$(1)/$(file),$(file)))
review_files.locked = -f tb/bench.f

# $(1) source folder (. for the checkout), $(2) run, $(3) log
review_bench = mkdir -p $(dir $(3)) && $(MAKE) --no-print-directory -f tools/sim.mk bench-run THREADS=$(REVIEW_THREADS) \
  RUN_TOP=$(review_top.$(word 1,$(subst :, ,$(2)))) \
  RUN_RTL="$(addprefix $(1)/,$(shell sed -e 's#//.*##' rtl/files.f))" \
  RUN_BENCH="$(call review_files.$(word 1,$(subst :, ,$(2))),$(1))" \
  RUN_ARGS="$(wordlist 2,9,$(subst :, ,$(2)))" RUN_LOG=$(3) RUN_CACHE=$(dir $(3))cache 2>> $(3)

.PHONY: review-broken review-unbroken
review-broken: review-unbroken $(addprefix review-copy-,$(review_names))
	@test -n "$(review_names)" || { echo "REVIEW no patch in $(REVIEW_CASES)"; exit 1; }
	@echo "REVIEW PASS: $(words $(review_names)) broken copies each fail their run, and the sources pass every run"

# SOURCES AS THEY ARE
review_id = $(subst +,,$(subst =,_,$(subst :,_,$(1))))

define review_source
	@$(call review_bench,.,$(1),$(REVIEW_DIR)/unbroken/$(call review_id,$(1)).log); status=$$?; \
	  last=$$(grep '^BENCH' $(REVIEW_DIR)/unbroken/$(call review_id,$(1)).log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "REVIEW sources pass $(subst :, ,$(1))"; \
	  else \
	    echo "REVIEW sources FAIL $(subst :, ,$(1)) (exit $$status, $${last:-no verdict})"; exit 1; \
	  fi

endef

review-unbroken:
	@rm -rf $(REVIEW_DIR)/unbroken
	$(foreach run,$(review_runs),$(call review_source,$(run)))

# ONE COPY
review-copy-%: FORCE
	@test -n "$(review_run.$*)" || { echo "REVIEW $*: no run named for this copy"; exit 1; }
	@rm -rf $(REVIEW_DIR)/$* && mkdir -p $(REVIEW_DIR)/$*/tests
	@cp -r rtl $(REVIEW_DIR)/$*/rtl && cp -r tests/bench $(REVIEW_DIR)/$*/tests/bench
	@patch -s -p1 -d $(REVIEW_DIR)/$* < $(REVIEW_CASES)/$*.patch
	@$(call review_bench,$(REVIEW_DIR)/$*,$(review_run.$*),$(REVIEW_DIR)/$*/run.log); status=$$?; \
	  first=$$(grep -m1 '^BENCH FAIL' $(REVIEW_DIR)/$*/run.log); \
	  if [ $$status -ne 0 ] && [ -n "$$first" ]; then \
	    echo "REVIEW $* fails $(subst :, ,$(review_run.$*)) as it must: $$first"; \
	  else \
	    echo "REVIEW $* NOT CAUGHT by $(subst :, ,$(review_run.$*)) (exit $$status, $$(grep -m1 '^BENCH' $(REVIEW_DIR)/$*/run.log || echo 'no verdict'))"; \
	    exit 1; \
	  fi

# WINDOW-FILE ENTRY WITHOUT RESET
# make formal-window-reset, make formal-window-reset-broken
# The mutant check's survivor, entry 17's start row without reset, beside the window file as it is: both give
# the same outputs in every state that the ingress and the tracker reach. The witness must show a stale entry
# before a read of column 17, and each broken copy must end with a counterexample on an output.
WINDOW_RESET_DIR = $(FORMAL_DIR)/window_reset
WINDOW_MUTANT    = tests/cases/formal/window_entry_17_without_reset.patch

define window_reset_task
cd formal && sby -f -d ../$(WINDOW_RESET_DIR)/run_$(1) scr_window_reset.sby $(1) > ../$(WINDOW_RESET_DIR)/$(1).log 2>&1; \
  status=$$?; grep -e 'summary:' -e 'DONE' ../$(WINDOW_RESET_DIR)/$(1).log; test $$status -eq $(2)
endef

.PHONY: formal-window-reset formal-window-reset-broken
formal-window-reset:
	rm -rf $(WINDOW_RESET_DIR)/rtl && mkdir -p $(WINDOW_RESET_DIR)/rtl
	patch -s -o - rtl/scr_trk_window_file.sv < $(WINDOW_MUTANT) > $(WINDOW_RESET_DIR)/rtl/scr_trk_window_file_mutant.sv
	$(call window_reset_task,prove,0)
	$(call window_reset_task,witness,2)
	grep -q 'failed assertion.*witness_column_17_after_stale_entry' $(WINDOW_RESET_DIR)/witness.log

formal-window-reset-broken:
	rm -rf $(WINDOW_RESET_DIR)/column_count $(WINDOW_RESET_DIR)/entry_clock
	mkdir -p $(WINDOW_RESET_DIR)/column_count $(WINDOW_RESET_DIR)/entry_clock
	patch -s -o - rtl/scr_ingress.sv < tests/cases/formal/window_reset_column_count_unreset.patch \
	  > $(WINDOW_RESET_DIR)/column_count/scr_ingress.sv
	patch -s -o - rtl/scr_trk_window_file.sv < $(WINDOW_MUTANT) > $(WINDOW_RESET_DIR)/column_count/scr_trk_window_file_mutant.sv
	$(call window_reset_task,column_count,2)
	grep -q 'failed assertion.*same_' $(WINDOW_RESET_DIR)/column_count.log
	patch -s -o - rtl/scr_trk_window_file.sv < tests/cases/formal/window_reset_entry_clock_without_clear.patch \
	  > $(WINDOW_RESET_DIR)/entry_clock/scr_trk_window_file.sv
	patch -s -o - $(WINDOW_RESET_DIR)/entry_clock/scr_trk_window_file.sv < $(WINDOW_MUTANT) \
	  > $(WINDOW_RESET_DIR)/entry_clock/scr_trk_window_file_mutant.sv
	$(call window_reset_task,entry_clock,2)
	grep -q 'failed assertion.*same_' $(WINDOW_RESET_DIR)/entry_clock.log

# SHOT-OVERRUN CROSSING
# make formal-overrun-sync, make formal-overrun-sync-broken
# The mutant check's survivor, the overrun crossing's toggle flipping without its wait: with the ingress as it
# is, whatever its inputs, clocks, stops and resets, an overrun event never finds the crossing busy, so the
# flip condition equals the event and the copy without the wait gives the same outputs. The witness must reach
# a second overrun after the first has come back, and the broken copy (an overrun every eight columns) must end
# with a counterexample.
OVERRUN_SYNC_DIR = $(FORMAL_DIR)/overrun_sync

define overrun_sync_task
cd formal && sby -f -d ../$(OVERRUN_SYNC_DIR)/run_$(1) scr_overrun_sync.sby $(1) > ../$(OVERRUN_SYNC_DIR)/$(1).log 2>&1; \
  status=$$?; grep -e 'summary:' -e 'DONE' ../$(OVERRUN_SYNC_DIR)/$(1).log; test $$status -eq $(2)
endef

.PHONY: formal-overrun-sync formal-overrun-sync-broken
formal-overrun-sync:
	@mkdir -p $(OVERRUN_SYNC_DIR)
	$(call overrun_sync_task,prove,0)
	grep -q 'engine_0 (abc pdr) returned PASS' $(OVERRUN_SYNC_DIR)/prove.log
	$(call overrun_sync_task,witness,2)
	grep -q 'failed assertion.*witness_second_overrun' $(OVERRUN_SYNC_DIR)/witness.log

formal-overrun-sync-broken:
	rm -rf $(OVERRUN_SYNC_DIR)/spacing && mkdir -p $(OVERRUN_SYNC_DIR)/spacing
	patch -s -o - rtl/scr_ingress.sv < tests/cases/formal/overrun_every_eight_columns.patch \
	  > $(OVERRUN_SYNC_DIR)/spacing/scr_ingress.sv
	$(call overrun_sync_task,spacing,2)
	grep -q 'failed assertion.*same_flip_condition' $(OVERRUN_SYNC_DIR)/spacing.log

# FRAME PAIRING
# make review-pairing, make review-pairing-broken [PAIRING_DIR=DIR] [PAIRING_SEEDS="1 2"]
# The review bench at clk_hist 125 MHz with clk_ro 75 MHz, outside sign-off, whose runs take the grade's clk_ro
# of 90 MHz. 28-shot frames must run without extension and 27-shot frames must each be extended once, at every
# seed. The broken runs put each frame length on the other side of the readout time (27 and 28 shots), and
# each must fail at every seed.
PAIRING_DIR     ?= build/review_pairing
PAIRING_SEEDS   ?= 1 2 3 4
PAIRING_PERIODS := HIST_PERIOD=8.0 RO_PERIOD=13.333 AHB_PERIOD=20.0
PAIRING_GRADE   := 125/75/50 MHz
PAIRING_SEEN    := PERIODS clk_hist 8.000 ns, clk_ro 13.333 ns, clk_ahb 20.000 ns
PAIRING_RUNS    := steady_frames extended_frames
pairing_shots.steady_frames    := 28
pairing_shots.extended_frames  := 27
pairing_broken.steady_frames   := 27
pairing_broken.extended_frames := 28

# $(1) plusargs, $(2) log
pairing_bench = $(MAKE) --no-print-directory -f tools/sim.mk bench-run THREADS=$(REVIEW_THREADS) $(PAIRING_PERIODS) \
  RUN_TOP=scr_review_tb RUN_RTL="$(shell sed -e 's#//.*##' rtl/files.f)" RUN_BENCH="$(shell cat tests/bench/review.f)" \
  RUN_ARGS="$(1)" RUN_LOG=$(2) RUN_CACHE=$(PAIRING_DIR)/cache 2>> $(2)

.PHONY: review-pairing review-pairing-broken
review-pairing:
	@test -n "$(PAIRING_SEEDS)" || { echo "PAIRING no seed"; exit 1; }
	@rm -rf $(PAIRING_DIR)/runs && mkdir -p $(PAIRING_DIR)/runs
	@failed=0; for item in $(foreach run,$(PAIRING_RUNS),$(foreach seed,$(PAIRING_SEEDS),$(run):$(seed):$(pairing_shots.$(run)))); do \
	  run=$${item%%:*}; seed=$${item#*:}; seed=$${seed%%:*}; shots=$${item##*:}; \
	  log=$(PAIRING_DIR)/runs/$$run.seed$$seed.log; \
	  $(call pairing_bench,+test=$$run +seed=$$seed +frame_shots=$$shots,$$log); status=$$?; \
	  last=$$(grep '^BENCH' $$log | tail -1); \
	  grep -h '^PAIRING' $$log | sed 's/^/  /'; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && grep -q '^$(PAIRING_SEEN)$$' $$log; then \
	    echo "PAIRING $$run seed $$seed passes with $$shots-shot frames at $(PAIRING_GRADE)"; \
	  else \
	    echo "PAIRING $$run seed $$seed FAILED (exit $$status, $${last:-no verdict}, $$(grep -m1 '^PERIODS' $$log || echo 'no periods'))"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	runs=$$(( $(words $(PAIRING_RUNS)) * $(words $(PAIRING_SEEDS)) )); \
	test $$failed -eq 0 || { echo "PAIRING FAIL: $$failed of $$runs runs failed"; exit 1; }; \
	echo "PAIRING PASS: $$runs runs, seeds $(PAIRING_SEEDS)"

review-pairing-broken: review-pairing
	@rm -rf $(PAIRING_DIR)/broken && mkdir -p $(PAIRING_DIR)/broken
	@failed=0; for item in $(foreach run,$(PAIRING_RUNS),$(foreach seed,$(PAIRING_SEEDS),$(run):$(seed):$(pairing_broken.$(run)))); do \
	  run=$${item%%:*}; seed=$${item#*:}; seed=$${seed%%:*}; args=$${item##*:}; args=$${args:+"+frame_shots=$$args"}; \
	  log=$(PAIRING_DIR)/broken/$$run.seed$$seed.log; \
	  $(call pairing_bench,+test=$$run +seed=$$seed $$args,$$log); status=$$?; \
	  frame_miss=$$(grep -m1 '^PAIRING MISS: frame' $$log); \
	  event_miss=$$(grep -m1 '^PAIRING MISS: [0-9]* FRAME_EXTENDED' $$log); \
	  if [ -n "$$args" ] && [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ -n "$$frame_miss" ] && \
	     [ -n "$$event_miss" ] && grep -q '^$(PAIRING_SEEN)$$' $$log; then \
	    echo "PAIRING $$run seed $$seed $$args fails as it must:"; echo "  $$frame_miss"; echo "  $$event_miss"; \
	  else \
	    echo "PAIRING $$run seed $$seed $$args NOT CAUGHT (exit $$status, $$(grep -m1 '^BENCH' $$log || echo 'no verdict'))"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	runs=$$(( $(words $(PAIRING_RUNS)) * $(words $(PAIRING_SEEDS)) )); \
	test $$failed -eq 0 || { echo "PAIRING BROKEN FAIL: $$failed of $$runs broken runs not caught"; exit 1; }; \
	echo "PAIRING BROKEN PASS: every run passes as it is and fails at the other frame length, seeds $(PAIRING_SEEDS)"

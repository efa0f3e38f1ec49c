# HIST PATH AGAINST RELEASE 3.0'S ORGANIZATION
# make hist-org-compare [HIST_ORG_DUT="FILES"] [HIST_ORG_SEEDS="1 2"] [HIST_ORG_CYCLES=N]
# make hist-org-compare-broken [HIST_ORG_BROKEN=PATCH]
# scr_hist_path from HIST_ORG_DUT (rtl/files.f by default) and a renamed copy of release 3.0's HIST path get
# the same random inputs, and every output is compared twice a cycle, each copy on the testbench's own
# macro models. A run passes only on a zero exit with its PASS line. The broken copy, whose read selection
# follows the present address, must end with a mismatch.
HIST_ORG_DIR        ?= build/hist_org
HIST_ORG_DUT        ?= $(shell sed -e 's#//.*##' rtl/files.f)
HIST_ORG_SEEDS      ?= 1 2 3 4
HIST_ORG_CYCLES     ?= 1000000
HIST_ORG_BENCH      ?= tests/hist_org/scr_hist_org_tb.sv
HIST_ORG_BROKEN     ?= tests/cases/hist_org/selection_from_present_address.patch
HIST_ORG_REF_COMMIT := ecfc907b508e83a0594569b49ae010b6ec1d1fea
HIST_ORG_REF_FILES  := scr_sync scr_icg scr_sram_hist scr_ingress scr_window_shift scr_first_photon scr_hist_rmw \
                       scr_header_buf scr_hist_readout scr_hist_ctrl scr_hist_path
HIST_ORG_MODELS     := tb/models/scr_sram_2p.sv tb/models/scr_sram_2p_512x32.sv \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(1) run folder, $(2) files of the path under test, $(3) seeds; one log per seed
define hist_org_runs
rm -rf $(1) && mkdir -p $(1)
python3 scripts/renamed_release_rtl.py --commit $(HIST_ORG_REF_COMMIT) --suffix _r30 --out $(1)/release30 \
  $(HIST_ORG_REF_FILES)
@for seed in $(3); do \
  $(MAKE) --no-print-directory -f tools/sim.mk bench-run SEED=$$seed THREADS=4 RUN_SECONDS=3600 \
    RUN_TOP=scr_hist_org_tb RUN_RTL="$(2) $$(tr '\n' ' ' < $(1)/release30/files.f)" BENCH_KIT="$(HIST_ORG_MODELS)" \
    RUN_BENCH=$(HIST_ORG_BENCH) RUN_ARGS="+seed=$$seed +cycles=$(HIST_ORG_CYCLES)" \
    RUN_LOG=$(1)/seed$$seed.log RUN_CACHE=$(1)/cache; \
  echo "exit $$?" >> $(1)/seed$$seed.log; \
  grep -h -E '^HIST ORG (seed|COUNTS (compared|frames)|PASS|MISMATCH|UNKNOWN)' $(1)/seed$$seed.log | cut -c1-240; \
  tail -1 $(1)/seed$$seed.log; \
done
endef

.PHONY: hist-org-compare hist-org-compare-broken
hist-org-compare:
	$(call hist_org_runs,$(HIST_ORG_DIR)/current,$(HIST_ORG_DUT),$(HIST_ORG_SEEDS))
	@failed=0; for seed in $(HIST_ORG_SEEDS); do \
	  log=$(HIST_ORG_DIR)/current/seed$$seed.log; \
	  if ! grep -q '^exit 0$$' $$log || ! grep -q '^HIST ORG PASS' $$log || grep -q -i -E 'error|fatal|mismatch' $$log; then \
	    echo "HIST ORG seed $$seed FAILED: see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || { echo "HIST ORG FAIL: $$failed of $(words $(HIST_ORG_SEEDS)) seeds"; exit 1; }; \
	echo "HIST ORG PASS: $(words $(HIST_ORG_SEEDS)) seeds of $(HIST_ORG_CYCLES) cycles equal to release 3.0's organization"

hist-org-compare-broken:
	rm -rf $(HIST_ORG_DIR)/broken_rtl && mkdir -p $(HIST_ORG_DIR)/broken_rtl
	patch -s -o - rtl/scr_sram_hist.sv < $(HIST_ORG_BROKEN) > $(HIST_ORG_DIR)/broken_rtl/scr_sram_hist.sv
	$(call hist_org_runs,$(HIST_ORG_DIR)/broken,$(patsubst rtl/scr_sram_hist.sv,$(HIST_ORG_DIR)/broken_rtl/scr_sram_hist.sv,$(HIST_ORG_DUT)),1)
	@log=$(HIST_ORG_DIR)/broken/seed1.log; \
	  if grep -q '^HIST ORG MISMATCH' $$log && ! grep -q '^exit 0$$' $$log; then \
	    echo "HIST ORG broken copy fails as it must: $$(grep -m1 '^HIST ORG MISMATCH' $$log | cut -c1-200)"; \
	  else \
	    echo "HIST ORG broken copy NOT CAUGHT: see $$log"; exit 1; \
	  fi

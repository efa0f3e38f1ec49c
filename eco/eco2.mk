# RELEASE 2.1 (METAL-ONLY ECO)
# The 2.0 sources stay as they are. make copies rtl/, tb/, model/ and design.json
# under $(ECO_SRC), applies the patches of eco/ in name order, and synthesizes the
# copy with the same script, for equivalence and as the source of the new logic.
ECO_BUILD   := build/$(DESIGN)_eco2
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SDC     := eco/shot_overrun_rtl.sdc
ECO_FUNC_SDC := $(ECO_SRC)/constraints/func.sdc
ECO_SOURCES := design.json $(RTL_LIST) $(RTL_FILES) tb/bench.f $(wildcard tb/*.sv tb/*.svh tb/models/*.sv model/*.sv) \
  $(FUNC_SDC) $(ECO_SDC)

.PHONY: eco-src eco-synth eco-equiv eco-reset-x-rtl

$(eval $(call stamp,eco_src,$$(ECO_SOURCES) $$(ECO_PATCHES) eco/copy_design.py,,,$(ECO_STAMPS)))
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: $(ECO_STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/copy_design.py $(ECO_SRC)
	mkdir -p $(dir $(ECO_FUNC_SDC))
	cat $(FUNC_SDC) $(ECO_SDC) > $(ECO_FUNC_SDC)

# SYNTHESIS OF THE COPY
# The main line's synthesis rule, run on the copy's file list in the ECO folder, so
# the stamp, the script and the log are those of make synth. The functional SDC is
# followed by the ECO's crossing constraint, without which synthesis times the new
# toggle to its first stage as a clk_hist to clk_ahb path and misses clk_ahb by 1 ns.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) FUNC_SDC=$(ECO_FUNC_SDC)
eco-synth: eco-src
	$(ECO_MAKE) synth

# EQUIVALENCE OF THE COPY
# The copy's synthesized netlist against the patched RTL, with scan held off.
eco-equiv: eco-synth
	$(ECO_MAKE) equiv

# FOUR-STATE RESET OF THE PATCHED RTL
# The reset test reads ID, IRQ_STATUS and IRQ_ENABLE after each reset, so an unknown
# in the overrun synchronizer or in bit 4 shows in the read data; it expects the
# 2.1 ID version.
$(eval $(call stamp,eco_reset_rtl,$$(ECO_SOURCES) $$(ECO_PATCHES) eco/copy_design.py $$(RESET_X_INPUTS),,$(ECO_SRC)/design.json,$(ECO_STAMPS)))
# Its folder is not reset_x/, which make reset-x uses when a sub-make runs with
# BUILD=$(ECO_BUILD).
ECO_RESET_X_RTL = $(ECO_BUILD)/reset_x_rtl
eco-reset-x-rtl: $(ECO_RESET_X_RTL)/passed
$(ECO_RESET_X_RTL)/passed: $(ECO_STAMPS)/eco_reset_rtl.sha256
	rm -rf $(ECO_RESET_X_RTL) && mkdir -p $(ECO_RESET_X_RTL)
	$(call run_reset_x,-f $(ECO_RTL_LIST) +id_version=03,$(ECO_RESET_X_RTL))
	touch $@

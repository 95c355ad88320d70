# Line coverage of the image's RTL by the top-level testbenches (release check)

COV_BUILD := $(BUILD)/cov
COV_THRESHOLD ?= 90

# The testbench variables of mk/tb.mk are read after this file, so they are
# used only in recipes. The prerequisites name the same sources by pattern.
COV_SOURCES = $(wildcard rtl/*/*.v rtl/*/*.vh sim/ecp5/*.v tests/tb/*.v tests/tb/*.vh)
COV_SYSTEM_BIN := $(COV_BUILD)/system/tb_system
COV_TOP_BIN := $(COV_BUILD)/top/tb_top

.PHONY: coverage cov-build cov-run cov-report

coverage: cov-build
	@start=$$(date +%s); \
	status=0; $(MAKE) --no-print-directory cov-run || status=1; \
	$(MAKE) --no-print-directory cov-report || status=1; \
	echo "coverage: $$(( $$(date +%s) - start )) s of runs and report"; \
	if [ $$status -ne 0 ]; then echo "coverage: FAILED"; exit 1; fi; echo "coverage: passed"

# Same sources and options as the testbench builds, with line coverage only
$(COV_SYSTEM_BIN): $(COV_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module tb_system -Mdir $(@D) -o tb_system \
	    tests/tb/tb_system.v tests/tb/link_driver.v $(filter %.v,$(TB_TOP_RTL)) $(TB_TOP_MODELS)

$(COV_TOP_BIN): $(COV_SOURCES)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line --top-module tb_top -Mdir $(@D) -o tb_top \
	    tests/tb/tb_top.v tests/tb/link_driver.v $(filter %.v,$(TB_TOP_RTL)) $(TB_TOP_MODELS)

cov-build: $(COV_SYSTEM_BIN) $(COV_TOP_BIN)
	$(MAKE) --no-print-directory $(TB_SYSTEM_CASES)/ci/frames.hex $(TB_RX_CASES) tb-cases

# Run one testbench as its make target does. The run fails on a non-zero
# exit, a last line that counts failures, an assertion of the RTL or a
# missing coverage file. Old coverage files are removed first so that a
# crashed run cannot leave a stale one behind.
define cov_run
	@rm -f $(COV_BUILD)/$(1).dat $(COV_BUILD)/$(1).failed
	@echo "$(2) $(3)"
	@status=0; timeout $(4) $(2) $(3) +verilator+coverage+file+$(COV_BUILD)/$(1).dat \
	    > $(COV_BUILD)/$(1).log 2>&1 || status=$$?; \
	tail -1 $(COV_BUILD)/$(1).log; \
	if [ $$status -ne 0 ] || ! tail -1 $(COV_BUILD)/$(1).log | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	    grep -E 'FAIL|Error|error' $(COV_BUILD)/$(1).log | head -20; \
	    echo "$(1): run failed (exit $$status)"; echo run >> $(COV_BUILD)/$(1).failed; fi; \
	if grep -q '%Error' $(COV_BUILD)/$(1).log; then grep -m 5 '%Error' $(COV_BUILD)/$(1).log; \
	    echo "$(1): assertions of the RTL fired"; echo assertions >> $(COV_BUILD)/$(1).failed; fi; \
	if [ ! -s $(COV_BUILD)/$(1).dat ]; then \
	    echo "$(1): no coverage file written"; echo dat >> $(COV_BUILD)/$(1).failed; fi
endef

# The plusargs are those of tb-system and tb-top in mk/tb.mk and must follow
# them when they change.
cov-run:
	$(call cov_run,system,$(COV_SYSTEM_BIN),$(TB_SYSTEM_RUN) +link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci \
	    +events=96 +links_after_configuration +pll_phase=0 +clkdivf_phase=0 +bunch_loss_after=32 \
	    +pll_phase_relock=1 +clkdivf_phase_relock=1 +pll_b_unlock_after=64,1200)
	$(call cov_run,disturbed,$(COV_SYSTEM_BIN),$(TB_SYSTEM_RUN) +link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci \
	    +events=96 +links_after_configuration +pll_phase=1 +clkdivf_phase=1 $(TB_SYSTEM_DISTURBANCES),1200)
	$(call cov_run,gapearly,$(COV_SYSTEM_BIN),$(TB_SYSTEM_RUN) +case=$(TB_SYSTEM_CASES)/ci +events=72 \
	    +links_after_configuration +pll_phase=0 +clkdivf_phase=0 +clkdivf_phase_relock=1 $(TB_SYSTEM_LINK_GAPS) \
	    $(TB_SYSTEM_LINK_GAPS_EARLY),1200)
	$(call cov_run,gaplate,$(COV_SYSTEM_BIN),$(TB_SYSTEM_RUN) +case=$(TB_SYSTEM_CASES)/ci +events=72 \
	    +links_after_configuration +pll_phase=1 +clkdivf_phase=1 +clkdivf_phase_relock=0 $(TB_SYSTEM_LINK_GAPS) \
	    $(TB_SYSTEM_LINK_GAPS_LATE),1200)
	$(call cov_run,top,$(COV_TOP_BIN),+verilator+quiet +verilator+seed+$(TB_SEED) +verilator+error+limit+1000 \
	    +pll_lock_ns=2000 +case=$(MODEL_CASES)/badcrc +repeated_case=$(MODEL_CASES)/falselock,900)
	@if ls $(COV_BUILD)/*.failed > /dev/null 2>&1; then echo "cov-run: a testbench run failed"; exit 1; fi

# Merge the runs. A missing coverage file stops the report with an error,
# so no figure is printed from part of the runs.
COV_DAT_FILES := $(COV_BUILD)/system.dat $(COV_BUILD)/disturbed.dat $(COV_BUILD)/gapearly.dat \
	$(COV_BUILD)/gaplate.dat $(COV_BUILD)/top.dat

cov-report:
	@rm -rf $(COV_BUILD)/*.info $(COV_BUILD)/annotated $(COV_BUILD)/uncovered.txt
	@for dat in $(COV_DAT_FILES); do test -s $$dat || { echo "coverage: FAILED, $$dat missing"; exit 1; }; done
	verilator_coverage --write-info $(COV_BUILD)/merged.info $(COV_DAT_FILES)
	verilator_coverage --write-info $(COV_BUILD)/system.info $(COV_BUILD)/system.dat
	verilator_coverage --write-info $(COV_BUILD)/disturbed.info $(COV_BUILD)/disturbed.dat
	verilator_coverage --write-info $(COV_BUILD)/gapearly.info $(COV_BUILD)/gapearly.dat
	verilator_coverage --write-info $(COV_BUILD)/gaplate.info $(COV_BUILD)/gaplate.dat
	verilator_coverage --write-info $(COV_BUILD)/top.info $(COV_BUILD)/top.dat
	verilator_coverage --annotate $(COV_BUILD)/annotated --annotate-min 1 $(COV_DAT_FILES)
	python3 tools/line_coverage.py --threshold $(COV_THRESHOLD) --root rtl --dat $(COV_DAT_FILES) \
	    --info $(COV_BUILD)/merged.info --run system=$(COV_BUILD)/system.info \
	    --run disturbed=$(COV_BUILD)/disturbed.info --run gapearly=$(COV_BUILD)/gapearly.info \
	    --run gaplate=$(COV_BUILD)/gaplate.info --run top=$(COV_BUILD)/top.info \
	    --uncovered $(COV_BUILD)/uncovered.txt

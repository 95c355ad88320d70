# Link receivers: lint, smoke tests in Icarus and Verilator, equivalence with a
# reference commit, area and out-of-context timing
RX_DIR := $(BUILD)/rx
RX_RTL := $(wildcard rtl/rx/*.v)
RX_LOGIC := $(filter-out rtl/rx/rx_links.v,$(RX_RTL))
RX_MODELS := $(wildcard sim/ecp5/*.v)
RX_SEEDS := 1 2 3
RX_RX_RESET_EVENTS := 560
RX_CORE_RESET_EVENTS := 160

.PHONY: rx-lint rx-smoke rx-smoke-verilator rx-ooc

rx-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
	    -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -Wno-PROCASSINIT --top-module rx_logic $(RX_LOGIC)

# every run must print its PASS line, anything else fails
rx-smoke: $(RX_DIR)/smoke.vvp $(RX_DIR)/models.vvp
	@for seed in $(RX_SEEDS); do \
	    timeout 900 vvp -n $(RX_DIR)/smoke.vvp +seed=$$seed > $(RX_DIR)/smoke-$$seed.log 2>&1; \
	    grep -v skew $(RX_DIR)/smoke-$$seed.log | grep "rx_smoke:" | tail -9; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/smoke-$$seed.log || exit 1; \
	done
	timeout 900 vvp -n $(RX_DIR)/smoke.vvp +seed=1 +repeat_marker +relock_layer=3 +events=200 > $(RX_DIR)/smoke-relock.log 2>&1; \
	    grep -v skew $(RX_DIR)/smoke-relock.log | grep "rx_smoke:" | tail -9; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/smoke-relock.log
	timeout 1500 vvp -n $(RX_DIR)/smoke.vvp +seed=2 +rx_reset_test +events=$(RX_RX_RESET_EVENTS) > $(RX_DIR)/smoke-rx-reset.log 2>&1; \
	    grep "rx_smoke: \(rx reset\|all layers\|FAIL\)" $(RX_DIR)/smoke-rx-reset.log | head -30; \
	    grep "rx_smoke:" $(RX_DIR)/smoke-rx-reset.log | tail -6; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/smoke-rx-reset.log
	timeout 900 vvp -n $(RX_DIR)/smoke.vvp +seed=3 +core_reset_test +events=$(RX_CORE_RESET_EVENTS) > $(RX_DIR)/smoke-core-reset.log 2>&1; \
	    grep "rx_smoke: \(core reset\|receive logic\|FAIL\)" $(RX_DIR)/smoke-core-reset.log | head -30; \
	    grep "rx_smoke:" $(RX_DIR)/smoke-core-reset.log | tail -6; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/smoke-core-reset.log
	@for phase in 0 1; do \
	    timeout 300 vvp -n $(RX_DIR)/models.vvp +pll_phase=$$phase +clkdivf_phase=$$phase > $(RX_DIR)/models-$$phase.log 2>&1; \
	    grep "rx_smoke_models:" $(RX_DIR)/models-$$phase.log; \
	    grep -q "^rx_smoke_models: PASS" $(RX_DIR)/models-$$phase.log || exit 1; \
	done

$(RX_DIR)/smoke.vvp: tests/tb/rx_smoke_tb.v $(RX_RTL) $(RX_MODELS)
	@mkdir -p $(RX_DIR)
	iverilog -g2012 -o $@ -s rx_smoke_tb $^

$(RX_DIR)/models.vvp: tests/tb/rx_smoke_models_tb.v $(RX_MODELS)
	@mkdir -p $(RX_DIR)
	iverilog -g2012 -o $@ -s rx_smoke_models_tb $^

rx-smoke-verilator: $(RX_DIR)/verilator/rx_smoke $(RX_DIR)/verilator-models/rx_smoke_models
	@for seed in $(RX_SEEDS); do \
	    timeout 900 $(RX_DIR)/verilator/rx_smoke +seed=$$seed > $(RX_DIR)/vsmoke-$$seed.log 2>&1; \
	    grep -v skew $(RX_DIR)/vsmoke-$$seed.log | grep "rx_smoke:" | tail -9; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/vsmoke-$$seed.log || exit 1; \
	done
	timeout 900 $(RX_DIR)/verilator/rx_smoke +seed=2 +repeat_marker +relock_layer=3 +events=200 > $(RX_DIR)/vsmoke-relock.log 2>&1; \
	    grep -v skew $(RX_DIR)/vsmoke-relock.log | grep "rx_smoke:" | tail -9; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/vsmoke-relock.log
	timeout 900 $(RX_DIR)/verilator/rx_smoke +seed=1 +rx_reset_test +events=$(RX_RX_RESET_EVENTS) > $(RX_DIR)/vsmoke-rx-reset.log 2>&1; \
	    grep "rx_smoke: \(rx reset\|all layers\|FAIL\)" $(RX_DIR)/vsmoke-rx-reset.log | head -30; \
	    grep "rx_smoke:" $(RX_DIR)/vsmoke-rx-reset.log | tail -6; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/vsmoke-rx-reset.log
	timeout 900 $(RX_DIR)/verilator/rx_smoke +seed=2 +core_reset_test +events=$(RX_CORE_RESET_EVENTS) > $(RX_DIR)/vsmoke-core-reset.log 2>&1; \
	    grep "rx_smoke: \(core reset\|receive logic\|FAIL\)" $(RX_DIR)/vsmoke-core-reset.log | head -30; \
	    grep "rx_smoke:" $(RX_DIR)/vsmoke-core-reset.log | tail -6; \
	    grep -q "^rx_smoke: PASS" $(RX_DIR)/vsmoke-core-reset.log
	@for phase in 0 1; do \
	    timeout 300 $(RX_DIR)/verilator-models/rx_smoke_models +pll_phase=$$phase +clkdivf_phase=$$phase > $(RX_DIR)/vmodels-$$phase.log 2>&1; \
	    grep "rx_smoke_models:" $(RX_DIR)/vmodels-$$phase.log; \
	    grep -q "^rx_smoke_models: PASS" $(RX_DIR)/vmodels-$$phase.log || exit 1; \
	done

RX_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

$(RX_DIR)/verilator/rx_smoke: tests/tb/rx_smoke_tb.v $(RX_RTL) $(RX_MODELS)
	$(RX_VERILATOR) --top-module rx_smoke_tb -Mdir $(RX_DIR)/verilator -o rx_smoke $^

$(RX_DIR)/verilator-models/rx_smoke_models: tests/tb/rx_smoke_models_tb.v $(RX_MODELS)
	$(RX_VERILATOR) --top-module rx_smoke_models_tb -Mdir $(RX_DIR)/verilator-models -o rx_smoke_models $^

# Receive logic without the I/O primitives on grade 7, rx_sclk at 160 MHz and
# core_clk at 133 MHz, the seeds placed side by side. flow/ooc.sh takes one
# frequency for all clocks, so the clocks are set here in a pre-pack script.
RX_OOC := $(RX_DIR)/ooc
RX_OOC_SEEDS ?= 1 2

$(RX_OOC)/rx_logic.json: $(RX_LOGIC)
	@mkdir -p $(RX_OOC)
	TMPDIR=/tmp yosys -q -l $(RX_OOC)/synth.log -p "read_verilog -sv $^; synth_ecp5 -nowidelut -top rx_logic -json $@"

rx-ooc: $(RX_OOC)/rx_logic.json
	printf 'ctx.addClock("rx_sclk", 160)\nctx.addClock("core_clk", 133)\n' > $(RX_OOC)/clocks.py
	@set -o pipefail; pids=""; for seed in $(RX_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --json $< \
	        --pre-pack $(RX_OOC)/clocks.py --seed $$seed --placer static \
	        --report $(RX_OOC)/report-$$seed.json --detailed-timing-report \
	        --log $(RX_OOC)/nextpnr-$$seed.log -q & pids="$$pids $$!"; \
	done; failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for seed in $(RX_OOC_SEEDS); do \
	    echo "seed $$seed"; python3 flow/report.py $(RX_OOC)/report-$$seed.json | tee $(RX_OOC)/summary-$$seed.txt || failed=1; \
	done; exit $$failed

# Equivalence with the receive logic and register block of RX_REFERENCE, the
# commit before the area work. The reference sources are taken from git with
# their modules renamed, and tests/tb/rx_links_compare.v runs them beside
# the current RTL under the smoke testbench, comparing every output and
# register read in every cycle. A run passes only with its smoke PASS line
# and zero mismatches.
RX_REFERENCE ?= 7cbce201f76bd9019d950570c5c83dcbd06ed1ab
RX_EQUIVALENCE := $(BUILD)/rx-equivalence
RX_REFERENCE_MODULES := rx_logic rx_layer rx_pair rx_search rx_counter rx_event_ram rx_reader rx_restart rx_registers
RX_EQUIVALENCE_RUNS := seed1:+seed=1 relock:+seed=2+repeat_marker+relock_layer=3+events=200 \
	rxreset:+seed=1+rx_reset_test+events=$(RX_RX_RESET_EVENTS) corereset:+seed=2+core_reset_test+events=160

.PHONY: rx-equivalence

$(RX_EQUIVALENCE)/reference.v:
	@mkdir -p $(@D)
	git cat-file -e $(RX_REFERENCE)^{commit}
	( for file in $(filter-out rtl/rx/rx_links.v,$(shell git ls-tree --name-only $(RX_REFERENCE) rtl/rx/)) \
	      rtl/top/rx_registers.v; do git show $(RX_REFERENCE):$$file; done ) \
	    | sed -E $(foreach m,$(RX_REFERENCE_MODULES),-e 's/\b$(m)\b/$(m)_reference/g') > $@.tmp
	@for m in $(RX_REFERENCE_MODULES); do grep -q "^module $${m}_reference" $@.tmp \
	    || { echo "rx-equivalence: $$m missing from the reference"; exit 1; }; done
	mv $@.tmp $@

RX_REGISTERS_RTL := rtl/top/rx_registers.v

$(RX_EQUIVALENCE)/obj/rx_equivalence: tests/tb/rx_smoke_tb.v tests/tb/rx_links_compare.v $(RX_LOGIC) \
	    $(RX_REGISTERS_RTL) $(RX_EQUIVALENCE)/reference.v $(RX_MODELS)
	$(RX_VERILATOR) --top-module rx_smoke_tb -Mdir $(@D) -o rx_equivalence $^

rx-equivalence: $(RX_EQUIVALENCE)/obj/rx_equivalence
	@failed=0; for run in $(RX_EQUIVALENCE_RUNS); do \
	    name=$${run%%:*}; args=$$(echo $${run#*:} | tr '+' ' ' | sed 's/ / +/g'); \
	    timeout 1200 $< $$args > $(RX_EQUIVALENCE)/$$name.log 2>&1; \
	    echo "$$name: $$(grep '^rx_smoke: \(PASS\|FAIL\)' $(RX_EQUIVALENCE)/$$name.log | head -1)"; \
	    grep "rx_equivalence:" $(RX_EQUIVALENCE)/$$name.log | head -5; \
	    grep -q "^rx_smoke: PASS" $(RX_EQUIVALENCE)/$$name.log \
	        && grep -q "^rx_equivalence: 0 mismatches" $(RX_EQUIVALENCE)/$$name.log || failed=1; \
	done; exit $$failed

# Area of the receive logic with its register block, hierarchy kept as in
# the image, LUT4 equivalents per module (CCU2C 2, DPR16X4 6)
RX_UNIT := $(BUILD)/rx-unit
RX_UNIT_RTL = flow/rx_unit.v $(RX_LOGIC) $(RX_REGISTERS_RTL)

.PHONY: rx-area rx-ooc-unit

$(RX_UNIT)/rx_unit.json: $(RX_UNIT_RTL)
	@mkdir -p $(RX_UNIT)
	TMPDIR=/tmp yosys -q -l $(RX_UNIT)/synth.log -p "read_verilog -sv $^; \
	    synth_ecp5 -nowidelut -noflatten -top rx_unit -json $@.tmp; tee -q -o $(RX_UNIT)/stat.json stat -json" \
	    && mv $@.tmp $@

rx-area: $(RX_UNIT)/rx_unit.json
	set -o pipefail; python3 flow/area.py $(RX_UNIT)/stat.json rx_unit | tee $(RX_UNIT)/area.txt

# The unit placed like rx-ooc, which also times the register read from the
# counter and status outputs of the receive logic
rx-ooc-unit: $(RX_UNIT)/rx_unit.json
	printf 'ctx.addClock("rx_sclk", 160)\nctx.addClock("core_clk", 133)\n' > $(RX_UNIT)/clocks.py
	@set -o pipefail; pids=""; for seed in $(RX_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --json $< \
	        --pre-pack $(RX_UNIT)/clocks.py --seed $$seed --placer static \
	        --report $(RX_UNIT)/report-$$seed.json --detailed-timing-report \
	        --log $(RX_UNIT)/nextpnr-$$seed.log -q & pids="$$pids $$!"; \
	done; failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for seed in $(RX_OOC_SEEDS); do \
	    echo "seed $$seed"; python3 flow/report.py $(RX_UNIT)/report-$$seed.json | tee $(RX_UNIT)/summary-$$seed.txt || failed=1; \
	done; exit $$failed

# Output framer and timing unit: lint, smoke simulation, out-of-context timing
TX_DIR := $(BUILD)/tx
TX_RTL := rtl/tx/tx_framer.v rtl/tx/tx_framer_core.v rtl/timing/timing_unit.v rtl/timing/event_strobe.v
TX_MODELS := sim/ecp5/ODDRX2F.v sim/ecp5/CLKDIVF.v sim/ecp5/ECLKSYNCB.v

# phase cases: tx (CLKDIVF), core and link (PLL B), and the arrival cycle
TX_SMOKE_CASES := \
	"+clkdivf_phase=0" \
	"+clkdivf_phase=1 +core_offset=1" \
	"+clkdivf_phase=0 +link_offset=1 +arrival_cycle=40" \
	"+clkdivf_phase=1 +core_offset=1 +link_offset=1 +arrival_cycle=2"

.PHONY: tx-lint tx-smoke tx-ooc tx-ooc-clocks
tx-lint:
	verilator --lint-only -Wall -Wno-PROCASSINIT --top-module timing_unit rtl/timing/timing_unit.v rtl/timing/event_strobe.v
	verilator --lint-only -Wall -Wno-PROCASSINIT --top-module tx_framer_core rtl/tx/tx_framer_core.v

$(TX_DIR)/tx_smoke.vvp: tests/tb/tx_smoke.v $(TX_RTL) $(TX_MODELS)
	@mkdir -p $(TX_DIR)
	iverilog -g2012 -o $@ tests/tb/tx_smoke.v $(TX_RTL) $(TX_MODELS)

# every case must print its summary line with no failure
tx-smoke: $(TX_DIR)/tx_smoke.vvp
	@rm -f $(TX_DIR)/tx_smoke.log
	@for args in $(TX_SMOKE_CASES); do \
		echo "tx_smoke $$args"; \
		timeout 600 vvp -n $< $$args > $(TX_DIR)/tx_smoke.run 2>&1; \
		cat $(TX_DIR)/tx_smoke.run >> $(TX_DIR)/tx_smoke.log; \
		grep -q "^tx_smoke: [1-9][0-9]* passed, 0 failed" $(TX_DIR)/tx_smoke.run || { cat $(TX_DIR)/tx_smoke.run; exit 1; }; \
	done
	@grep "^tx_smoke:" $(TX_DIR)/tx_smoke.log

# timing unit and bunch gap monitor alone, each run a testbench and its arguments
TIMING_UNIT_RUNS := \
	"timing_unit_tb +scenario=number" \
	"timing_unit_tb +scenario=spread" \
	"timing_unit_tb +scenario=spread_drift +rx_offset=5.0" \
	"timing_unit_tb +scenario=false_alone" \
	"timing_unit_tb +scenario=false_majority +false_cycle=33" \
	"timing_unit_tb +scenario=false_majority +false_cycle=18" \
	"timing_unit_tb +scenario=false_majority +false_cycle=19" \
	"timing_unit_tb +scenario=false_majority_failed +false_cycle=33" \
	"timing_unit_tb +scenario=false_majority_failed +false_cycle=18 +failed_layer=9" \
	"timing_unit_tb +scenario=pause" \
	"timing_unit_tb +scenario=pause +rx_stop_ns=100" \
	"timing_unit_tb +scenario=spread_return +gap=3 +order_seed=3" \
	"timing_unit_tb +scenario=spread_return +rx_shift=-1 +gap=1 +order_seed=4" \
	"timing_unit_tb +scenario=spread_return +rx_shift=1 +gap=3 +order_seed=3" \
	"timing_unit_tb +scenario=spread_return +drift_ns=-1.5 +gap=3 +order_seed=4" \
	"timing_unit_tb +scenario=spread_return +two_cycles +gap=1 +order_seed=1" \
	"timing_unit_tb +scenario=spread_return +two_cycles +rx_shift=1 +gap=1 +order_seed=2" \
	"timing_unit_tb +scenario=spread_return +two_cycles +rx_shift=-1 +gap=3 +order_seed=5" \
	"timing_unit_tb +scenario=false_pair +drop_slots=6" \
	"timing_unit_tb +scenario=false_pair +drop_slots=20" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=33 +failures=1 +gap=1 +order_seed=1" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=18 +failures=2 +gap=3 +order_seed=2" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=19 +failures=3 +gap=1 +order_seed=3" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=33 +failures=4 +gap=3 +order_seed=1" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=18 +failures=5 +gap=1 +order_seed=2" \
	"bunch_gap_tb +duty=36" \
	"bunch_gap_tb +duty=64"

$(TX_DIR)/timing_unit_tb.vvp: tests/tb/timing_unit_tb.v tests/tb/tb_report.vh rtl/timing/timing_unit.v rtl/timing/event_strobe.v
	@mkdir -p $(TX_DIR)
	iverilog -g2012 -Itests/tb -o $@ $(filter %.v,$^)

$(TX_DIR)/bunch_gap_tb.vvp: tests/tb/bunch_gap_tb.v tests/tb/tb_report.vh rtl/top/bunch_gap_monitor.v
	@mkdir -p $(TX_DIR)
	iverilog -g2012 -Itests/tb -o $@ $(filter %.v,$^)

# A run passes when it exits with zero and its last line counts no failure.
.PHONY: timing-unit
timing-unit: $(TX_DIR)/timing_unit_tb.vvp $(TX_DIR)/bunch_gap_tb.vvp
	@rm -f $(TX_DIR)/timing_unit.log; failed=0; \
	for run in $(TIMING_UNIT_RUNS); do \
		set -- $$run; echo "$$run"; \
		timeout 300 vvp -n $(TX_DIR)/$$1.vvp "$${@:2}" > $(TX_DIR)/timing_unit.run 2>&1; status=$$?; \
		cat $(TX_DIR)/timing_unit.run >> $(TX_DIR)/timing_unit.log; \
		tail -1 $(TX_DIR)/timing_unit.run; \
		if [ $$status -ne 0 ] || ! tail -1 $(TX_DIR)/timing_unit.run | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
			grep FAIL $(TX_DIR)/timing_unit.run | head -20; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "timing-unit: $$failed runs failed"; exit 1; fi; \
	echo "timing-unit: passed"

# grade 7, a third above the fastest clock of each unit
tx-ooc:
	flow/ooc.sh tx_framer_core tx_framer_core 160 7 1 rtl/tx/tx_framer_core.v
	flow/ooc.sh timing_unit timing_unit 160 7 1 rtl/timing/timing_unit.v rtl/timing/event_strobe.v

# the timing unit again with each clock at a third above its own rate
TX_TIMING_OOC := $(TX_DIR)/ooc-timing_unit-s7
tx-ooc-clocks:
	@mkdir -p $(TX_TIMING_OOC)
	yosys -q -l $(TX_TIMING_OOC)/synth.log -p "read_verilog -sv rtl/timing/timing_unit.v rtl/timing/event_strobe.v; synth_ecp5 -nowidelut -top timing_unit -json $(TX_TIMING_OOC)/timing_unit.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 7 --out-of-context --seed 1 --placer static \
		--pre-pack rtl/timing/timing_unit_clocks.py --json $(TX_TIMING_OOC)/timing_unit.json \
		--report $(TX_TIMING_OOC)/report.json --log $(TX_TIMING_OOC)/nextpnr.log -q
	python3 flow/report.py $(TX_TIMING_OOC)/report.json | tee $(TX_TIMING_OOC)/summary.txt

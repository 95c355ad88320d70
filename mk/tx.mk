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
	"timing_unit_tb +scenario=spread +absent_slots=300" \
	"timing_unit_tb +scenario=spread_drift +rx_offset=5.0" \
	"timing_unit_tb +scenario=false_alone" \
	"timing_unit_tb +scenario=false_majority +false_cycle=33" \
	"timing_unit_tb +scenario=false_majority +false_cycle=18" \
	"timing_unit_tb +scenario=false_majority +false_cycle=19" \
	"timing_unit_tb +scenario=false_majority +false_cycle=36" \
	"timing_unit_tb +scenario=false_majority +false_cycle=37" \
	"timing_unit_tb +scenario=false_majority +false_cycle=38" \
	"timing_unit_tb +scenario=false_majority_failed +false_cycle=33" \
	"timing_unit_tb +scenario=false_majority_failed +false_cycle=18 +failed_layer=9" \
	"timing_unit_tb +scenario=false_near_failed +false_cycle=36" \
	"timing_unit_tb +scenario=false_near_failed +false_cycle=37 +failed_layer=9" \
	"timing_unit_tb +scenario=false_near_stagger +false_cycle=36" \
	"timing_unit_tb +scenario=false_near_stagger +false_cycle=37 +failed_layer=9" \
	"timing_unit_tb +scenario=pause" \
	"timing_unit_tb +scenario=pause +rx_stop_ns=100" \
	"timing_unit_tb +scenario=spread_return +gap=3 +order_seed=3" \
	"timing_unit_tb +scenario=spread_return +rx_shift=-1 +gap=1 +order_seed=4" \
	"timing_unit_tb +scenario=spread_return +rx_shift=1 +gap=3 +order_seed=3" \
	"timing_unit_tb +scenario=spread_return +drift_ns=-1.5 +gap=3 +order_seed=4" \
	"timing_unit_tb +scenario=spread_return +two_cycles +gap=1 +order_seed=1" \
	"timing_unit_tb +scenario=spread_return +two_cycles +rx_shift=1 +gap=1 +order_seed=2" \
	"timing_unit_tb +scenario=spread_return +two_cycles +rx_shift=-1 +gap=3 +order_seed=5" \
	"timing_unit_tb +scenario=spread_return +stop_slots=300 +gap=3 +order_seed=3" \
	"timing_unit_tb +scenario=spread_failed_relock +gap=1 +order_seed=1" \
	"timing_unit_tb +scenario=minority_moved" \
	"timing_unit_tb +scenario=minority_moved +failed_layer=-1" \
	"timing_unit_tb +scenario=most_drifted" \
	"timing_unit_tb +scenario=false_pair +drop_slots=6" \
	"timing_unit_tb +scenario=false_pair +drop_slots=20" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=33 +failures=1 +gap=1 +order_seed=1" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=18 +failures=2 +gap=3 +order_seed=2" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=19 +failures=3 +gap=1 +order_seed=3" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=33 +failures=4 +gap=3 +order_seed=1" \
	"timing_unit_tb +scenario=false_majority_failures +false_cycle=18 +failures=5 +gap=1 +order_seed=2" \
	"timing_unit_tb +scenario=partial_reset +late=1 +away_slots=40" \
	"timing_unit_tb +scenario=partial_reset +late=2 +away_slots=40" \
	"timing_unit_tb +scenario=partial_reset +late=3 +away_slots=40 +main_cycle=41" \
	"timing_unit_tb +scenario=partial_reset +late=1 +away_slots=150" \
	"timing_unit_tb +scenario=partial_reset +late=2 +away_slots=150" \
	"timing_unit_tb +scenario=partial_reset +late=3 +away_slots=150" \
	"timing_unit_tb +scenario=partial_reset +late=1 +away_slots=300 +main_cycle=41" \
	"timing_unit_tb +scenario=partial_reset +late=2 +away_slots=300" \
	"timing_unit_tb +scenario=partial_reset +late=3 +away_slots=300 +main_cycle=42" \
	"timing_unit_tb +scenario=partial_reset_dead +failed_layer=9" \
	"timing_unit_tb +scenario=partial_reset_dead +failed_layer=9 +reset_slots=0" \
	"timing_unit_tb +scenario=partial_reset_dead +failed_layer=9 +fail_wait=100" \
	"timing_unit_tb +scenario=partial_reset_dead +failed_layer=9 +fail_wait=100 +reset_slots=0" \
	"timing_unit_tb +scenario=failed_reset +failures=2" \
	"timing_unit_tb +scenario=failed_reset +failures=6" \
	"timing_unit_tb +scenario=flaky_reset" \
	"timing_unit_tb +scenario=false_near_dead +false_cycle=37 +failures=2 +rx_offset=1.16" \
	"timing_unit_tb +scenario=false_near_dead +false_cycle=44 +failures=4 +rx_offset=4.36" \
	"timing_unit_tb +scenario=false_return +false_layers=4 +false_offset=21 +gap=5 +rx_offset=1.26" \
	"timing_unit_tb +scenario=false_return +false_layers=3 +false_offset=7 +gap=5 +rx_offset=3.75" \
	"timing_unit_tb +scenario=false_return +false_layers=4 +false_offset=-21 +gap=5 +order_seed=2 +rx_offset=2.82" \
	"timing_unit_tb +scenario=grown_reset +drift_ns=-3.9 +rx_shift=-1 +rx_offset=0.25" \
	"timing_unit_tb +scenario=grown_reset +drift_ns=3.9 +rx_shift=1 +rx_offset=0.25" \
	"timing_unit_tb +scenario=false_majority +false_cycle=37 +rx_reset_slots=3 +rx_offset=7.52" \
	"timing_unit_tb +scenario=false_majority +false_cycle=42 +rx_reset_slots=0 +rx_offset=3.13" \
	"timing_unit_tb +scenario=false_majority +false_cycle=43 +rx_stop_ns=100 +rx_offset=7.27" \
	"timing_unit_tb +scenario=false_majority +false_cycle=37 +rx_stop_ns=100 +rx_offset=2.10" \
	"timing_unit_tb +scenario=early_failed +main_cycle=41 +late=5 +failures=3 +fail_wait=300 +rx_offset=3.20" \
	"timing_unit_tb +scenario=early_failed +main_cycle=39 +late=5 +failures=3 +fail_wait=300 +rx_offset=1.80" \
	"timing_unit_tb +scenario=pair_moved +late=2 +rx_offset=0.0" \
	"timing_unit_tb +scenario=pair_moved +late=3 +rx_offset=4.10" \
	"timing_unit_tb +scenario=false_several +false_cycle=33 +fail_wait=10 +rx_offset=1.46" \
	"timing_unit_tb +scenario=false_several +false_cycle=47 +fail_wait=10 +rx_offset=5.72" \
	"timing_unit_tb +scenario=late_join +main_cycle=38 +late=-2 +join_slots=7.0 +rx_offset=7.55" \
	"timing_unit_tb +scenario=late_join +first_layers=3 +main_cycle=38 +late=-2 +join_slots=7.0 +rx_offset=5.73" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=2 +rx_offset=1.0" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=2 +rx_offset=5.0" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=3 +rx_offset=1.0" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=3 +rx_offset=5.0" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=1 +rx_offset=1.0" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=2 +main_cycle=39 +rx_offset=5.0 +loss_ns=3000" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=2 +main_cycle=41 +rx_offset=1.0 +loss_ns=3000" \
	"timing_unit_tb +scenario=partial_first +first_layers=4 +late=3 +main_cycle=41 +rx_offset=5.0 +loss_ns=3000" \
	"timing_unit_tb +scenario=partial_first +first_layers=10 +late=2 +rx_offset=1.0" \
	"timing_unit_tb +scenario=partial_first +first_layers=10 +late=2 +main_cycle=41 +rx_offset=5.0 +loss_ns=3000" \
	"timing_unit_tb +scenario=false_reset +false_cycle=33 +reset_slots=2 +rx_offset=1.0" \
	"timing_unit_tb +scenario=false_reset +false_cycle=38 +reset_slots=5 +rx_offset=5.0" \
	"timing_unit_tb +scenario=false_reset +false_cycle=18 +reset_slots=3 +rx_offset=1.0 +loss_ns=3000" \
	"timing_unit_tb +scenario=drift_reset +drift_ns=-3.9 +rx_shift=-1 +rx_offset=0.25" \
	"timing_unit_tb +scenario=drift_reset +drift_ns=3.9 +rx_shift=1 +rx_offset=0.25 +loss_ns=3000" \
	"timing_unit_tb +scenario=drift_reset +relock_first +false_cycle=33 +drift_ns=3.9 +rx_shift=1 +rx_offset=0.25" \
	"timing_unit_tb +scenario=drift_reset +relock_first +false_cycle=19 +drift_ns=-3.9 +rx_shift=-1 +rx_offset=5.0 +loss_ns=3000" \
	"timing_unit_tb +scenario=join_reset +late=2 +rx_offset=0.25" \
	"timing_unit_tb +scenario=join_reset +late=2 +rx_offset=0.25 +loss_ns=3000" \
	"timing_unit_tb +scenario=join_reset +late=2 +rx_offset=0.25 +restart_ns=-1" \
	"timing_unit_tb +scenario=join_reset +join_first +late=2 +rx_offset=0.25" \
	"timing_unit_tb +scenario=join_reset +join_first +late=2 +rx_offset=5.5 +loss_ns=3000" \
	"timing_unit_tb +scenario=join_reset +late=4 +rx_offset=2.5" \
	"timing_unit_tb +scenario=join_reset +join_first +late=5 +rx_offset=0.25" \
	"timing_unit_tb +scenario=stop_reset +drift_ns=-3.9 +rx_shift=-1 +rx_stop_ns=600 +rx_offset=0.25" \
	"timing_unit_tb +scenario=stop_reset +drift_ns=-3.9 +rx_shift=-1 +rx_stop_ns=600 +loss_ns=400 +loss_reset +rx_reset_ns=100 +rx_offset=0.25" \
	"timing_unit_tb +scenario=stop_reset +drift_ns=3.9 +rx_shift=1 +rx_stop_ns=600 +rx_offset=4.0" \
	"timing_unit_tb +scenario=stale_places +false_cycle=42 +drift_ns=-3.9 +rx_shift=-1 +rx_offset=0.25" \
	"timing_unit_tb +scenario=stale_places +false_cycle=42 +drift_ns=-3.9 +rx_shift=-1 +rx_offset=1.2 +loss_ns=3000" \
	"bunch_gap_tb +duty=36" \
	"bunch_gap_tb +duty=64"

$(TX_DIR)/timing_unit_tb.vvp: tests/tb/timing_unit_tb.v tests/tb/tb_report.vh rtl/timing/timing_unit.v rtl/timing/event_strobe.v
	@mkdir -p $(TX_DIR)
	iverilog -g2012 -Itests/tb -o $@ $(filter %.v,$^)

$(TX_DIR)/bunch_gap_tb.vvp: tests/tb/bunch_gap_tb.v tests/tb/tb_report.vh rtl/top/bunch_gap_monitor.v
	@mkdir -p $(TX_DIR)
	iverilog -g2012 -Itests/tb -o $@ $(filter %.v,$^)

# Runs go side by side, each with its own log. A run passes when it exits
# with zero and its last line counts no failure, so a time-out, a crash or a
# missing log fails it.
TIMING_UNIT_LOGS := $(TX_DIR)/timing_unit
TIMING_UNIT_JOBS := 8
TIMING_UNIT_TIMEOUT := 300

.PHONY: timing-unit
timing-unit: $(TX_DIR)/timing_unit_tb.vvp $(TX_DIR)/bunch_gap_tb.vvp
	@rm -rf $(TIMING_UNIT_LOGS) $(TX_DIR)/timing_unit.log
	@mkdir -p $(TIMING_UNIT_LOGS)
	@index=0; for run in $(TIMING_UNIT_RUNS); do \
		index=$$((index + 1)); printf 'run%02d %s\n' $$index "$$run"; \
	done > $(TIMING_UNIT_LOGS)/runs
	@xargs -P $(TIMING_UNIT_JOBS) -n 1 -d '\n' -a $(TIMING_UNIT_LOGS)/runs bash -c 'set -- $$1; \
		timeout $(TIMING_UNIT_TIMEOUT) vvp -n $(TX_DIR)/$$2.vvp "$${@:3}" > $(TIMING_UNIT_LOGS)/$$1.log 2>&1; \
		echo $$? > $(TIMING_UNIT_LOGS)/$$1.rc' run || { echo "timing-unit: runner failed"; exit 1; }
	@failed=0; while read -r name run; do \
		log=$(TIMING_UNIT_LOGS)/$$name.log; status=$$(cat $(TIMING_UNIT_LOGS)/$$name.rc 2>/dev/null || echo none); \
		echo "$$run"; tail -n 1 $$log 2>/dev/null; cat $$log >> $(TX_DIR)/timing_unit.log 2>/dev/null; \
		if [ "$$status" != 0 ] || ! tail -n 1 $$log 2>/dev/null | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then \
			grep FAIL $$log 2>/dev/null | head -20; echo "exit status $$status"; failed=$$((failed + 1)); fi; \
	done < $(TIMING_UNIT_LOGS)/runs; \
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

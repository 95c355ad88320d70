# Testbenches of the receive path, the output framer and the top level

TB_BUILD := $(BUILD)/tb
TB_VERILATOR := verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/tb
TB_SHARED := tests/tb/tb_report.vh tests/tb/register_port.vh tests/tb/link_driver.v
TB_RX_RTL = $(wildcard rtl/rx/*.v)
TB_RX_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v
TB_TX_RTL := rtl/tx/tx_framer.v rtl/tx/tx_framer_core.v
TB_TX_MODELS := sim/ecp5/ODDRX2F.v sim/ecp5/CLKDIVF.v sim/ecp5/ECLKSYNCB.v
TB_TOP_RTL = $(wildcard rtl/top/*.v rtl/top/*.vh rtl/rx/*.v rtl/timing/*.v rtl/tx/*.v rtl/cluster/*.v rtl/sort/*.v \
	rtl/link/*.v rtl/final/*.v)
TB_TOP_MODELS = $(wildcard sim/ecp5/*.v)
TB_RX_CASES := $(MODEL_CASES)/badcrc/frames.hex $(MODEL_CASES)/falselock/frames.hex
TB_SEED ?= 1

# Run a testbench and keep its log. A run passes only when it exits with zero
# and its last line counts no failure. Every run of a target is made, and
# tb_result fails the target if any of them failed.
define tb_run
	@mkdir -p $(TB_BUILD)
	@echo "$(1) $(2)"
	@status=0; timeout $(3) $(1) $(2) > $(TB_BUILD)/$(4).run 2>&1 || status=$$?; \
	cat $(TB_BUILD)/$(4).run >> $(TB_BUILD)/$(4).log; \
	tail -1 $(TB_BUILD)/$(4).run; \
	if [ $$status -ne 0 ] || ! tail -1 $(TB_BUILD)/$(4).run | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	    grep -E 'FAIL|Error|error' $(TB_BUILD)/$(4).run | head -40; \
	    echo "$(4): run failed (exit $$status)"; echo "$(2)" >> $(TB_BUILD)/$(4).failed; fi
endef

# An assertion of the RTL fails the run. The error limit of the run keeps it
# going after one, so that its checks still report.
define tb_assertions
	@if grep -q '%Error' $(TB_BUILD)/$(1).run; then grep -m 5 '%Error' $(TB_BUILD)/$(1).run; \
	    echo "$(1): assertions of the RTL fired"; echo assertions >> $(TB_BUILD)/$(1).failed; fi
endef

define tb_result
	@if [ -f $(TB_BUILD)/$(1).failed ]; then echo "$(1): failed"; exit 1; fi
	@echo "$(1): passed"
endef

.PHONY: tb tb-driver tb-rx tb-framer tb-top tb-fourstate tb-cases

tb: tb-driver tb-framer tb-rx tb-fourstate tb-top tb-system

# directed link cases, checked against their generator
tb-cases:
	@mkdir -p $(TB_BUILD)/cases
	python3 tests/cases/tb/make_cases.py $(TB_BUILD)/cases
	diff -r tests/cases/tb/link_random $(TB_BUILD)/cases/link_random
	diff tests/cases/tb/false_lock.hex $(TB_BUILD)/cases/false_lock.hex

# link driver against its own case
$(TB_BUILD)/driver/tb_link_driver: tests/tb/tb_link_driver.v $(TB_SHARED)
	$(TB_VERILATOR) --top-module tb_link_driver -Mdir $(TB_BUILD)/driver -o tb_link_driver \
	    tests/tb/tb_link_driver.v tests/tb/link_driver.v

tb-driver: $(TB_BUILD)/driver/tb_link_driver tb-cases
	@rm -f $(TB_BUILD)/tb-driver.log $(TB_BUILD)/tb-driver.failed
	$(call tb_run,$<,+verilator+quiet +verilator+seed+$(TB_SEED),120,tb-driver)
	$(call tb_result,tb-driver)

# link receivers, at both phases of core_clk against the bunch clock, then
# with clean frames that begin during the eye searches, each layer at its own
# time from 10 to 50 us, after random bits without the marker and then after
# random bits that hold it now and then, and a step of every pair once all
# have locked
$(TB_BUILD)/rx/tb_rx: tests/tb/tb_rx.v tests/tb/rx_checks.vh $(TB_SHARED) $(TB_RX_RTL) $(TB_RX_MODELS)
	$(TB_VERILATOR) --top-module tb_rx -Mdir $(TB_BUILD)/rx -o tb_rx \
	    tests/tb/tb_rx.v tests/tb/link_driver.v $(TB_RX_RTL) $(TB_RX_MODELS)

TB_RX_RUN = +verilator+quiet +verilator+seed+$(TB_SEED) +repeated_case=$(MODEL_CASES)/falselock

tb-rx: $(TB_BUILD)/rx/tb_rx $(TB_RX_CASES) $(MODEL_CASES)/smoke/frames.hex tb-cases
	@rm -f $(TB_BUILD)/tb-rx.log $(TB_BUILD)/tb-rx.failed
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/badcrc +core_phase=0,600,tb-rx)
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/badcrc +core_phase=5 +link_phase=7.5,600,tb-rx)
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/smoke +core_phase=0 +frames_after_ns=10000,600,tb-rx)
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/smoke +core_phase=5 +link_phase=7.5 +link_seed=2 \
	    +frames_after_ns=11000,600,tb-rx)
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/smoke +core_phase=0 +preamble_markers +frames_after_ns=10000 \
	    +frames_spacing_ns=3000,600,tb-rx)
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/smoke +core_phase=5 +link_phase=7.5 +link_seed=2 \
	    +preamble_markers +frames_after_ns=11000 +frames_spacing_ns=3000,600,tb-rx)
	$(call tb_run,$<,$(TB_RX_RUN) +case=$(MODEL_CASES)/smoke +core_phase=2.5 +link_phase=5.0 +link_seed=3 \
	    +preamble_markers +frames_after_ns=10500 +frames_spacing_ns=3000,600,tb-rx)
	$(call tb_result,tb-rx)

# output framer, both CLKDIVF phases, and once in the four-state simulator
$(TB_BUILD)/framer/tb_framer: tests/tb/tb_framer.v tests/tb/tb_report.vh $(TB_TX_RTL) $(TB_TX_MODELS)
	$(TB_VERILATOR) --top-module tb_framer -Mdir $(TB_BUILD)/framer -o tb_framer \
	    tests/tb/tb_framer.v $(TB_TX_RTL) $(TB_TX_MODELS)

$(TB_BUILD)/tb_framer.vvp: tests/tb/tb_framer.v tests/tb/tb_report.vh $(TB_TX_RTL) $(TB_TX_MODELS)
	@mkdir -p $(TB_BUILD)
	iverilog -g2012 -Itests/tb -o $@ tests/tb/tb_framer.v $(TB_TX_RTL) $(TB_TX_MODELS)

tb-framer: $(TB_BUILD)/framer/tb_framer $(TB_BUILD)/tb_framer.vvp $(MODEL_CASES)/smoke/frames.hex
	@rm -f $(TB_BUILD)/tb-framer.log $(TB_BUILD)/tb-framer.failed
	$(call tb_run,$<,+verilator+quiet +clkdivf_phase=0,120,tb-framer)
	$(call tb_run,$<,+verilator+quiet +clkdivf_phase=1 +link_phase=11.7,120,tb-framer)
	$(call tb_run,vvp -n $(TB_BUILD)/tb_framer.vvp,+clkdivf_phase=1,300,tb-framer)
	$(call tb_result,tb-framer)

# top level from its pins, PLL lock shortened, then the register bus through
# an rx reset and a board reset
$(TB_BUILD)/top/tb_top: tests/tb/tb_top.v tests/tb/rx_checks.vh $(TB_SHARED) $(TB_TOP_RTL) $(TB_TOP_MODELS)
	$(TB_VERILATOR) --top-module tb_top -Mdir $(TB_BUILD)/top -o tb_top \
	    tests/tb/tb_top.v tests/tb/link_driver.v $(filter %.v,$(TB_TOP_RTL)) $(TB_TOP_MODELS)

tb-top: $(TB_BUILD)/top/tb_top $(TB_RX_CASES) tb-cases
	@rm -f $(TB_BUILD)/tb-top.log $(TB_BUILD)/tb-top.failed
	$(call tb_run,$<,+verilator+quiet +verilator+seed+$(TB_SEED) +verilator+error+limit+1000 +pll_lock_ns=2000 \
	    +case=$(MODEL_CASES)/badcrc +repeated_case=$(MODEL_CASES)/falselock,900,tb-top)
	$(call tb_assertions,tb-top)
	$(call tb_result,tb-top)

# four-state run of the top level after reset
$(TB_BUILD)/tb_fourstate.vvp: tests/tb/tb_fourstate.v $(TB_SHARED) $(TB_TOP_RTL) $(TB_TOP_MODELS)
	@mkdir -p $(TB_BUILD)
	iverilog -g2012 -Itests/tb -o $@ tests/tb/tb_fourstate.v tests/tb/link_driver.v $(filter %.v,$(TB_TOP_RTL)) $(TB_TOP_MODELS)

tb-fourstate: $(TB_BUILD)/tb_fourstate.vvp $(MODEL_CASES)/smoke/frames.hex
	@rm -f $(TB_BUILD)/tb-fourstate.log $(TB_BUILD)/tb-fourstate.failed
	$(call tb_run,vvp -n $<,+pll_lock_ns=2000,900,tb-fourstate)
	$(call tb_result,tb-fourstate)

# ------------------------------------------------------------------ system

# The whole image against the model: tables loaded over the register bus,
# frames decoded from the output pins, latency measured on every event.
TB_SYSTEM_BUILD := $(TB_BUILD)/system
TB_SYSTEM_CASES := $(TB_SYSTEM_BUILD)/cases
TB_SYSTEM_BIN := $(TB_SYSTEM_BUILD)/obj/tb_system
TB_SYSTEM_RUN := +verilator+quiet +verilator+seed+$(TB_SEED) +verilator+error+limit+1000 +pll_lock_ns=2000

# Every part uses seed 2 and the random electron table, so the parts share
# one electron table and one set of registers and can be sent as one case.
TB_SYSTEM_COMMON := --seed 2 --electron random
TB_SYSTEM_CASE_isolated := --events 4 --isolated-shower
TB_SYSTEM_CASE_plateau := --events 8 --duplicates 1 --plant 0:100:60 --plant 0:101:60 \
	--plant 5:196:30 --plant 5:197:30 --plant 5:228:30 --plant 5:229:30 \
	--plant 9:300:45 --plant 9:301:45 --plant 9:302:45 --plant 9:303:45 --plant 9:304:45 --plant 9:305:45
TB_SYSTEM_CASE_badcrc := --events 12 --bad-crc 2:0 --bad-crc 5:13 --bad-crc 6:7 --bad-crc 6:8 --bad-marker 9:21 \
	--bad-order 3:4 --repeat-address 4:11 --bad-order 6:7 --repeat-address 10:2
TB_SYSTEM_CASE_heavy := --events 40 --heavy --duplicates 1
TB_SYSTEM_CASE_full := --events 2000 --heavy --duplicates 1
TB_SYSTEM_MIX := isolated plateau badcrc heavy

$(TB_SYSTEM_CASES)/%/frames.hex: $(MODEL_BIN) $(MODEL_GEOMETRY) mk/tb.mk
	rm -rf $(@D)
	$(MODEL_BIN) generate --out $(@D) $(TB_SYSTEM_COMMON) $(TB_SYSTEM_CASE_$*)
	$(MODEL_BIN) run $(@D)

# The CI case is the parts one after the other. They must agree on the
# registers and the electron table.
$(TB_SYSTEM_CASES)/ci/frames.hex: $(foreach part,$(TB_SYSTEM_MIX),$(TB_SYSTEM_CASES)/$(part)/frames.hex)
	rm -rf $(@D)
	mkdir -p $(@D)
	@for part in $(TB_SYSTEM_MIX); do \
	    grep -v '^//' $(TB_SYSTEM_CASES)/$$part/electron.hex | cmp -s - <(grep -v '^//' $(TB_SYSTEM_CASES)/isolated/electron.hex) \
	        || { echo "tb-system: electron table of $$part differs"; exit 1; }; \
	    grep -E '^(cone_radius|seed_threshold|geometry) ' $(TB_SYSTEM_CASES)/$$part/config.txt \
	        | cmp -s - <(grep -E '^(cone_radius|seed_threshold|geometry) ' $(TB_SYSTEM_CASES)/isolated/config.txt) \
	        || { echo "tb-system: registers of $$part differ"; exit 1; }; done
	echo "// parts $(TB_SYSTEM_MIX) of mk/tb.mk, one after the other" > $(@D)/pairs.hex
	echo "// parts $(TB_SYSTEM_MIX) of mk/tb.mk, one after the other" > $(@D)/frames.hex
	for part in $(TB_SYSTEM_MIX); do \
	    grep -v '^//' $(TB_SYSTEM_CASES)/$$part/pairs.hex >> $(@D)/pairs.hex.tmp; \
	    grep -v '^//' $(TB_SYSTEM_CASES)/$$part/frames.hex >> $(@D)/frames.hex.tmp; done
	cat $(@D)/pairs.hex.tmp >> $(@D)/pairs.hex
	cat $(@D)/frames.hex.tmp >> $(@D)/frames.hex
	rm $(@D)/pairs.hex.tmp $(@D)/frames.hex.tmp
	cp $(TB_SYSTEM_CASES)/isolated/electron.hex $(@D)/electron.hex
	grep -E '^(cone_radius|seed_threshold|geometry|electron) ' $(TB_SYSTEM_CASES)/isolated/config.txt > $(@D)/config.txt
	echo "events $$(grep -vc '^//' $(@D)/frames.hex)" >> $(@D)/config.txt
	test $$(grep -vc '^//' $(@D)/pairs.hex) -eq $$((28 * $$(grep -vc '^//' $(@D)/frames.hex)))

.PHONY: tb-system tb-system-cases tb-system-long tb-system-planted

tb-system-cases: $(TB_SYSTEM_CASES)/ci/frames.hex $(TB_SYSTEM_CASES)/full/frames.hex

$(TB_SYSTEM_BIN): tests/tb/tb_system.v $(TB_SHARED) $(TB_TOP_RTL) $(TB_TOP_MODELS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --top-module tb_system -Mdir $(@D) -o tb_system \
	    tests/tb/tb_system.v tests/tb/link_driver.v $(filter %.v,$(TB_TOP_RTL)) $(TB_TOP_MODELS)

# A system run passes only when tb_run passes and no assertion of the RTL
# fired.
define tb_system_run
	$(call tb_run,$(TB_SYSTEM_BIN),$(TB_SYSTEM_RUN) $(1),$(2),$(3))
	$(call tb_assertions,$(3))
	@grep -h '^latency: ' $(TB_BUILD)/$(3).run | sed 's/^/$(3): /' >> $(TB_BUILD)/$(3).latency || true
endef

# Every run must measure the same latency, whatever its phase cases.
define tb_system_latency
	@echo "$(1) latencies:"; cat $(TB_BUILD)/$(1).latency 2>/dev/null || true
	@runs=$$(grep -c ' crossings, ' $(TB_BUILD)/$(1).latency); \
	figures=$$(sed -n 's/.*latency: \([0-9]*\) to \([0-9]*\) crossings.*/\1 \2/p' $(TB_BUILD)/$(1).latency | tr ' ' '\n' | sort -u); \
	if [ "$$runs" -ne $(2) ] || [ $$(echo "$$figures" | grep -c .) -ne 1 ]; then \
	    echo "$(1): latency differs between runs or was not measured in all $(2)"; echo latency >> $(TB_BUILD)/$(1).failed; fi
endef

# CI: the mixed case with the links started after the configuration, a bunch
# clock loss that moves every phase case, and a relock of PLL B alone. A
# second run resets the link domain, then core and link, leaves out two and
# then three bunch clock edges 100 ns into an output frame, and resets the bx
# domain twice. The resets come from run control.
TB_SYSTEM_DISTURBANCES := +link_reset_after=16 +core_link_reset_after=28 +bunch_gap_after=44,56 \
	+bunch_gap_periods=2,3 +bunch_gap_offset_ns=100 +bx_reset_after=68,80 +bx_reset_offset_ns=128,553

# Two more runs stop the forwarded clock and every data pair for 90 to 150 ns
# at three places in an input event, with the first marker bit 2.2 and then
# 12.4 ns after its crossing, near both ends of the window in which the
# latency register is exact. The drift of the links is cut to 50 ps to keep
# the input phase there. The phase must hold throughout.
TB_SYSTEM_LINK_GAPS := +design_latency=117 +phase_kept +link_drift=0.05 +link_gap_after=16,32,48
TB_SYSTEM_LINK_GAPS_EARLY := +link_phase=2.55 +link_gap_ns=90,100,150 +link_gap_offset_ns=300,20,520
TB_SYSTEM_LINK_GAPS_LATE := +link_phase=12.75 +link_gap_ns=150,90,100 +link_gap_offset_ns=20,520,300

tb-system: $(TB_SYSTEM_BIN) $(TB_SYSTEM_CASES)/ci/frames.hex
	@rm -f $(TB_BUILD)/tb-system.log $(TB_BUILD)/tb-system.failed $(TB_BUILD)/tb-system.latency
	$(call tb_system_run,+link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci +events=96 +links_after_configuration \
	    +pll_phase=0 +clkdivf_phase=0 +bunch_loss_after=32 +pll_phase_relock=1 +clkdivf_phase_relock=1 \
	    +pll_b_unlock_after=64,1200,tb-system)
	$(call tb_system_run,+link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci +events=96 +links_after_configuration \
	    +pll_phase=1 +clkdivf_phase=1 $(TB_SYSTEM_DISTURBANCES),1200,tb-system)
	$(call tb_system_run,+case=$(TB_SYSTEM_CASES)/ci +events=72 +links_after_configuration +pll_phase=0 \
	    +clkdivf_phase=0 +clkdivf_phase_relock=1 $(TB_SYSTEM_LINK_GAPS) $(TB_SYSTEM_LINK_GAPS_EARLY),1200,tb-system)
	$(call tb_system_run,+case=$(TB_SYSTEM_CASES)/ci +events=72 +links_after_configuration +pll_phase=1 \
	    +clkdivf_phase=1 +clkdivf_phase_relock=0 $(TB_SYSTEM_LINK_GAPS) $(TB_SYSTEM_LINK_GAPS_LATE),1200,tb-system)
	$(call tb_system_latency,tb-system,4)
	$(call tb_result,tb-system)

# Outside CI: 3,000 heavy events back to back with the links running from the
# start, then the mixed case in the other phase cases, each with a relock
# into the opposite case, and once with the input phase outside the window
# in which the latency register is exact. The last run has the bunch clock
# gaps 300 ns into a frame and the bx resets at two more places in the slot.
# The lists sit in a variable, because a comma in the arguments of call
# would split them.
TB_SYSTEM_LONG_DISTURBANCES := +bunch_gap_after=16,32 +bunch_gap_periods=2,3 +bunch_gap_offset_ns=300 \
	+bx_reset_after=48,64 +bx_reset_offset_ns=153,528 +core_link_reset_after=80

tb-system-long: $(TB_SYSTEM_BIN) $(TB_SYSTEM_CASES)/ci/frames.hex $(TB_SYSTEM_CASES)/full/frames.hex
	@rm -f $(TB_BUILD)/tb-system-long.log $(TB_BUILD)/tb-system-long.failed $(TB_BUILD)/tb-system-long.latency
	$(call tb_system_run,+link_phase=6.0 +case=$(TB_SYSTEM_CASES)/full +events=3000 +run_limit_us=8000 \
	    +pll_phase=1 +clkdivf_phase=1,14400,tb-system-long)
	$(call tb_system_run,+link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci +events=96 +links_after_configuration \
	    +pll_phase=1 +clkdivf_phase=0 +bunch_loss_after=32 +pll_phase_relock=0 +clkdivf_phase_relock=1,1800,tb-system-long)
	$(call tb_system_run,+link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci +events=96 +links_after_configuration \
	    +pll_phase=0 +clkdivf_phase=1 +pll_b_unlock_after=32 +pll_phase_relock=1,1800,tb-system-long)
	$(call tb_system_run,+link_phase=14.0 +outside_register_window +case=$(TB_SYSTEM_CASES)/ci +events=96 +links_after_configuration \
	    +pll_phase=1 +clkdivf_phase=1 +bunch_loss_after=32 +pll_phase_relock=0 +clkdivf_phase_relock=0,1800,tb-system-long)
	$(call tb_system_run,+link_phase=6.0 +case=$(TB_SYSTEM_CASES)/ci +events=96 +links_after_configuration \
	    +pll_phase=0 +clkdivf_phase=1 $(TB_SYSTEM_LONG_DISTURBANCES),1800,tb-system-long)
	$(call tb_system_latency,tb-system-long,5)
	$(call tb_result,tb-system-long)

# Each check of tb_system must fail on its planted fault. A plant names its
# plusargs, which come first and so win over the defaults after them, and the
# check that must report it as failed after it ran.
TB_SYSTEM_PLANTED := flip lost offset step crc marker identifier radius badtable kept control deadpair idle \
	missing short resume deadbunch allflip window latency unlock early \
	number gaplatency gapedges zeroread registerstep resetleft time settings \
	calfalse calbound caldesign earlycore earlycheck earlyresult \
	phasekept linkgap gaprelock gaplayers gapnumber gapdesign failedlayer faileddesign \
	designregister burstlock burstreturn
TB_SYSTEM_PLANT_flip := +plant_flip_event=30 +plant_flip_bit=700 +events=64
TB_SYSTEM_CHECK_flip := frame matches frames.hex
TB_SYSTEM_PLANT_lost := +plant_lost_frame=5
TB_SYSTEM_CHECK_lost := one frame per event, none dropped
TB_SYSTEM_PLANT_offset := +plant_register_offset=1
TB_SYSTEM_CHECK_offset := latency equals the latency register
TB_SYSTEM_PLANT_step := +plant_latency_step=1
TB_SYSTEM_CHECK_step := latency the same for every event
TB_SYSTEM_PLANT_crc := +plant_received_bit=1720
TB_SYSTEM_CHECK_crc := frame CRC
TB_SYSTEM_PLANT_marker := +plant_received_bit=1700
TB_SYSTEM_CHECK_marker := frame marker
TB_SYSTEM_PLANT_identifier := +plant_identifier=43414C4E
TB_SYSTEM_CHECK_identifier := register bus answers
TB_SYSTEM_PLANT_radius := +plant_radius=95
TB_SYSTEM_CHECK_radius := cone radius and seed threshold set
TB_SYSTEM_PLANT_badtable := +geometry=tests/cases/geometry_bad
TB_SYSTEM_CHECK_badtable := table accepted
TB_SYSTEM_PLANT_kept := +plant_stay_in_configuration
TB_SYSTEM_CHECK_kept := table write refused outside the configuration state
TB_SYSTEM_PLANT_control := +plant_control_address=8
TB_SYSTEM_CHECK_control := configuration state left
TB_SYSTEM_PLANT_deadpair := +plant_dead_pair=3
TB_SYSTEM_CHECK_deadpair := all 28 pairs lock
TB_SYSTEM_PLANT_idle := +bunch_loss_after=4 +plant_idle_from_start
TB_SYSTEM_CHECK_idle := outputs idle while the bunch clock is lost
TB_SYSTEM_PLANT_missing := +case=$(TB_SYSTEM_CASES)/none
TB_SYSTEM_CHECK_missing := case complete
TB_SYSTEM_PLANT_short := +events=2000 +run_limit_us=3000
TB_SYSTEM_CHECK_short := all wanted events compared
TB_SYSTEM_PLANT_resume := +bunch_loss_after=4 +bunch_loss_ns=1000000 +run_limit_us=3500
TB_SYSTEM_CHECK_resume := frames resume after the bunch clock loss
TB_SYSTEM_PLANT_deadbunch := +plant_dead_bunch +run_limit_us=3500
TB_SYSTEM_CHECK_deadbunch := event phase acquired
TB_SYSTEM_PLANT_allflip := +plant_flip_event=-2 +plant_flip_bit=5
TB_SYSTEM_CHECK_allflip := frames match an event of the case
TB_SYSTEM_PLANT_window := +outside_register_window
TB_SYSTEM_CHECK_window := first marker bit outside the exact window
TB_SYSTEM_PLANT_latency := +plant_dead_bunch +run_limit_us=3500
TB_SYSTEM_CHECK_latency := latency register read
TB_SYSTEM_PLANT_unlock := +pll_b_unlock_after=4 +pll_b_unlock_ns=1000000 +run_limit_us=3500
TB_SYSTEM_CHECK_unlock := frames resume after the PLL B relock
TB_SYSTEM_PLANT_early := +plant_no_wait
TB_SYSTEM_CHECK_early := tables loaded without error
TB_SYSTEM_PLANT_number := +link_reset_after=4 +plant_number_step=1
TB_SYSTEM_CHECK_number := event number kept through resets that keep the phase
TB_SYSTEM_PLANT_gaplatency := +bunch_gap_after=4 +plant_gap_latency=1
TB_SYSTEM_CHECK_gaplatency := latency kept after a bunch clock gap
TB_SYSTEM_PLANT_gapedges := +bunch_gap_after=4 +plant_gap_edges=1
TB_SYSTEM_CHECK_gapedges := bunch clock gap as planned
TB_SYSTEM_PLANT_zeroread := +bx_reset_after=4 +plant_zero_read=3
TB_SYSTEM_CHECK_zeroread := latency register keeps its figure after a bx reset
TB_SYSTEM_PLANT_registerstep := +link_reset_after=4 +plant_register_step=1
TB_SYSTEM_CHECK_registerstep := latency register unchanged after a disturbance
TB_SYSTEM_PLANT_resetleft := +link_reset_after=4 +plant_reset_left=1000 +run_limit_us=3500
TB_SYSTEM_CHECK_resetleft := frames resume after each disturbance
TB_SYSTEM_PLANT_time := +plant_time_ns=100
TB_SYSTEM_CHECK_time := first input bit to first output bit at most 3,000 ns
TB_SYSTEM_PLANT_settings := +link_reset_after=4,x
TB_SYSTEM_CHECK_settings := disturbance settings read
TB_SYSTEM_PLANT_calfalse := +case=tests/cases/calibration/false_260 +link_start_phase=47 +plant_no_calibration
TB_SYSTEM_CHECK_calfalse := false frames lock a majority of the layers
TB_SYSTEM_PLANT_calbound := +case=tests/cases/calibration/false_260 +link_start_phase=47 +plant_relock_bound=8
TB_SYSTEM_CHECK_calbound := layers locked again 32 events after the calibration
TB_SYSTEM_PLANT_caldesign := +case=tests/cases/calibration/false_260 +link_start_phase=47 +design_latency=118
TB_SYSTEM_CHECK_caldesign := latency equals the design figure
TB_SYSTEM_PLANT_earlycore := +early_configuration_exit +bunch_clock_absent +plant_bunch_clock_early
TB_SYSTEM_CHECK_earlycore := configuration state left while the core is in reset
TB_SYSTEM_PLANT_earlycheck := +early_configuration_exit +bunch_clock_absent +plant_stay_in_configuration
TB_SYSTEM_CHECK_earlycheck := table check runs after the core reset
TB_SYSTEM_PLANT_earlyresult := +early_configuration_exit +bunch_clock_absent +early_limit_us=20
TB_SYSTEM_CHECK_earlyresult := run starts or is refused after the table check
TB_SYSTEM_PLANT_phasekept := +phase_kept +bx_reset_after=4
TB_SYSTEM_CHECK_phasekept := event phase kept after the first acquisition
TB_SYSTEM_PLANT_linkgap := +link_gap_after=4 +plant_link_gap_short=20
TB_SYSTEM_CHECK_linkgap := link gap as planned
TB_SYSTEM_PLANT_gaprelock := +link_gap_after=4 +plant_relock_limit_ns=1
TB_SYSTEM_CHECK_gaprelock := layers relock after a link gap
TB_SYSTEM_PLANT_gaplayers := +link_gap_after=4 +plant_lost_frame_bit=1036
TB_SYSTEM_CHECK_gaplayers := lost layers flagged and empty, the others as in the model
TB_SYSTEM_PLANT_gapnumber := +link_gap_after=4 +plant_number_step=1
TB_SYSTEM_CHECK_gapnumber := event number counts the slots across a link gap
TB_SYSTEM_PLANT_gapdesign := +link_gap_after=4 +design_latency=118
TB_SYSTEM_CHECK_gapdesign := latency and register at the design figure after a link gap
TB_SYSTEM_PLANT_failedlayer := +layer_fail=0 +plant_lost_frame_bit=1036
TB_SYSTEM_CHECK_failedlayer := failed layer flagged and empty in every frame
TB_SYSTEM_PLANT_faileddesign := +layer_fail=0 +design_latency=118
TB_SYSTEM_CHECK_faileddesign := latency and register at the design figure with a failed layer
TB_SYSTEM_PLANT_designregister := +design_latency=118
TB_SYSTEM_CHECK_designregister := latency register at the design figure
TB_SYSTEM_PLANT_burstlock := +crc_burst_layers=3FF0 +crc_burst_events=1 +bx_reset_after=4
TB_SYSTEM_CHECK_burstlock := CRC burst layers lost their lock and relocked
TB_SYSTEM_PLANT_burstreturn := +crc_burst_layers=3FF0 +bx_reset_after=4
TB_SYSTEM_CHECK_burstreturn := frames compared after the burst layers returned

TB_PAREN := (

tb-system-planted: $(TB_SYSTEM_BIN) $(TB_SYSTEM_CASES)/ci/frames.hex
	@rm -f $(TB_SYSTEM_BUILD)/planted.failed
	@$(foreach plant,$(TB_SYSTEM_PLANTED), \
	    timeout 1200 $(TB_SYSTEM_BIN) $(TB_SYSTEM_PLANT_$(plant)) $(TB_SYSTEM_RUN) +link_phase=6.0 \
	        +case=$(TB_SYSTEM_CASES)/ci +events=16 +links_after_configuration > $(TB_SYSTEM_BUILD)/planted_$(plant).log 2>&1; \
	    if grep -Eq '^FAIL  $(TB_SYSTEM_CHECK_$(plant)) [$(TB_PAREN)][0-9]+ of' $(TB_SYSTEM_BUILD)/planted_$(plant).log; then \
	        echo "$(plant): '$(TB_SYSTEM_CHECK_$(plant))' fails as it must"; \
	    else echo "$(plant): '$(TB_SYSTEM_CHECK_$(plant))' did not fail"; touch $(TB_SYSTEM_BUILD)/planted.failed; fi;)
	@test ! -f $(TB_SYSTEM_BUILD)/planted.failed

# ------------------------------------------------------------- calibration

# Runs of the whole image on a calibration payload that carries the marker a
# second time, and on a configuration state left before the core has run.
TB_CALIBRATION_BUILD := $(TB_BUILD)/calibration
TB_CALIBRATION_BIN := $(TB_CALIBRATION_BUILD)/make_calibration
TB_CALIBRATION_DISTANCES := 260 202 272 273

$(TB_CALIBRATION_BIN): tests/cases/calibration/make_calibration.cpp $(MODEL_LIBRARY)
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ $< $(MODEL_LIBRARY)

.PHONY: tb-calibration-cases tb-system-calibration

# committed cases, checked against their generator
tb-calibration-cases: $(TB_CALIBRATION_BIN)
	@for distance in $(TB_CALIBRATION_DISTANCES); do \
	    rm -rf $(TB_CALIBRATION_BUILD)/false_$$distance; mkdir -p $(TB_CALIBRATION_BUILD)/false_$$distance; \
	    echo "$(TB_CALIBRATION_BIN) $(TB_CALIBRATION_BUILD)/false_$$distance $$distance"; \
	    $(TB_CALIBRATION_BIN) $(TB_CALIBRATION_BUILD)/false_$$distance $$distance || exit 1; \
	    diff -r tests/cases/calibration/false_$$distance $(TB_CALIBRATION_BUILD)/false_$$distance || exit 1; done

# The system testbench is built once before the checks that share it run.
.PHONY: tb-system-build
tb-system-build: $(TB_SYSTEM_BIN)

# Two calibrations with nine layers locked at their second marker, each with a
# bx reset after 24 compared frames, and a configuration state left while the
# bunch clock is still absent. The links start 47 ns into an event, which puts
# the true markers near offset 180 of the receivers' frame counter and the
# second marker ahead of them in the candidate search, so those layers lock at
# their false frames first. In a third calibration, layer 4, one of those that
# lock at their true frames, stops for good with the first ordinary event,
# before the others relock.
TB_CALIBRATION_RUN := +calibration +link_phase=6.0 +link_start_phase=47 +design_latency=117 +events=48 \
	+links_after_configuration +bx_reset_after=24

tb-system-calibration: $(TB_SYSTEM_BIN) tb-calibration-cases
	@rm -f $(TB_BUILD)/tb-system-calibration.log $(TB_BUILD)/tb-system-calibration.failed \
	    $(TB_BUILD)/tb-system-calibration.latency
	$(call tb_system_run,+case=tests/cases/calibration/false_260 $(TB_CALIBRATION_RUN) +pll_phase=0 +clkdivf_phase=0,900,tb-system-calibration)
	$(call tb_system_run,+case=tests/cases/calibration/false_202 $(TB_CALIBRATION_RUN) +pll_phase=1 +clkdivf_phase=1,900,tb-system-calibration)
	$(call tb_system_run,+case=tests/cases/calibration/false_260 $(TB_CALIBRATION_RUN) +pll_phase=1 +clkdivf_phase=0 \
	    +layer_fail=4 +layer_fail_after=1,900,tb-system-calibration)
	$(call tb_system_run,+early_configuration_exit +bunch_clock_absent,300,tb-system-calibration)
	$(call tb_system_latency,tb-system-calibration,3)
	$(call tb_result,tb-system-calibration)

# ------------------------------------------------------------ event phase

# The event phase through a bx reset while only part of the layers deliver,
# and calibrations whose false frames lie 16 and 15 bits ahead of the true
# ones. In the first two runs, layers 4 to 13 send their first marker bit
# 2.3 ns after the bunch clock edge and layers 0 to 3 send theirs 10 ns later.
# The pair skew is cut to 0.1 ns, so that every pair lies inside the window in
# which the latency register is exact and all lie within 10.4 ns of each
# other. The ten early layers send a bad CRC for 14 events, and the bx reset
# comes in the third of them. With link seed 3 and a start 47 ns into an
# event, the first acquisition stores the distance of the early layers, and
# the majority edge of the four late layers falls two rx_sclk cycles after
# that of all 14, in both CLKDIVF phases. The runs are independent and go side
# by side.
TB_PHASE_SPLIT := +case=$(TB_SYSTEM_CASES)/ci +events=72 +links_after_configuration +design_latency=117 \
	+link_seed=3 +link_start_phase=47 +link_phase=2.35 +link_skew=0.1 +link_drift=0.05 \
	+late_layers=000F +late_layers_ns=10.0 +crc_burst_layers=3FF0 +bx_reset_after=24

# Four more runs join ten layers after a first acquisition from the other
# four. Layers 0, 3, 6 and 9 send their first marker bit 12.40 ns after the
# bunch clock edge and the others 2.15 ns after it, with a pair skew of
# 0.05 ns and no drift, so every pair lies inside the exact window. Run
# control holds the configuration state, and the ten early layers send 0x00
# in place of both marker bytes until the phase is acquired, which it then is
# from the four late layers alone. Their majority edge lies two rx_sclk
# cycles after that of all 14. The markers then return, and a bx reset 4 us
# after the first candidate offset of an early pair, or a loss of the bunch
# clock for 500 ns from 1.5 us after it, lets the first measurement after it
# find the early layers in the majority. That measurement must take the
# distance afresh, because the distance kept from the four late layers would
# send every frame at L 116. Link seed 3 and a start 1,247 ns after an event
# boundary (47 ns into an event) make five early layers lock within 0.6 us of
# each other, which gives the bx reset a range of 3.5 to 4.5 us after the
# candidate in both CLKDIVF phases. The run starts once all 14 layers have
# locked and has a second bx reset after 24 frames.
TB_PHASE_JOIN := +case=$(TB_SYSTEM_CASES)/ci +events=72 +links_after_configuration +design_latency=117 \
	+link_seed=3 +link_start_phase=1247 +link_phase=2.15 +link_skew=0.05 +link_drift=0 +late_layers=0249 \
	+late_layers_ns=10.25 +blank_marker_layers=3DB6 +hold_configuration +bx_reset_after=24
TB_PHASE_JOIN_RESET := $(TB_PHASE_JOIN) +candidate_bx_reset_ns=4000 +candidate_bx_reset_hold_ns=100
TB_PHASE_JOIN_LOSS := $(TB_PHASE_JOIN) +candidate_bunch_loss_ns=1500 +bunch_loss_ns=500

TB_PHASE_RUNS := split0 split1 false272 false273 joinreset0 joinreset1 joinloss0 joinloss1
TB_PHASE_ARGS_split0 := $(TB_PHASE_SPLIT) +pll_phase=0 +clkdivf_phase=0
TB_PHASE_ARGS_split1 := $(TB_PHASE_SPLIT) +pll_phase=1 +clkdivf_phase=1
TB_PHASE_ARGS_false272 := +case=tests/cases/calibration/false_272 $(TB_CALIBRATION_RUN) +pll_phase=0 +clkdivf_phase=0
TB_PHASE_ARGS_false273 := +case=tests/cases/calibration/false_273 $(TB_CALIBRATION_RUN) +pll_phase=1 +clkdivf_phase=1
TB_PHASE_ARGS_joinreset0 := $(TB_PHASE_JOIN_RESET) +pll_phase=0 +clkdivf_phase=0
TB_PHASE_ARGS_joinreset1 := $(TB_PHASE_JOIN_RESET) +pll_phase=1 +clkdivf_phase=1
TB_PHASE_ARGS_joinloss0 := $(TB_PHASE_JOIN_LOSS) +pll_phase=0 +clkdivf_phase=0
TB_PHASE_ARGS_joinloss1 := $(TB_PHASE_JOIN_LOSS) +pll_phase=1 +clkdivf_phase=1

.PHONY: tb-system-phase

tb-system-phase-run-%: $(TB_SYSTEM_BIN)
	@rm -f $(TB_BUILD)/tb-system-phase-$*.log $(TB_BUILD)/tb-system-phase-$*.failed $(TB_BUILD)/tb-system-phase-$*.latency
	$(call tb_system_run,$(TB_PHASE_ARGS_$*),1200,tb-system-phase-$*)

# The committed calibration cases are checked against their generator by
# tb-system-calibration, which CI may run at the same time.
tb-system-phase: $(TB_SYSTEM_BIN) $(TB_SYSTEM_CASES)/ci/frames.hex
	@rm -f $(TB_BUILD)/tb-system-phase.failed $(TB_BUILD)/tb-system-phase.latency
	@$(MAKE) --no-print-directory -j4 --output-sync=target $(addprefix tb-system-phase-run-,$(TB_PHASE_RUNS))
	@for run in $(TB_PHASE_RUNS); do \
	    cat $(TB_BUILD)/tb-system-phase-$$run.latency >> $(TB_BUILD)/tb-system-phase.latency 2>/dev/null; \
	    if [ -f $(TB_BUILD)/tb-system-phase-$$run.failed ]; then echo $$run >> $(TB_BUILD)/tb-system-phase.failed; fi; done
	$(call tb_system_latency,tb-system-phase,8)
	$(call tb_result,tb-system-phase)

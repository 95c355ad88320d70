# Top level: lint, pin check, synthesis, pack and place and route

TOP_BUILD := $(BUILD)/top
TOP_UNITS := rtl/rx/rx_links.v rtl/timing/timing_unit.v rtl/tx/tx_framer.v rtl/cluster/cluster_layer.v \
	rtl/sort/sorter.v rtl/link/cone_linker.v rtl/final/finalize.v
TOP_SOURCES = $(wildcard rtl/top/*.v rtl/rx/*.v rtl/timing/*.v rtl/tx/*.v rtl/cluster/*.v rtl/sort/*.v \
	rtl/link/*.v rtl/final/*.v)
TOP_HEADERS := rtl/top/trigger_schedule.vh
TOP_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v
TOP_LPF := constraints/chickweed.lpf
TOP_SPEED ?= 8
TOP_SEED ?= 1

# Clock nets that synthesis removes until their loads are built. The register
# bus master is idle until the Ethernet unit exists, so mem_clk has no load.
TOP_PENDING_CLOCKS := mem_clk

.PHONY: top-units top-lint top-lpf top-pincheck top-synth top-pack top-pnr

top-units:
	@for unit in $(TOP_UNITS); do \
	    test -f $$unit || { echo "top: $$unit is missing"; exit 1; }; done

top-lint: top-units
	verilator --lint-only -Wall --top-module chickweed_top rtl/top/lint.vlt $(TOP_SOURCES) $(TOP_CELLS)

# regenerate the committed LPF and pin table
top-lpf:
	python3 tools/make_lpf.py --lpf $(TOP_LPF) --doc doc/pins.rst --interface doc/interface.rst

# The check must pass on the LPF and fail on each broken copy. Its clock plan
# comes from the PLL and divider parameters of the RTL as yosys elaborates
# it. The elaboration is redone on every run, so that a removed source is
# never read from an old copy. Processes are deleted because the JSON writer
# refuses them, and running proc first would only add time for logic that
# the plan never reads.
TOP_ELABORATED := $(TOP_BUILD)/pincheck/elaborated.json

top-pincheck:
	@mkdir -p $(TOP_BUILD)/pincheck
	rm -f $(TOP_ELABORATED)
	yosys -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -sv $(TOP_SOURCES); \
	    hierarchy -check -top chickweed_top; delete */\$$proc\$$*; write_json $(TOP_ELABORATED)" \
	    > $(TOP_BUILD)/pincheck/elaborate.log 2>&1 \
	    || { grep ERROR $(TOP_BUILD)/pincheck/elaborate.log || tail -n 20 $(TOP_BUILD)/pincheck/elaborate.log; exit 1; }
	python3 tools/make_lpf.py --lpf $(TOP_BUILD)/pincheck/fresh.lpf --doc "" --interface ""
	cmp $(TOP_BUILD)/pincheck/fresh.lpf $(TOP_LPF)
	python3 tools/check_lpf.py $(TOP_LPF) rtl/top/chickweed_top.v --design $(TOP_ELABORATED)
	grep -v '"rx_data\[5\]" SITE' $(TOP_LPF) > $(TOP_BUILD)/pincheck/no_locate.lpf
	sed 's/"led\[0\]" SITE "[A-Z0-9]*"/"led[0]" SITE "F15"/' $(TOP_LPF) > $(TOP_BUILD)/pincheck/wrong_bank.lpf
	sed 's/"tx_data\[0\]" SITE "[A-Z0-9]*"/"tx_data[0]" SITE "Y28"/' $(TOP_LPF) > $(TOP_BUILD)/pincheck/not_true_lvds.lpf
	sed -e 's/"rx_data\[9\]" SITE/"rx_data[x]" SITE/' -e 's/"rx_data\[16\]" SITE/"rx_data[9]" SITE/' \
	    -e 's/"rx_data\[x\]" SITE/"rx_data[16]" SITE/' $(TOP_LPF) > $(TOP_BUILD)/pincheck/split_layer.lpf
	sed 's/IO_TYPE=LVDS DIFFRESISTOR=100;/IO_TYPE=LVDS DIFFRESISTOR=100/' $(TOP_LPF) > $(TOP_BUILD)/pincheck/unparsed.lpf
	sed 's/"core_clk" 100.0 MHz/"core_clk" 50.0 MHz/' $(TOP_LPF) > $(TOP_BUILD)/pincheck/slow_clock.lpf
	grep -v 'FREQUENCY NET "mem_shift_clk"' $(TOP_LPF) > $(TOP_BUILD)/pincheck/no_clock.lpf
	sed 's/NET "link_clk"/NET "linker_clk"/' $(TOP_LPF) > $(TOP_BUILD)/pincheck/renamed_clock.lpf
	@for bad in no_locate wrong_bank not_true_lvds split_layer unparsed slow_clock no_clock renamed_clock; do \
	    if python3 tools/check_lpf.py $(TOP_BUILD)/pincheck/$$bad.lpf rtl/top/chickweed_top.v \
	        --design $(TOP_ELABORATED) > $(TOP_BUILD)/pincheck/$$bad.log; then \
	        echo "top-pincheck: $$bad.lpf passed but must fail"; exit 1; \
	    else echo "top-pincheck: $$bad.lpf fails as it must: $$(head -1 $(TOP_BUILD)/pincheck/$$bad.log)"; fi; \
	done

# The hierarchy is kept, so that the 14 clusterers (one module) and the two
# linkers are each mapped once, and nextpnr flattens it when it reads the
# netlist. Flattened, the same sources took 20 min 41 s in yosys against
# 3 min 52 s kept. A flattened netlist also loses most of the trigger path
# while the register bus master is tied idle: the run never starts, the
# outputs are constant, and the logic behind them is swept away, so its size
# says nothing about the image. Wide LUTs are left out as in the units'
# out-of-context runs: the sources of commit 8f68feb packed to 122,268
# TRELLIS_COMB without them and 138,308 with them.
$(TOP_BUILD)/chickweed_top.json: $(TOP_SOURCES) $(TOP_HEADERS) | top-units
	@mkdir -p $(TOP_BUILD)
	@start=$$(date +%s); \
	yosys -q -l $(TOP_BUILD)/synth.log -p "read_verilog -sv $(TOP_SOURCES); \
	    synth_ecp5 -nowidelut -noflatten -top chickweed_top -json $@.tmp; tee -q -o $(TOP_BUILD)/synth_stat.txt stat" \
	    && mv $@.tmp $@ && echo "top-synth: yosys took $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/synth_time.txt

top-synth: $(TOP_BUILD)/chickweed_top.json
	@cat $(TOP_BUILD)/synth_time.txt
	@awk '/=== design hierarchy ===/ {whole = 1} whole' $(TOP_BUILD)/synth_stat.txt \
	    | grep -E "^ +[0-9]+ +[A-Z][A-Z0-9_]+$$"

# Pack places every pin, PLL, edge clock and I/O register. A clock constraint
# that names no net fails, unless the net waits for a unit not built yet.
# nextpnr derives the clocks behind each PLL and divider from their settings,
# but a user figure on the same net wins with only a warning, so the pack
# fails on that warning. It also fails when a PLL got no input frequency,
# because then nothing behind it was derived and compared.
# nextpnr packs a design larger than the device without an error (the image
# needs about twice the device's logic today), so pack stays a check of
# everything else. The utilization is printed against the device, with a
# note when it is over, and the missing utilization report fails.
top-pack: $(TOP_BUILD)/chickweed_top.json top-pincheck
	nextpnr-ecp5 --85k --package CABGA756 --speed $(TOP_SPEED) --json $< --lpf $(TOP_LPF) \
	    --pack-only --log $(TOP_BUILD)/pack.log -q
	@missing=$$(sed -n "s/.*net '\([^']*\)' does not exist in design, ignoring clock constraint.*/\1/p" \
	    $(TOP_BUILD)/pack.log | grep -vxF $(TOP_PENDING_CLOCKS:%=-e %)); \
	if [ -n "$$missing" ]; then echo "top-pack: clock constraint on a missing net: $$missing"; exit 1; fi
	@grep -q "Generating derived timing constraints" $(TOP_BUILD)/pack.log \
	    || { echo "top-pack: no derived clock constraints in the pack log"; exit 1; }
	@if grep -iE "overrid|user-specified constraint|unable to determine output frequencies" $(TOP_BUILD)/pack.log; \
	then echo "top-pack: a user clock constraint stands in place of a derived one"; exit 1; fi
	@plls=$$(sed -n "s/.*placed PLL '\([^']*\)'.*/\1/p" $(TOP_BUILD)/pack.log); \
	[ -n "$$plls" ] || { echo "top-pack: no PLL placed"; exit 1; }; \
	for pll in $$plls; do grep -qF "Input frequency of PLL '$$pll'" $(TOP_BUILD)/pack.log \
	    || { echo "top-pack: PLL $$pll has no input frequency, so nothing behind it was derived"; exit 1; }; done
	@grep -E "placed PLL|Promoted|Derived frequency|Input frequency" $(TOP_BUILD)/pack.log
	@grep -A40 "Device utilisation" $(TOP_BUILD)/pack.log | grep -E "TRELLIS_IO|EHXPLLL|ECLKSYNCB|CLKDIVF|DELAYF|IDDRX2F|ODDRX2F|ODDRX1F|DP16KD|MULT18"
	@awk '/Device utilisation/ {report = 1} \
	    report && $$2 ~ /^TRELLIS_(COMB|FF|RAMW):$$/ {print; found++; split($$3, used, "/"); \
	        if (used[1] + 0 > $$4 + 0) over = over " " $$2} \
	    END {if (found != 3) {print "top-pack: logic utilisation missing from the pack log"; exit 1} \
	        if (over != "") print "top-pack: over the device in" over " placement will fail"}' $(TOP_BUILD)/pack.log

# Full place and route, a development run until every unit is built
# The static placer never converges on a design above the device's size, so
# an image that does not fit stops here with its utilisation.
top-pnr: top-pack
	@awk '/Device utilisation/ {report = 1} \
	    report && $$2 ~ /^(TRELLIS_(COMB|FF|RAMW)|DP16KD|MULT18X18D):$$/ {split($$3, used, "/"); \
	        if (used[1] + 0 > $$4 + 0) {print "top-pnr: " $$2 " " $$3 $$4 " is over the device"; over = 1}} \
	    END {if (over) {print "top-pnr: the image does not fit the LFE5U-85F, no placement run"; exit 1}}' \
	    $(TOP_BUILD)/pack.log
	nextpnr-ecp5 --85k --package CABGA756 --speed $(TOP_SPEED) --json $< --lpf $(TOP_LPF) \
	    --seed $(TOP_SEED) --placer static --report $(TOP_BUILD)/pnr_report.json --detailed-timing-report \
	    --textcfg $(TOP_BUILD)/chickweed_top.config --log $(TOP_BUILD)/pnr.log -q
	python3 flow/report.py $(TOP_BUILD)/pnr_report.json | tee $(TOP_BUILD)/pnr_summary.txt

# Development place and route of a smaller image. Only the first
# TOP_DEV_LAYERS layers get a clusterer and the others publish empty lists, so
# the rest of the trigger path, every clock and every pin are placed while the
# whole image does not fit. It uses --timing-allow-fail and never counts for
# sign-off.
TOP_DEV_LAYERS ?= 2
TOP_DEV_BUILD = $(TOP_BUILD)/dev-layers$(TOP_DEV_LAYERS)

$(TOP_DEV_BUILD)/chickweed_top.json: $(TOP_SOURCES) $(TOP_HEADERS) | top-units
	@mkdir -p $(TOP_DEV_BUILD)
	yosys -q -l $(TOP_DEV_BUILD)/synth.log -p "read_verilog -sv $(TOP_SOURCES); \
	    chparam -set CLUSTER_LAYERS $(TOP_DEV_LAYERS) trigger_path; \
	    synth_ecp5 -nowidelut -noflatten -top chickweed_top -json $@.tmp; tee -q -o $(TOP_DEV_BUILD)/synth_stat.txt stat" \
	    && mv $@.tmp $@

.PHONY: top-dev-pnr
top-dev-pnr: $(TOP_DEV_BUILD)/chickweed_top.json top-pincheck
	nextpnr-ecp5 --85k --package CABGA756 --speed $(TOP_SPEED) --json $< --lpf $(TOP_LPF) \
	    --seed $(TOP_SEED) --placer static --timing-allow-fail --report $(TOP_DEV_BUILD)/report.json \
	    --detailed-timing-report --write $(TOP_DEV_BUILD)/routed.json --log $(TOP_DEV_BUILD)/pnr.log -q
	python3 flow/report.py $(TOP_DEV_BUILD)/report.json | tee $(TOP_DEV_BUILD)/summary.txt
	python3 flow/placement_png.py $(TOP_DEV_BUILD)/routed.json $(TOP_DEV_BUILD)/placement.png

# Register slice under random requests and resets, at the far clock rates of
# 120, 100, 60 and 40 MHz. A copy without the reload at release must fail.
TOP_SLICE_SOURCES := rtl/top/reset_sync.v rtl/top/sync_level.v

.PHONY: top-slice-test
top-slice-test:
	@mkdir -p $(TOP_BUILD)/slice
	@for half in 4167 5000 8333 12500; do \
	    iverilog -g2012 -P tb_register_slice.FAR_HALF_PERIOD=$$half -P tb_register_slice.SEED=$$half \
	        -o $(TOP_BUILD)/slice/tb_$$half -s tb_register_slice tests/tb/tb_register_slice.v \
	        rtl/top/register_slice.v $(TOP_SLICE_SOURCES) || exit 1; \
	    vvp -n $(TOP_BUILD)/slice/tb_$$half > $(TOP_BUILD)/slice/tb_$$half.log; \
	    grep -E "ok,|FAIL" $(TOP_BUILD)/slice/tb_$$half.log | head -5; \
	    grep -qx PASS $(TOP_BUILD)/slice/tb_$$half.log || exit 1; \
	done
	sed 's/^        if (!far_open)$$/        if (1'"'"'b0)/' rtl/top/register_slice.v > $(TOP_BUILD)/slice/no_reload.v
	grep -q "if (1'b0)" $(TOP_BUILD)/slice/no_reload.v
	iverilog -g2012 -o $(TOP_BUILD)/slice/tb_no_reload -s tb_register_slice tests/tb/tb_register_slice.v \
	    $(TOP_BUILD)/slice/no_reload.v $(TOP_SLICE_SOURCES)
	@vvp -n $(TOP_BUILD)/slice/tb_no_reload > $(TOP_BUILD)/slice/tb_no_reload.log; \
	if grep -qx PASS $(TOP_BUILD)/slice/tb_no_reload.log; then \
	    echo "top-slice-test: the copy without reload passed but must fail"; exit 1; \
	else echo "top-slice-test: the copy without reload fails as it must: $$(grep -m1 FAIL $(TOP_BUILD)/slice/tb_no_reload.log)"; fi

# Trigger path from the cell streams to the framer's output words, against the
# model, in both phase cases of core_clk and link_clk (one PLL, one case) and
# of tx_sclk, and with the receivers' cell order as well as a spread one.
# Each run also restarts a table check with a reset and puts 13 core and link
# resets into a run, where every frame that leaves must still be the model's.
TOP_TRIGGER_BUILD := $(BUILD)/trigger
TOP_TRIGGER_RTL = rtl/top/trigger_path.v rtl/top/sync_level.v $(wildcard rtl/cluster/*.v rtl/sort/*.v \
	rtl/link/*.v rtl/final/*.v) rtl/tx/tx_framer_core.v
TOP_TRIGGER_CASES := smoke isolated badcrc full badtable
TOP_TRIGGER_PHASES := "+core_case=0 +tx_case=0" "+core_case=1 +tx_case=0" "+core_case=0 +tx_case=1" \
	"+core_case=1 +tx_case=1" "+core_case=0 +tx_case=1 +stream=receiver" "+core_case=1 +tx_case=0 +stream=receiver"
TOP_TRIGGER_FULL_EVENTS ?= 300

.PHONY: trigger-smoke

$(TOP_TRIGGER_BUILD)/obj/simulate: tests/tb/trigger_smoke_tb.v tests/tb/tb_report.vh $(TOP_HEADERS) $(TOP_TRIGGER_RTL)
	@mkdir -p $(TOP_TRIGGER_BUILD)
	rm -rf $(TOP_TRIGGER_BUILD)/obj
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/tb \
	    --top-module trigger_smoke_tb -Mdir $(TOP_TRIGGER_BUILD)/obj -o simulate \
	    tests/tb/trigger_smoke_tb.v $(TOP_TRIGGER_RTL) > $(TOP_TRIGGER_BUILD)/build.log 2>&1 || \
	    { tail -n 30 $(TOP_TRIGGER_BUILD)/build.log; exit 1; }

# A run passes only when it exits with zero, its last line counts no failure
# and no schedule check of the trigger path has fired. Every phase case is
# run, and the target fails if any did.
trigger-smoke: $(TOP_TRIGGER_BUILD)/obj/simulate $(foreach name,$(TOP_TRIGGER_CASES),$(MODEL_CASES)/$(name)/frames.hex)
	@failed=0; run=0; for phases in $(TOP_TRIGGER_PHASES); do \
	    run=$$((run + 1)); log=$(TOP_TRIGGER_BUILD)/run$$run.log; \
	    status=0; timeout 900 $< +verilator+quiet $$phases +full_events=$(TOP_TRIGGER_FULL_EVENTS) \
	        +case_root=$(MODEL_CASES) > $$log 2>&1 || status=$$?; \
	    grep -E "^phase cases|^frames checked|^first cell|^margins|^resets|FAIL|rror" $$log | head -20; tail -n 1 $$log; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $$log | grep -Eq '^[0-9]+ passed, 0 failed$$' \
	        || grep -q "trigger_path:" $$log; then \
	        echo "trigger-smoke: $$phases failed (exit $$status)"; failed=1; fi; \
	done; exit $$failed

# Register path through the bus master port: geometry and electron tables,
# settings, run control, the table check with a refused run, a core reset in
# the middle of the check, and every kind of failed request
TOP_REGISTERS_RTL = rtl/top/register_hub.v rtl/top/register_slice.v rtl/top/register_absent.v \
	rtl/top/core_registers.v rtl/top/link_registers.v rtl/top/top_resets.v rtl/top/reset_sync.v \
	$(TOP_TRIGGER_RTL)

.PHONY: trigger-registers

$(TOP_TRIGGER_BUILD)/registers/simulate: tests/tb/trigger_registers_tb.v tests/tb/tb_report.vh $(TOP_HEADERS) \
	    $(TOP_REGISTERS_RTL)
	@mkdir -p $(TOP_TRIGGER_BUILD)
	rm -rf $(@D)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Itests/tb \
	    --top-module trigger_registers_tb -Mdir $(@D) -o simulate \
	    tests/tb/trigger_registers_tb.v $(TOP_REGISTERS_RTL) > $(TOP_TRIGGER_BUILD)/registers.build.log 2>&1 || \
	    { tail -n 30 $(TOP_TRIGGER_BUILD)/registers.build.log; exit 1; }

trigger-registers: $(TOP_TRIGGER_BUILD)/registers/simulate
	@log=$(TOP_TRIGGER_BUILD)/registers.log; status=0; \
	timeout 600 $< +verilator+quiet > $$log 2>&1 || status=$$?; \
	grep -E "check took|check ended|FAIL|rror" $$log | head -20; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); echo "$$summary"; \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -Eq '^[0-9]+ passed, 0 failed$$' \
	    || grep -q "trigger_path:" $$log; then echo "trigger-registers: failed (exit $$status)"; exit 1; fi

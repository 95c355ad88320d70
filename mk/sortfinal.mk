# Sorter and finalize: lint, smoke tests, planted faults, out-of-context timing
SORTFINAL_DIR := $(BUILD)/sortfinal
SORTFINAL_SORT := rtl/sort/sorter.v
SORTFINAL_SORT_ALL := $(wildcard rtl/sort/*.v)
SORTFINAL_SORT_REST := $(filter-out $(SORTFINAL_SORT),$(SORTFINAL_SORT_ALL))
SORTFINAL_FINAL := $(wildcard rtl/final/*.v)
SORTFINAL_VECTORS := $(SORTFINAL_DIR)/final_smoke

.PHONY: sortfinal-lint sortfinal-smoke sortfinal-sort-smoke sortfinal-final-smoke sortfinal-model sortfinal-faults sortfinal-ooc

sortfinal-lint:
	verilator --lint-only -Wall --top-module sorter $(SORTFINAL_SORT_ALL)
	verilator --lint-only -Wall --top-module finalize $(SORTFINAL_FINAL)

sortfinal-smoke: sortfinal-sort-smoke sortfinal-final-smoke

$(SORTFINAL_DIR)/sort_smoke.vvp: tests/tb/sort_smoke_tb.v $(SORTFINAL_SORT_ALL)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ $(SORTFINAL_SORT_ALL) tests/tb/sort_smoke_tb.v

# the summary line must end in PASS, a crash or time-out leaves none, and
# no assertion may have fired
sortfinal-sort-smoke: $(SORTFINAL_DIR)/sort_smoke.vvp
	timeout 900 vvp -n $< > $(SORTFINAL_DIR)/sort_smoke.log 2>&1 || true
	@grep "^sort_smoke:" $(SORTFINAL_DIR)/sort_smoke.log || { tail -n 20 $(SORTFINAL_DIR)/sort_smoke.log; exit 1; }
	@grep -q "^PASS$$" $(SORTFINAL_DIR)/sort_smoke.log

$(SORTFINAL_VECTORS)/expect.hex: tests/tb/final_smoke_gen.py
	@mkdir -p $(@D)
	python3 tests/tb/final_smoke_gen.py $(@D) 40 1

$(SORTFINAL_DIR)/final_smoke.vvp: tests/tb/final_smoke_tb.v $(SORTFINAL_FINAL)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -P final_smoke_tb.VECTORS=\"$(SORTFINAL_VECTORS)\" $(SORTFINAL_FINAL) tests/tb/final_smoke_tb.v

sortfinal-final-smoke: $(SORTFINAL_DIR)/final_smoke.vvp $(SORTFINAL_VECTORS)/expect.hex
	timeout 600 vvp -n $< > $(SORTFINAL_DIR)/final_smoke.log 2>&1 || true
	@grep "^final_smoke:" $(SORTFINAL_DIR)/final_smoke.log || { tail -n 20 $(SORTFINAL_DIR)/final_smoke.log; exit 1; }
	@grep -q "^PASS$$" $(SORTFINAL_DIR)/final_smoke.log
	@! grep "^ERROR" $(SORTFINAL_DIR)/final_smoke.log

# the model's intermediate files of a case from make model-cases; a missing
# case is a failure
SORTFINAL_CASE := $(BUILD)/cases/smoke
SORTFINAL_CASE_EVENTS := 20

sortfinal-model:
	@for file in clusters sorted table3d words electron; do \
		test -s $(SORTFINAL_CASE)/$$file.hex || { echo "missing $(SORTFINAL_CASE)/$$file.hex (make model-cases)"; exit 1; }; \
	done
	@mkdir -p $(SORTFINAL_DIR)
	iverilog -g2012 -P sort_smoke_model_tb.CASE=\"$(SORTFINAL_CASE)\" -P sort_smoke_model_tb.EVENTS=$(SORTFINAL_CASE_EVENTS) \
		-o $(SORTFINAL_DIR)/sort_smoke_model.vvp $(SORTFINAL_SORT_ALL) tests/tb/sort_smoke_model_tb.v
	timeout 900 vvp -n $(SORTFINAL_DIR)/sort_smoke_model.vvp > $(SORTFINAL_DIR)/sort_smoke_model.log 2>&1 || true
	@grep "^sort_smoke_model:" $(SORTFINAL_DIR)/sort_smoke_model.log || { tail -n 20 $(SORTFINAL_DIR)/sort_smoke_model.log; exit 1; }
	@grep -q "^PASS$$" $(SORTFINAL_DIR)/sort_smoke_model.log
	iverilog -g2012 -P final_smoke_model_tb.CASE=\"$(SORTFINAL_CASE)\" -P final_smoke_model_tb.EVENTS=$(SORTFINAL_CASE_EVENTS) \
		-o $(SORTFINAL_DIR)/final_smoke_model.vvp $(SORTFINAL_FINAL) tests/tb/final_smoke_model_tb.v
	timeout 900 vvp -n $(SORTFINAL_DIR)/final_smoke_model.vvp > $(SORTFINAL_DIR)/final_smoke_model.log 2>&1 || true
	@grep "^final_smoke_model:" $(SORTFINAL_DIR)/final_smoke_model.log || { tail -n 20 $(SORTFINAL_DIR)/final_smoke_model.log; exit 1; }
	@grep -q "^PASS$$" $(SORTFINAL_DIR)/final_smoke_model.log
	@! grep "^ERROR" $(SORTFINAL_DIR)/final_smoke_model.log

# Each planted fault must make its smoke test fail; a fault whose sed finds
# nothing to change is an error too.
SORTFINAL_SORT_FAULTS := \
	"tie_to_higher_layer:s/key_low\[14\*\([ag]\) +: 14\] >= key_high/key_low[14*\1 +: 14] > key_high/" \
	"read_past_window:s/LAST_SELECT = 58;/LAST_SELECT = 60;/" \
	"merge_order:s/second\[21:9\] > first\[21:9\]/second[21:9] < first[21:9]/" \
	"merge_tie_order:s/second\[8:0\] > first\[8:0\]/second[8:0] < first[8:0]/" \
	"lane_overflow:s/LANE_LIMIT = 15;/LANE_LIMIT = 17;/" \
	"lane2_unthrottled:s/ || !lane2_room;/;/" \
	"port_not_reset:s/if (reset || cluster_done)$$/if (cluster_done)/" \
	"lane2_flushed_early:s/LANE2_FIRST = 10;/LANE2_FIRST = 9;/" \
	"lane2_seen_by_both:s/valid_next\[1\] \&\& lane2_owner, valid_next\[1\] \&\& !lane2_owner/valid_next[1], valid_next[1]/"
SORTFINAL_FINAL_FAULTS := \
	"no_rounding:s/su_shift\[10:1\] + su_shift\[0\]/su_shift[10:1] + 1'b0/" \
	"tie_to_higher_index:s/{1'b0, key_energy\[s\], key_inverse\[s\]}/{1'b0, key_energy[s], ~key_inverse[s]}/" \
	"gearbox_cut:s/{current\[31:0\], word_9_value\[63:48\]}/{current[31:0], word_9_value[47:32]}/" \
	"variance_no_rounding:s/width_u_shift\[12:1\] + width_u_shift\[0\]/width_u_shift[12:1] + 1'b0/" \
	"cross_term_weight:s/su_cross_3, 19'd0}/su_cross_3, 18'd0}/" \
	"negative_numerator_kept:s/nu_v\[54\] ? 54'd0 : nu_v\[53:0\]/nu_v[53:0]/"

sortfinal-faults: $(SORTFINAL_VECTORS)/expect.hex
	@mkdir -p $(SORTFINAL_DIR)/faults
	@for fault in $(SORTFINAL_SORT_FAULTS); do \
		name=$${fault%%:*}; edit=$${fault#*:}; copy=$(SORTFINAL_DIR)/faults/sorter_$$name.v; \
		sed "$$edit" $(SORTFINAL_SORT) > $$copy; \
		if cmp -s $$copy $(SORTFINAL_SORT); then echo "fault $$name: edit matched nothing"; exit 1; fi; \
		iverilog -g2012 -P sort_smoke_tb.EVENTS=40 -o $$copy.vvp $$copy $(SORTFINAL_SORT_REST) tests/tb/sort_smoke_tb.v || exit 1; \
		timeout 600 vvp -n $$copy.vvp > $$copy.log 2>&1; \
		if grep -q "^PASS$$" $$copy.log; then echo "fault $$name: not detected"; exit 1; fi; \
		echo "fault $$name: detected, $$(grep -c ERROR $$copy.log) errors"; \
	done
	@for fault in $(SORTFINAL_FINAL_FAULTS); do \
		name=$${fault%%:*}; edit=$${fault#*:}; copy=$(SORTFINAL_DIR)/faults/finalize_$$name; \
		rm -rf $$copy; mkdir -p $$copy; changed=0; \
		for file in $(SORTFINAL_FINAL); do \
			sed "$$edit" $$file > $$copy/$$(basename $$file); \
			cmp -s $$copy/$$(basename $$file) $$file || changed=$$((changed + 1)); \
		done; \
		if [ $$changed -ne 1 ]; then echo "fault $$name: edit changed $$changed files, not one"; exit 1; fi; \
		iverilog -g2012 -P final_smoke_tb.VECTORS=\"$(SORTFINAL_VECTORS)\" -o $$copy.vvp $$copy/*.v tests/tb/final_smoke_tb.v || exit 1; \
		timeout 600 vvp -n $$copy.vvp > $$copy.log 2>&1; \
		if grep -q "^PASS$$" $$copy.log; then echo "fault $$name: not detected"; exit 1; fi; \
		echo "fault $$name: detected, $$(grep -c ERROR $$copy.log) errors"; \
	done

# grade 7, a third above core_clk (100 MHz) and link_clk (60 MHz)
sortfinal-ooc: sortfinal-final-ooc
	@$(MAKE) --no-print-directory sortfinal-sort-ooc

# Sorter on two seeds side by side, one core each. nextpnr stops without a
# summary when the clock misses its target, so the summary is made here from
# the report, which is deleted first so that a stale one cannot pass.
SORTFINAL_SORT_SEEDS := 1 2
.PHONY: sortfinal-sort-ooc
sortfinal-sort-ooc:
	@mkdir -p $(BUILD)/ooc
	@pids=; for seed in $(SORTFINAL_SORT_SEEDS); do \
		rm -f $(BUILD)/ooc/sort-s7-seed$$seed/report.json; \
		flow/ooc.sh sort sorter 133 7 $$seed $(SORTFINAL_SORT_ALL) > $(BUILD)/ooc/sort-seed$$seed.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SORTFINAL_SORT_SEEDS); do \
		echo "sorter, seed $$seed:"; report=$(BUILD)/ooc/sort-s7-seed$$seed/report.json; \
		if [ ! -s $$report ]; then tail -n 5 $(BUILD)/ooc/sort-seed$$seed.log; echo "no report from seed $$seed"; status=1; \
		else python3 flow/report.py $$report 133 || status=1; fi; \
	done; \
	exit $$status

# finalize on two seeds side by side, one core each; either failing fails the target
SORTFINAL_FINAL_SEEDS := 1 2
.PHONY: sortfinal-final-ooc
sortfinal-final-ooc:
	@mkdir -p $(BUILD)/ooc
	@pids=; for seed in $(SORTFINAL_FINAL_SEEDS); do \
		flow/ooc.sh final finalize 80 7 $$seed $(SORTFINAL_FINAL) > $(BUILD)/ooc/final-seed$$seed.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SORTFINAL_FINAL_SEEDS); do echo "finalize, seed $$seed:"; cat $(BUILD)/ooc/final-seed$$seed.log; done; \
	exit $$status

# Cone linker: lint, smoke test, model cases, planted fault, out-of-context timing
LINK_RTL := rtl/link/cone_group.v rtl/link/cone_linker.v
LINK_BUILD := $(BUILD)/link
LINK_SEEDS := 1 2
LINK_CASES := smoke badcrc falselock badtable isolated

.PHONY: link-smoke link-model link-fault link-ooc link-lint

link-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTH -Wno-PROCASSINIT --top-module cone_linker $(LINK_RTL)

$(LINK_BUILD)/smoke.vvp: tests/tb/link_smoke_tb.v $(LINK_RTL)
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -o $@ $^

# one case folder against the model's table3d.hex; radius and threshold from config.txt
define link_case
	radius=$$(awk '$$1 == "cone_radius" {print $$2}' $(1)/config.txt); \
	threshold=$$(awk '$$1 == "seed_threshold" {print $$2}' $(1)/config.txt); \
	lines=$$(grep -cv '^//' $(1)/sorted.hex); \
	test -n "$$radius" -a -n "$$threshold" -a "$$lines" -gt 0 || exit 1; \
	vvp -n $(LINK_BUILD)/smoke.vvp +case=$(1) +radius=$$radius +threshold=$$threshold \
	    +events=$$((lines / 65)) > $(LINK_BUILD)/case-$(notdir $(1)).log 2>&1; \
	tail -n 2 $(LINK_BUILD)/case-$(notdir $(1)).log | head -n 1; \
	grep -q '^PASS$$' $(LINK_BUILD)/case-$(notdir $(1)).log || exit 1
endef

link-smoke: $(LINK_BUILD)/smoke.vvp
	for seed in $(LINK_SEEDS); do \
	    vvp -n $< +seed=$$seed > $(LINK_BUILD)/smoke-seed$$seed.log 2>&1; \
	    tail -n 2 $(LINK_BUILD)/smoke-seed$$seed.log; \
	    grep -q '^PASS$$' $(LINK_BUILD)/smoke-seed$$seed.log || exit 1; \
	done
	for name in $(LINK_CASES); do \
	    $(call link_case,tests/cases/model/$$name); \
	done

# the 2,000 heavy events of the full case, about ten minutes
link-model: $(LINK_BUILD)/smoke.vvp $(BUILD)/cases/full/frames.hex
	$(call link_case,$(BUILD)/cases/full)

# The smoke test must catch a cold select that keeps no second best (the
# directed events with far records between fail on this copy) and a limit of
# 6 instead of 7 on k of a cold candidate (the directed event 5 fails).
link-fault: tests/tb/link_smoke_tb.v $(LINK_RTL)
	mkdir -p $(LINK_BUILD)/fault
	python3 -c "import sys; s = open('rtl/link/cone_group.v').read(); \
	    old = 'assign hit = (win_previous && |(best & previous)) ||'; \
	    assert s.count(old) == 1, 'fault site not found'; \
	    open('$(LINK_BUILD)/fault/cone_group.v', 'w').write(s.replace(old, \
	    \"assign hit = 1'b0 && (win_previous && |(best & previous)) ||\"))"
	iverilog -g2012 -Plink_smoke_tb.EVENTS=5 -o $(LINK_BUILD)/fault/smoke.vvp \
	    tests/tb/link_smoke_tb.v $(LINK_BUILD)/fault/cone_group.v rtl/link/cone_linker.v
	vvp -n $(LINK_BUILD)/fault/smoke.vvp +seed=1 > $(LINK_BUILD)/fault/smoke.log 2>&1
	tail -n 2 $(LINK_BUILD)/fault/smoke.log
	grep -q '^FAIL$$' $(LINK_BUILD)/fault/smoke.log
	grep -q '^ERROR event [234] ' $(LINK_BUILD)/fault/smoke.log
	python3 -c "s = open('rtl/link/cone_linker.v').read(); \
	    old = \"difference > 6'd6 ? 3'd6\"; \
	    assert s.count(old) == 1, 'fault site not found'; \
	    open('$(LINK_BUILD)/fault/cone_linker.v', 'w').write(s.replace(old, \"difference > 6'd5 ? 3'd5\"))"
	iverilog -g2012 -Plink_smoke_tb.EVENTS=6 -o $(LINK_BUILD)/fault/limit.vvp \
	    tests/tb/link_smoke_tb.v rtl/link/cone_group.v $(LINK_BUILD)/fault/cone_linker.v
	vvp -n $(LINK_BUILD)/fault/limit.vvp +seed=1 > $(LINK_BUILD)/fault/limit.log 2>&1
	tail -n 2 $(LINK_BUILD)/fault/limit.log
	grep -q '^FAIL$$' $(LINK_BUILD)/fault/limit.log
	grep -q '^ERROR event 5' $(LINK_BUILD)/fault/limit.log

# Full place and route on grade 7, both seeds side by side (two cores, about ten
# minutes). ooc.sh stops before its summary when a seed misses 80 MHz, so the
# summaries are printed here from fresh reports.
LINK_OOC_SEEDS := 1 2
link-ooc:
	mkdir -p $(LINK_BUILD)
	rm -f $(foreach seed,$(LINK_OOC_SEEDS),build/ooc/link-s7-seed$(seed)/report.json)
	status=0; pids=; \
	for seed in $(LINK_OOC_SEEDS); do \
	    flow/ooc.sh link cone_linker 80 7 $$seed $(LINK_RTL) > $(LINK_BUILD)/ooc-seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(LINK_OOC_SEEDS); do \
	    echo "seed $$seed"; python3 flow/report.py build/ooc/link-s7-seed$$seed/report.json 80 || status=1; \
	done; \
	exit $$status

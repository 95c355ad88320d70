# Layer clusterer: lint, smoke testbench, area split and out-of-context timing

CLUSTER_RTL := rtl/cluster/cluster_layer.v rtl/cluster/cluster_rank.v \
               rtl/cluster/cluster_ram.v rtl/cluster/cluster_table_check.v
CLUSTER_BUILD := $(BUILD)/cluster
CLUSTER_SEED ?= 1

.PHONY: cluster-lint cluster-smoke cluster-ooc

cluster-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTH \
		--top-module cluster_layer $(CLUSTER_RTL)

cluster-smoke: $(CLUSTER_RTL) tests/tb/cluster_smoke_tb.v
	mkdir -p $(CLUSTER_BUILD)
	iverilog -g2012 -Wall -o $(CLUSTER_BUILD)/smoke tests/tb/cluster_smoke_tb.v $(CLUSTER_RTL)
	vvp -n $(CLUSTER_BUILD)/smoke | tee $(CLUSTER_BUILD)/smoke.log
	grep -q '^PASS' $(CLUSTER_BUILD)/smoke.log
	! grep -q 'FAIL\|collision\|late\|overflow\|in flight' $(CLUSTER_BUILD)/smoke.log

cluster-ooc: $(CLUSTER_RTL)
	flow/ooc.sh cluster cluster_layer 133 7 $(CLUSTER_SEED) $(CLUSTER_RTL)

# Area by module: synthesis with the hierarchy kept, LUT4 plus two per CCU2C
# plus six per distributed RAM block. The RAM modules are told apart by their
# block count. A run without a module table fails.
CLUSTER_SPLIT_AWK := \
	/^=== / { name = $$2; next } \
	NF == 2 && $$1 ~ /^[0-9]+$$/ { count[name, $$2] = $$1; names[name] = 1 } \
	END { \
		total = 0; \
		for (name in names) { \
			lut = count[name, "LUT4"] + 2 * count[name, "CCU2C"] + 6 * count[name, "TRELLIS_DPR16X4"]; \
			label = name; sub(/.*\\/, "", label); \
			if (count[name, "TRELLIS_DPR16X4"]) label = label " (" count[name, "TRELLIS_DPR16X4"] " DPR16X4)"; \
			if (name == "design") { whole = lut; whole_ff = count[name, "TRELLIS_FF"]; continue } \
			printf "%-40s %6d %6d %3d %2d\n", label, lut, count[name, "TRELLIS_FF"] + 0, \
				count[name, "DP16KD"] + 0, count[name, "MULT18X18D"] + 0; \
			total++; \
		} \
		if (total < 2 || whole == "") { print "cluster-split: no module table in the statistics"; exit 1 } \
		printf "%-40s %6d %6d\n", "whole unit, every instance", whole, whole_ff; \
	}

.PHONY: cluster-split

cluster-split: $(CLUSTER_RTL)
	mkdir -p $(CLUSTER_BUILD)
	rm -f $(CLUSTER_BUILD)/split.txt
	TMPDIR=/tmp yosys -q -l $(CLUSTER_BUILD)/split.log -p "read_verilog -sv $(CLUSTER_RTL); \
		synth_ecp5 -nowidelut -noflatten -top cluster_layer; tee -q -o $(CLUSTER_BUILD)/split.txt stat"
	@echo "module, one instance                     LUT4eq     FF EBR MULT"
	@awk '$(CLUSTER_SPLIT_AWK)' $(CLUSTER_BUILD)/split.txt

# Layer clusterer: smoke testbench and out-of-context timing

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

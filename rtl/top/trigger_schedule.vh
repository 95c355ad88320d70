// Event-slot schedule of the trigger path, included by the top level, the
// trigger path and its smoke testbench. Cycles count from the domain's
// event-start strobe (cycle 0). The derivation is in the specification,
// Latency, "Trigger path schedule". Each includer uses only part of it.

/* verilator lint_off UNUSEDPARAM */
localparam integer CORE_START = 4;

// The receivers send the verdict in core cycle 5 of the slot that decided the
// event, and the clusterer publishes 47 cycles after the verdict.
localparam integer VERDICT_CYCLE = 5;
localparam integer CLUSTER_LATENCY = 47;
localparam integer LINK_START = 7;
localparam integer READ_OFFSET = 44;
localparam integer OUTPUT_BX = 89;

localparam integer TX_START = 0;

// core slot cycle of cluster_done and of the sorter start
localparam integer DONE_CYCLE = (VERDICT_CYCLE + CLUSTER_LATENCY) % 60;

// sorter start to its commit, linker start to table_ready, table_ready to
// the first frame pair and the commit that goes with it
localparam integer SORT_LATENCY = 7;
localparam integer LINK_LATENCY = 72;
localparam integer FINAL_LATENCY = 11;
/* verilator lint_on UNUSEDPARAM */

// Inferred memories for the layer clusterer

// True dual-port block RAM, registered reads on both ports
//
// The two ports never write one address in the same cycle, and no read whose
// data is used meets a write of the other port at one address, so yosys is
// told to skip the collision check that would otherwise stop it mapping to
// DP16KD. A write returns the entry it replaces on its own port, which maps to
// the READBEFOREWRITE mode and which the repeated-address check relies on.
module cluster_ram_tdp #(
    parameter W = 18,
    parameter A = 10
) (
    input  wire         clk,
    input  wire [A-1:0] address_a,
    input  wire         write_a,
    input  wire [W-1:0] data_a,
    output reg  [W-1:0] q_a,
    input  wire [A-1:0] address_b,
    input  wire         write_b,
    input  wire [W-1:0] data_b,
    output reg  [W-1:0] q_b
);
    (* no_rw_check *) reg [W-1:0] memory [0:(1<<A)-1];
    integer i;
    initial for (i = 0; i < (1 << A); i = i + 1) memory[i] = 0;

    always @(posedge clk) begin
        if (write_a) memory[address_a] <= data_a;
        q_a <= memory[address_a];
    end

    always @(posedge clk) begin
        if (write_b) memory[address_b] <= data_b;
        q_b <= memory[address_b];
    end
endmodule

// Simple dual-port block RAM, one write and one registered read
//
// No read whose data is used meets a write at one address (the geometry is
// written only in the configuration state, the records of the published event
// never), so the collision check is skipped here too. The read data can be
// cleared with the read, which maps to the DP16KD output reset and saves a
// gate per bit behind it.
module cluster_ram_sdp #(
    parameter W = 36,
    parameter A = 9
) (
    input  wire         clk,
    input  wire         write,
    input  wire [A-1:0] write_address,
    input  wire [W-1:0] data,
    input  wire [A-1:0] read_address,
    input  wire         read_clear,
    output reg  [W-1:0] q
);
    (* no_rw_check *) reg [W-1:0] memory [0:(1<<A)-1];
    integer i;
    initial for (i = 0; i < (1 << A); i = i + 1) memory[i] = 0;

    always @(posedge clk) begin
        if (write) memory[write_address] <= data;
        if (read_clear)
            q <= {W{1'b0}};
        else
            q <= memory[read_address];
    end
endmodule

// Distributed RAM, one write and one asynchronous read
module cluster_ram_lut #(
    parameter W = 8,
    parameter A = 5
) (
    input  wire         clk,
    input  wire         write,
    input  wire [A-1:0] write_address,
    input  wire [W-1:0] data,
    input  wire [A-1:0] read_address,
    output wire [W-1:0] q
);
    reg [W-1:0] memory [0:(1<<A)-1];
    integer i;
    initial for (i = 0; i < (1 << A); i = i + 1) memory[i] = 0;

    always @(posedge clk)
        if (write) memory[write_address] <= data;

    assign q = memory[read_address];
endmodule

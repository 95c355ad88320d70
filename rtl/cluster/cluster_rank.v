// Running rank of the 2D clusters while their sums grow
//
// Each cluster keeps its key {E, seed address} and its rank, the number of
// open clusters with a higher key. An update compares the new key with every
// key in one cycle, and in the next cycle the clusters it passed (above it
// before, below it now) move one rank down while it takes the count of the
// clusters still above it. A new cluster is the same update from below every
// key, so it passes nobody.
module cluster_rank (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         update,
    input  wire [4:0]   cluster,
    input  wire [21:0]  key,
    output reg  [31:0]  opened,
    output wire [159:0] ranks
);
    reg [21:0] key_of  [0:31];
    reg [4:0]  rank_of [0:31];

    // compare
    reg [31:0] below, target;

    always @(*)
        for (integer i = 0; i < 32; i = i + 1) begin
            below[i]  = key_of[i] < key;
            target[i] = cluster == i;
        end

    always @(posedge clk)
        if (update)
            key_of[cluster] <= key;

    always @(posedge clk or posedge rst) begin
        if (rst)
            opened <= 32'd0;
        else if (clear)
            opened <= 32'd0;
        else if (update)
            opened <= opened | target;
    end

    reg        held_update;
    reg [31:0] held_target, held_below, held_above;

    always @(posedge clk or posedge rst) begin
        if (rst) held_update <= 1'b0;
        else     held_update <= update && !clear;
    end

    always @(posedge clk) begin
        held_target <= target;
        held_below  <= opened & below & ~target;
        held_above  <= opened & ~below & ~target;
    end

    // rank update
    function [5:0] count(input [31:0] bits);
        reg [2:0] part [0:7];
        begin
            for (integer n = 0; n < 8; n = n + 1)
                part[n] = bits[4*n] + bits[4*n+1] + bits[4*n+2] + bits[4*n+3];
            count = ((part[0] + part[1]) + (part[2] + part[3])) + ((part[4] + part[5]) + (part[6] + part[7]));
        end
    endfunction

    wire [5:0] rank_new = count(held_above);
    reg  [4:0] rank_old;

    always @(*) begin
        rank_old = 5'd0;
        for (integer i = 0; i < 32; i = i + 1)
            rank_old = rank_old | (held_target[i] ? rank_of[i] : 5'd0);
    end

    always @(posedge clk)
        if (held_update)
            for (integer i = 0; i < 32; i = i + 1)
                if (held_target[i])
                    rank_of[i] <= rank_new[4:0];
                else if (held_below[i] && rank_of[i] < rank_old)
                    rank_of[i] <= rank_of[i] + 1'b1;

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : flat
            assign ranks[5*k +: 5] = rank_of[k];
        end
    endgenerate
endmodule

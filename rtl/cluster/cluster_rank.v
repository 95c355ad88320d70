// Running rank of the 2D clusters while their sums grow
//
// Each cluster keeps its key {E, seed address} and its rank, the number of
// open clusters with a higher key. An update compares the new key with every
// key in one cycle, and in the next cycle the clusters it passed (above it
// before, below it now) move one rank down while it takes the count of the
// clusters still above it. A new cluster is the same update from below every
// key, so it passes nobody. The clear puts every cluster at key 0 and rank
// 31.
module cluster_rank (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         update,
    input  wire [4:0]   cluster,
    input  wire [21:0]  key,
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

    // A cluster that has not opened keeps key 0, below every real key, so it
    // is never counted above an update, and at rank 31 it never moves.
    always @(posedge clk)
        if (clear)
            for (integer i = 0; i < 32; i = i + 1)
                key_of[i] <= 22'd0;
        else if (update)
            key_of[cluster] <= key;

    reg        held_update;
    reg [31:0] held_target, held_below;
    reg [2:0]  held_above_part [0:7];

    // ones in four bits, one LUT4 per result bit
    function [2:0] ones(input [3:0] bits);
        ones = {&bits, (bits[0] & bits[1]) ^ (bits[2] & bits[3]) ^ ((bits[0] ^ bits[1]) & (bits[2] ^ bits[3])),
                ^bits};
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) held_update <= 1'b0;
        else     held_update <= update && !clear;
    end

    always @(posedge clk) begin
        held_target <= target;
        held_below  <= below;
        for (integer n = 0; n < 8; n = n + 1)
            held_above_part[n] <= ones(~below[4*n +: 4]);
    end

    // rank update
    // The count of keys above the update is begun in the compare cycle, four
    // bits at a time, to keep the rank loop short. The updated cluster's own
    // old key is always below its new one, so it is not counted.
    wire [5:0] rank_new = ((held_above_part[0] + held_above_part[1]) + (held_above_part[2] + held_above_part[3])) +
                          ((held_above_part[4] + held_above_part[5]) + (held_above_part[6] + held_above_part[7]));
    reg  [4:0] rank_old;

    always @(*) begin
        rank_old = 5'd0;
        for (integer i = 0; i < 32; i = i + 1)
            rank_old = rank_old | (held_target[i] ? rank_of[i] : 5'd0);
    end

    // The increment and the rank compare are written out as gates. nextpnr
    // packs every carry chain with four extra cells, more than these need.
    function [4:0] increment(input [4:0] value);
        increment = {value[4] ^ &value[3:0], value[3] ^ &value[2:0], value[2] ^ &value[1:0],
                     value[1] ^ value[0], !value[0]};
    endfunction

    function lower(input [4:0] left, input [4:0] right);
        reg result;
        begin
            result = 1'b0;
            for (integer b = 0; b < 5; b = b + 1)
                result = (!left[b] && right[b]) || (left[b] == right[b] && result);
            lower = result;
        end
    endfunction

    always @(posedge clk)
        if (clear)
            for (integer i = 0; i < 32; i = i + 1)
                rank_of[i] <= 5'd31;
        else if (held_update)
            for (integer i = 0; i < 32; i = i + 1)
                if (held_target[i])
                    rank_of[i] <= rank_new[4:0];
                else if (held_below[i] && lower(rank_of[i], rank_old))
                    rank_of[i] <= increment(rank_of[i]);

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : flat
            assign ranks[5*k +: 5] = rank_of[k];
        end
    endgenerate
endmodule

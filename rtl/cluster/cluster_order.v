// Arrival order of the layer's cells: duplicate rule and rank counters
//
// Cells come in any slot order. Every non-empty cell is stored at its slot and
// ranked by its key {energy, address} among the non-empty cells seen so far,
// ties going below, so the ranks form one order over all of them. A cell is
// kept unless a lower slot holds the same address, and a kept cell with a
// higher slot and the same address is dropped when the lower one comes. The
// dropped cells keep their ranks, and the pass skips them. Ranks are final two
// cycles after the last cell's intake.
module cluster_order (
    input  wire         clk,
    input  wire         rst,
    input  wire         valid,
    input  wire         first,
    input  wire [4:0]   slot,
    input  wire [8:0]   address,
    input  wire [7:0]   energy,
    output reg          keep,
    output reg  [4:0]   keep_slot,
    output reg  [31:0]  kept,
    output wire [159:0] ranks
);
    reg [8:0]  address_of [0:31];
    reg [7:0]  energy_of  [0:31];
    reg [4:0]  rank_of    [0:31];
    reg [31:0] filled;

    // compare
    // One subtraction per stored cell gives both the order (its borrow) and
    // the duplicate test (its address bits all zero).
    wire [31:0] stored = first ? 32'd0 : filled;
    wire [31:0] lower  = (32'd1 << slot) - 1'b1;
    reg  [31:0] same, above;
    reg  [17:0] difference;

    always @(*)
        for (integer i = 0; i < 32; i = i + 1) begin
            difference = {1'b0, energy_of[i], address_of[i]} - {1'b0, energy, address};
            above[i]   = !difference[17];
            same[i]    = difference[8:0] == 9'd0;
        end

    always @(posedge clk or posedge rst) begin
        if (rst)
            filled <= 32'd0;
        else if (valid)
            filled <= stored | ({31'd0, energy != 8'd0} << slot);
    end

    always @(posedge clk)
        if (valid) begin
            address_of[slot] <= address;
            energy_of[slot]  <= energy;
        end

    reg        counted_valid, counted_first;
    reg [4:0]  counted_slot;
    reg [31:0] counted_above, counted_below, counted_lower, counted_higher, counted_target;

    always @(posedge clk or posedge rst) begin
        if (rst) counted_valid <= 1'b0;
        else     counted_valid <= valid && energy != 8'd0;
    end

    always @(posedge clk) begin
        counted_first  <= first;
        counted_slot   <= slot;
        counted_above  <= stored & above;
        counted_below  <= stored & ~above;
        counted_lower  <= stored & same & lower;
        counted_higher <= stored & same & ~lower;
        counted_target <= 32'd1 << slot;
    end

    // rank and keep
    // The count above the new cell is summed over two cycles, so its rank is
    // loaded one cycle after the others move. The cell counted in that cycle
    // may already move it down, which the load adds in.
    reg        loading;
    reg [31:0] load_target;
    reg [2:0]  load_part [0:7];

    always @(posedge clk or posedge rst) begin
        if (rst) loading <= 1'b0;
        else     loading <= counted_valid;
    end

    always @(posedge clk) begin
        load_target <= counted_target;
        for (integer n = 0; n < 8; n = n + 1)
            load_part[n] <= counted_above[4*n] + counted_above[4*n+1] +
                            counted_above[4*n+2] + counted_above[4*n+3];
    end

    wire [5:0] rank_new = ((load_part[0] + load_part[1]) + (load_part[2] + load_part[3])) +
                          ((load_part[4] + load_part[5]) + (load_part[6] + load_part[7]));
    wire       bump     = counted_valid && |(counted_below & load_target);

    always @(posedge clk)
        for (integer i = 0; i < 32; i = i + 1)
            if (loading && load_target[i])
                rank_of[i] <= rank_new[4:0] + bump;
            else if (counted_valid && counted_below[i])
                rank_of[i] <= rank_of[i] + 1'b1;

    // An empty first slot still opens the event, so kept is cleared with the
    // first cell whether it is kept or not.
    reg first_seen;

    always @(posedge clk or posedge rst) begin
        if (rst) first_seen <= 1'b0;
        else     first_seen <= valid && first;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            kept <= 32'd0;
            keep <= 1'b0;
        end else begin
            keep <= counted_valid && counted_lower == 32'd0;
            if (counted_valid)
                kept <= ((counted_first ? 32'd0 : kept) & ~counted_higher) |
                        (counted_lower == 32'd0 ? counted_target : 32'd0);
            else if (first_seen)
                kept <= 32'd0;
        end
    end

    always @(posedge clk)
        keep_slot <= counted_slot;

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : flat
            assign ranks[5*k +: 5] = rank_of[k];
        end
    endgenerate
endmodule

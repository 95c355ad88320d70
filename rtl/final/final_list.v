// Running top 16 of one linker's 3D entries, by S descending, ties to the lower index.
// Each slot keeps its key and its height, 15 less its rank. A write changes the
// key of one slot only (the entry's own slot, or the lowest) and moves the
// heights of the slots between, so the keys can be copied into a small RAM as
// they are written. The RAM has one half per event, and finalize reads the
// finished half while the next event fills the other.
module final_list (
    input  wire        clk,
    input  wire        reset,
    input  wire        clear,
    input  wire        write,
    input  wire [5:0]  index,
    input  wire [16:0] value,
    output reg  [63:0] heights,
    output reg  [4:0]  count,
    output reg         half,
    input  wire [4:0]  read_address,
    output wire [22:0] read_data
);

    // The index is kept inverted, so that a slot's key {S, ~index} is ahead of
    // the written one exactly when the sum below carries out. Written as a
    // comparison, every slot got a row of inverters in front of its carry chain.
    reg        valid [0:15];
    reg [5:0]  key_inverse [0:15];
    reg [16:0] key_energy [0:15];

    wire [22:0] written_inverse = {~value, index};

    // comparison with every slot
    reg [15:0] ahead, hit, bottom;
    reg [23:0] carry [0:15];
    always @*
        for (integer s = 0; s < 16; s = s + 1) begin
            carry[s] = {1'b0, key_energy[s], key_inverse[s]} + {1'b0, written_inverse};
            ahead[s] = valid[s] && carry[s][23];
            hit[s] = valid[s] && key_inverse[s] == ~index;
            bottom[s] = heights[4*s +: 4] == 4'd0;
        end

    reg [4:0] new_rank;
    always @* begin
        new_rank = 5'd0;
        for (integer s = 0; s < 16; s = s + 1)
            new_rank = new_rank + {4'd0, ahead[s]};
    end

    // The written entry takes its own slot, or else the last one. A new entry
    // behind all 16 of a full list changes nothing.
    wire        found = |hit;
    wire [15:0] target = found ? hit : bottom;
    wire        update = write && !clear && (found || !new_rank[4]);

    reg [3:0] target_height;
    reg [3:0] target_slot;
    always @* begin
        target_height = 4'd0;
        target_slot = 4'd0;
        for (integer s = 0; s < 16; s = s + 1) begin
            if (hit[s])
                target_height = target_height | heights[4*s +: 4];
            if (target[s])
                target_slot = target_slot | 4'(s);
        end
    end

    // Slots above the target and behind the written key move down by one. The
    // height test is the carry of a sum, for the same reason as the keys.
    reg [15:0] move;
    reg [4:0]  above [0:15];
    always @*
        for (integer s = 0; s < 16; s = s + 1) begin
            above[s] = {1'b0, heights[4*s +: 4]} + {1'b0, ~target_height};
            move[s] = !ahead[s] && above[s][4];
        end

`ifndef SYNTHESIS
    // a write that lowers S would need the entry to move down, which it never does
    always @(posedge clk)
        for (integer s = 0; s < 16; s = s + 1)
            if (write && hit[s] && key_energy[s] > value)
                $error("final_list: S of entry %0d lowered", index);
`endif

    always @(posedge clk or posedge reset)
        if (reset) begin
            for (integer s = 0; s < 16; s = s + 1) begin
                valid[s] <= 1'b0;
                heights[4*s +: 4] <= 4'(s);
            end
            count <= 5'd0;
            half <= 1'b0;
        end else if (clear) begin
            for (integer s = 0; s < 16; s = s + 1)
                valid[s] <= 1'b0;
            count <= 5'd0;
            half <= ~half;
        end else if (update) begin
            for (integer s = 0; s < 16; s = s + 1)
                if (target[s]) begin
                    valid[s] <= 1'b1;
                    heights[4*s +: 4] <= ~new_rank[3:0];
                end else if (move[s])
                    heights[4*s +: 4] <= heights[4*s +: 4] - 4'd1;
            if (!found && count != 5'd16)
                count <= count + 5'd1;
        end

    always @(posedge clk)
        for (integer s = 0; s < 16; s = s + 1)
            if (update && target[s]) begin
                key_inverse[s] <= ~index;
                key_energy[s] <= value;
            end

    // keys by slot, one RAM half per event
    reg [22:0] shadow [0:31];
    always @(posedge clk)
        if (update)
            shadow[{half, target_slot}] <= {index, value};
    assign read_data = shadow[read_address];

endmodule

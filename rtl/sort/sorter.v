// 2D cluster sorter: merges the 14 ranked layer lists into the 64 most energetic
// 2D clusters of the event and writes them, in order, into the input buffer of
// the linker that takes the event. Every cycle of the read window the best
// list head is taken into lane 1, and from cycle 10 on the best head of another
// layer into lane 2, so each lane yields a descending stream. A two-way merge
// per linker restores the full order as the records are written, one per cycle
// at a fixed latency.
//
// Ports (layer l of a per-layer bus sits at bits [W*l +: W]; linker A is index 0)
//
//   port                  dir  width  meaning
//   clk                   in   1      core_clk
//   reset                 in   1      core reset, asynchronous assert
//   cluster_done          in   1      all 14 lists published (one cycle, every 60 cycles)
//   event_slot            in   2      with cluster_done: bit 0 linker (0 = A), bit 1 buffer half
//   cluster_count         in   14x6   2D clusters per layer, 0 to 32, with cluster_done
//   layer_sum             in   14x13  layer energy sums, with cluster_done
//   link_flags            in   14x3   {pair 2l alignment, pair 2l+1 alignment, payload}, with cluster_done
//   rank_address          out  14x5   list read address
//   rank_energy           in   14x13  E of rank_address, same cycle
//   rank_record           in   14x138 record of rank_address, one cycle later
//   input_write_enable    out  2      per linker: record write
//   input_write_address   out  2x7    per linker: {buffer half, sorted position}
//   input_write_data      out  2x138  per linker: 2D record
//   input_header_write    out  2      per linker: header write, with input_commit
//   input_header_data     out  241    sorter header (shared, valid with either header write)
//   input_commit          out  2      per linker: one cycle, in the cycle of position 0
//
// Timing: cluster_done in cycle t0; commit, header and position 0 on the port in
// cycle t0 + LATENCY; position i in cycle t0 + LATENCY + i for every i below the
// record count. The lists are read with addresses from t0 + 1 to t0 + 59 only.
module sorter #(
    parameter LAYERS = 14
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  cluster_done,
    input  wire [1:0]            event_slot,
    input  wire [LAYERS*6-1:0]   cluster_count,
    input  wire [LAYERS*13-1:0]  layer_sum,
    input  wire [LAYERS*3-1:0]   link_flags,
    output wire [LAYERS*5-1:0]   rank_address,
    input  wire [LAYERS*13-1:0]  rank_energy,
    input  wire [LAYERS*138-1:0] rank_record,
    output reg  [1:0]            input_write_enable,
    output reg  [13:0]           input_write_address,
    output reg  [275:0]          input_write_data,
    output reg  [1:0]            input_header_write,
    output reg  [240:0]          input_header_data,
    output reg  [1:0]            input_commit
);

    localparam LATENCY = 7;
    localparam FIRST_SELECT = 2;
    localparam LAST_SELECT = 58;
    localparam ENTRY = 143;   // {layer 4, record 134, rank 5}
    localparam LANE_LIMIT = 15;

    // event phase
    reg [5:0] phase;
    reg       init_cycle, select_window;
    reg       event_linker;

    wire window_next = !cluster_done && (phase == FIRST_SELECT - 1 || (select_window && phase != LAST_SELECT));

    always @(posedge clk or posedge reset)
        if (reset) begin
            phase <= 6'd0;
            init_cycle <= 1'b0;
            select_window <= 1'b0;
        end else begin
            if (cluster_done)
                phase <= 6'd1;
            else if (phase != 6'd0 && phase != 6'd63)
                phase <= phase + 1'b1;
            init_cycle <= cluster_done;
            select_window <= window_next;
        end

    always @(posedge clk)
        if (cluster_done)
            event_linker <= event_slot[0];

    // per-layer list state: the port is parked one rank past the head, so the
    // next key is on rank_energy and the head's record arrives the cycle after
    // the head moves
    reg [5:0]   port_rank [0:LAYERS-1];
    reg [5:0]   count_hold [0:LAYERS-1];
    reg [LAYERS-1:0] live, taken_d, take1_d, take2_d;
    reg [133:0] held_record [0:LAYERS-1];

    genvar g;
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : port_bits
            assign rank_address[5*g +: 5] = port_rank[g][4:0];
        end
    endgenerate

    // Head keys {valid, E}, in two copies per layer: one for the comparisons
    // with higher layers and one for those with lower layers, which halves
    // the fan-out of the register that starts the take loop.
    wire [LAYERS-1:0] head_enable, rank_left;
    (* keep *) reg [14*LAYERS-15:0] key_low;   // the last layer is never the lower one
    reg [LAYERS-1:0] head_present;
    (* keep *) reg [14*LAYERS-1:14] key_high;   // layer 0 is never the higher one
    always @(posedge clk or posedge reset)
        if (reset) begin
            key_low <= {14*(LAYERS-1){1'b0}};
            head_present <= {LAYERS{1'b0}};
            key_high <= {14*(LAYERS-1){1'b0}};
        end else
            for (integer l = 0; l < LAYERS; l = l + 1)
                if (head_enable[l]) begin
                    head_present[l] <= rank_left[l];
                    if (l < LAYERS - 1)
                        key_low[14*l +: 14] <= {rank_left[l], rank_energy[13*l +: 13]};
                    if (l > 0)
                        key_high[14*l +: 14] <= {rank_left[l], rank_energy[13*l +: 13]};
                end

    // pairwise order of the heads: E descending, ties to the lower layer, an
    // exhausted list (valid bit clear) after every live one
    wire [LAYERS-1:0] beaten_by [0:LAYERS-1];
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : order
            for (genvar a = 0; a < LAYERS; a = a + 1) begin : pair
                if (a < g) begin : below
                    assign beaten_by[g][a] = key_low[14*a +: 14] >= key_high[14*g +: 14];
                end else if (a > g) begin : above
                    assign beaten_by[g][a] = !(key_low[14*g +: 14] >= key_high[14*a +: 14]);
                end else begin : self
                    assign beaten_by[g][a] = 1'b0;
                end
            end
        end
    endgenerate

    // Take decision, kept to three LUT levels after the comparators because it
    // closes the loop through the head register. The 13 beaters of a layer are
    // cut into halves p (8) and q (5). Lane 1 takes a head with no beater and
    // lane 2 one with exactly one. A layer that is not live forces both halves
    // busy, the init cycle forces both idle so every head loads, and a full
    // lane 2 shows up as a second beater in q.
    reg              lane2_room;
    wire [LAYERS-1:0] taken, take1, take2;
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : decide
            wire [12:0] beater;
            for (genvar a = 0; a < LAYERS; a = a + 1) begin : gather
                if (a < g) begin : below
                    assign beater[a] = beaten_by[g][a];
                end else if (a > g) begin : above
                    assign beater[a-1] = beaten_by[g][a];
                end
            end

            // groups of four, then halves, kept so that abc cannot fold them
            // into a deeper tree
            (* keep *) wire [2:0] any4, many4;
            for (genvar k = 0; k < 3; k = k + 1) begin : group
                wire [3:0] x = beater[4*k +: 4];
                assign any4[k] = |x;
                assign many4[k] = (x[0] & x[1]) | (x[0] & x[2]) | (x[0] & x[3]) |
                                  (x[1] & x[2]) | (x[1] & x[3]) | (x[2] & x[3]);
            end
            (* keep *) wire p = !init_cycle && (any4[0] || any4[1] || !live[g]);
            (* keep *) wire q = !init_cycle && (any4[2] || beater[12] || !live[g]);
            (* keep *) wire p_many = many4[0] || many4[1] || (any4[0] && any4[1]);
            (* keep *) wire q_many = many4[2] || (any4[2] && beater[12]) || !lane2_room;

            // final stage in its own kept module, once for the head register
            // enables and once for the rest, so that it stays one LUT deep
            (* keep *) sorter_enable head_take (
                .p(p), .q(q), .p_many(p_many), .q_many(q_many), .taken(head_enable[g]));
            (* keep *) sorter_take lane_take (
                .p(p), .q(q), .p_many(p_many), .q_many(q_many), .init(init_cycle),
                .taken(taken[g]), .take1(take1[g]), .take2(take2[g]));
        end
    endgenerate

    // end-of-list flag, kept apart so that abc does not fold it into the LUT
    // after the take
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : left_compare
            (* keep *) wire left = port_rank[g] != count_hold[g];
            assign rank_left[g] = left;
        end
    endgenerate

    reg lane1_run_next;

    // Incrementers written out bit by bit. As an adder under an enable, yosys
    // moves the enable into the carry chain, and so onto the take loop.
    function [5:0] increment(input [5:0] value);
        increment = value ^ {&value[4:0], &value[3:0], &value[2:0], &value[1:0], value[0], 1'b1};
    endfunction

    function [4:0] step(input [4:0] value);
        step = value ^ {&value[3:0], &value[2:0], &value[1:0], value[0], 1'b1};
    endfunction

    // The read port is cleared synchronously, by reset too, so that the clear
    // needs no LUT in front of the clock enable that closes the take loop.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        for (integer l = 0; l < LAYERS; l = l + 1)
            if (reset || cluster_done)
                port_rank[l] <= 6'd0;
            else if (taken[l])
                port_rank[l] <= increment(port_rank[l]);
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk)
        for (integer l = 0; l < LAYERS; l = l + 1)
            if (cluster_done)
                count_hold[l] <= cluster_count[6*l +: 6];

    // next live flag, one LUT after the take (its own module, so that abc
    // cannot fold the lane throttle in behind the take)
    wire [LAYERS-1:0] live_next;
    generate
        for (g = 0; g < LAYERS; g = g + 1) begin : live_update
            (* keep *) sorter_live next_live (
                .taken(taken[g]), .left(rank_left[g]), .valid(head_present[g]), .run(lane1_run_next),
                .live(live_next[g]));
        end
    endgenerate

    always @(posedge clk or posedge reset)
        if (reset) begin
            live <= {LAYERS{1'b0}};
            taken_d <= {LAYERS{1'b0}};
            take1_d <= {LAYERS{1'b0}};
            take2_d <= {LAYERS{1'b0}};
        end else begin
            live <= live_next;
            taken_d <= taken;
            take1_d <= take1;
            take2_d <= take2;
        end

    // the head's record is on rank_record in the cycle after the head moved
    always @(posedge clk)
        for (integer l = 0; l < LAYERS; l = l + 1)
            if (taken_d[l])
                held_record[l] <= rank_record[138*l +: 134];

    // Staging: a taken record is copied into its lane's staging register the
    // cycle after the take, every other staging register is cleared, so the
    // lane funnel is a plain OR over the layers. The rank field is the read
    // port, which by then is two ranks past the taken head, and order_key
    // undoes it.
    reg              lane_linker_d, lane_linker_s;
    reg              lane1_valid_s, lane2_valid_s;
    reg [ENTRY-1:0]  staged1 [0:LAYERS-1];
    reg [ENTRY-1:0]  staged2 [0:LAYERS-1];

    always @(posedge clk or posedge reset)
        if (reset) begin
            lane1_valid_s <= 1'b0;
            lane2_valid_s <= 1'b0;
        end else begin
            lane1_valid_s <= |take1_d;
            lane2_valid_s <= |take2_d;
        end

    always @(posedge clk) begin
        lane_linker_d <= event_linker;
        lane_linker_s <= lane_linker_d;
        for (integer l = 0; l < LAYERS; l = l + 1) begin
            staged1[l] <= take1_d[l] ? {l[3:0], held_record[l], port_rank[l][4:0]} : {ENTRY{1'b0}};
            staged2[l] <= take2_d[l] ? {l[3:0], held_record[l], port_rank[l][4:0]} : {ENTRY{1'b0}};
        end
    end

    reg [ENTRY-1:0] funnel1, funnel2;
    always @* begin
        funnel1 = {ENTRY{1'b0}};
        funnel2 = {ENTRY{1'b0}};
        for (integer l = 0; l < LAYERS; l = l + 1) begin
            funnel1 = funnel1 | staged1[l];
            funnel2 = funnel2 | staged2[l];
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // ~rank is 1 minus the staged port rank, which is the taken rank plus two
    function [21:0] order_key(input [ENTRY-1:0] entry);
        order_key = {entry[138:126], ~entry[142:139], 5'd1 - entry[4:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Lane FIFOs in distributed RAM: lane 1 of linker A, lane 2, lane 1 of
    // linker B. The order key {E, ~layer, ~rank} of an entry is kept apart
    // from the rest of its record and read through its own copy of the read
    // pointer, so that the writer's compare starts from six RAM cells instead
    // of 37. A second copy of the keys is read one entry past the head.
    //
    // Lane 2 has one FIFO for both linkers, and the owner bit says which
    // writer sees it. Lane 2 takes only from cycle LANE2_FIRST of an event on,
    // and its FIFO is flushed in the cycle before. The previous event reads
    // its last position (63) in cycle 9 of this one at the latest, which is
    // the flush cycle, so LANE2_FIRST must not be lowered. The first lane 2
    // entry of the event is written in cycle LANE2_FIRST + 2. Lane 1 alone
    // takes 57 heads in the window, so lane 2 has 49 cycles for the 7 or more
    // that it must add.
    localparam LANE2_FIRST = 10;

    reg [21:0]  head_keys_a1 [0:15];
    reg [21:0]  head_keys_2 [0:15];
    reg [21:0]  head_keys_b1 [0:15];
    reg [120:0] fifo_a1 [0:15];
    reg [120:0] fifo_2 [0:15];
    reg [120:0] fifo_b1 [0:15];
    reg [21:0]  keys_a1 [0:15];
    reg [21:0]  keys_2 [0:15];
    reg [21:0]  keys_b1 [0:15];
    reg [4:0]   write_pointer [0:2];
    reg [4:0]   read_pointer [0:2];
    reg [4:0]   read_next [0:2];
    (* keep *) reg [11:0] read_head;   // copy of read_pointer[3:0] for the key RAMs

    wire [21:0] funnel1_key = order_key(funnel1);
    wire [21:0] funnel2_key = order_key(funnel2);

    wire [2:0] push;
    assign push[0] = lane1_valid_s && !lane_linker_s;
    assign push[1] = lane2_valid_s;
    assign push[2] = lane1_valid_s && lane_linker_s;

    always @(posedge clk) begin
        if (push[0]) begin
            head_keys_a1[write_pointer[0][3:0]] <= funnel1_key;
            fifo_a1[write_pointer[0][3:0]] <= funnel1[125:5];
            keys_a1[write_pointer[0][3:0]] <= funnel1_key;
        end
        if (push[1]) begin
            head_keys_2[write_pointer[1][3:0]] <= funnel2_key;
            fifo_2[write_pointer[1][3:0]] <= funnel2[125:5];
            keys_2[write_pointer[1][3:0]] <= funnel2_key;
        end
        if (push[2]) begin
            head_keys_b1[write_pointer[2][3:0]] <= funnel1_key;
            fifo_b1[write_pointer[2][3:0]] <= funnel1[125:5];
            keys_b1[write_pointer[2][3:0]] <= funnel1_key;
        end
    end

    wire [21:0] head_key [0:2];
    assign head_key[0] = head_keys_a1[read_head[3:0]];
    assign head_key[1] = head_keys_2[read_head[7:4]];
    assign head_key[2] = head_keys_b1[read_head[11:8]];

    wire [120:0] head_rest [0:2];
    assign head_rest[0] = fifo_a1[read_pointer[0][3:0]];
    assign head_rest[1] = fifo_2[read_pointer[1][3:0]];
    assign head_rest[2] = fifo_b1[read_pointer[2][3:0]];

    // record as written: {layer, E, the rest}
    wire [137:0] head_record [0:2];
    generate
        for (g = 0; g < 3; g = g + 1) begin : record_join
            assign head_record[g] = {~head_key[g][8:5], head_key[g][21:9], head_rest[g]};
        end
    endgenerate

    wire [21:0] next_key [0:2];
    assign next_key[0] = keys_a1[read_next[0][3:0]];
    assign next_key[1] = keys_2[read_next[1][3:0]];
    assign next_key[2] = keys_b1[read_next[2][3:0]];

    // Header. Sums and flags go straight into the output register, which is
    // read only with a header write, seven cycles later, and changes next at
    // the following cluster_done.
    reg [8:0]   total;
    reg [6:0]   records [0:1];
    reg         half [0:1];

    // cluster count summed over three cycles: pairs, quads, total
    reg [6:0] count_pair [0:6];
    reg [7:0] count_quad [0:3];
    always @(posedge clk) begin
        for (integer i = 0; i < 7; i = i + 1)
            count_pair[i] <= {1'b0, count_hold[2*i]} + {1'b0, count_hold[2*i+1]};
        for (integer i = 0; i < 3; i = i + 1)
            count_quad[i] <= {1'b0, count_pair[2*i]} + {1'b0, count_pair[2*i+1]};
        count_quad[3] <= {1'b0, count_pair[6]};
        total <= {1'b0, count_quad[0]} + {1'b0, count_quad[1]} + {1'b0, count_quad[2]} + {1'b0, count_quad[3]};
    end

    wire [6:0] record_count = total > 9'd64 ? 7'd64 : total[6:0];

    // Writers. The choice between the two lane heads of a linker is worked
    // out a cycle ahead, from the FIFO contents of that cycle, for each of the
    // three things the cycle can do (no write, lane 1 written, lane 2
    // written), and the one that happens is registered. An entry written into
    // the FIFO in that cycle is missed until the next one. It was selected at
    // least one cycle after position i was, so it comes later in the order.
    // pop is indexed {writer, lane}.
    reg [2:0]  head_valid;
    reg [1:0]  lane2_valid;   // lane 2 head valid, as seen by each writer
    reg        lane2_owner;
    reg [1:0]  writing;
    reg [6:0]  left [0:1];
    reg [6:0]  slot [0:1];
    reg [5:0]  writer_phase [0:1];
    reg [1:0]  writer_run;
    reg [3:0]  pop, pop_d;
    reg [1:0]  choose_second, second_wins;

    // second lane head first in the order: energy on one carry chain, equal
    // energy on LUTs, the tie fields {~layer, ~rank} on a short second chain
    function second_first(input [21:0] second, input [21:0] first);
        second_first = second[21:9] > first[21:9] || (second[21:9] == first[21:9] && second[8:0] > first[8:0]);
    endfunction

    reg [1:0] second_wins_next;
    always @*
        for (integer x = 0; x < 2; x = x + 1)
            if (pop[2*x])
                second_wins_next[x] = second_first(head_key[1], next_key[2*x]);
            else if (pop[2*x+1])
                second_wins_next[x] = second_first(next_key[1], head_key[2*x]);
            else
                second_wins_next[x] = second_first(head_key[1], head_key[2*x]);

    // copies of the choice for the record multiplexer, one per 35 bits
    wire [3:0] data_select [0:1];
    generate
        for (g = 0; g < 2; g = g + 1) begin : choice
            for (genvar c = 0; c < 4; c = c + 1) begin : copy
                (* keep *) sorter_choose data_choice (
                    .first_valid(head_valid[2*g]), .second_valid(lane2_valid[g]),
                    .second_wins(second_wins[g]), .choose(data_select[g][c]));
            end
        end
    endgenerate

    always @* begin
        for (integer x = 0; x < 2; x = x + 1) begin
            choose_second[x] = lane2_valid[x] && (!head_valid[2*x] || second_wins[x]);
            pop[2*x] = writing[x] && !choose_second[x];
            pop[2*x+1] = writing[x] && choose_second[x];
        end
    end

    reg [137:0] written_record [0:1];
    always @*
        for (integer x = 0; x < 2; x = x + 1)
            for (integer b = 0; b < 138; b = b + 1)
                written_record[x][b] = data_select[x][b / 35] ? head_record[1][b] : head_record[2*x][b];

    // Lane throttles. A lane's reserved count holds its entries of the current
    // event that were taken and not yet written, with takes and writes each
    // seen one cycle late. Two more takes can follow a full count, so a lane
    // stops at 15 and never holds more than the 16 entries of its FIFO. A
    // full lane 1 stops both lanes. The count is compared before its update,
    // against the three limits that the update can need, so the room flag is
    // one LUT after the take flags. Lane 2 has no room before LANE2_FIRST.
    reg [4:0] reserved [0:1];
    reg [2:0] below [0:1];
    reg [1:0] lane_took, lane_wrote, room_next;
    always @* begin
        lane_took = {|take2_d, |take1_d};
        for (integer j = 0; j < 2; j = j + 1) begin
            lane_wrote[j] = event_linker ? pop_d[2+j] : pop_d[j];
            below[j] = {reserved[j] < LANE_LIMIT + 1, reserved[j] < LANE_LIMIT, reserved[j] < LANE_LIMIT - 1};
            room_next[j] = lane_took[j] ? (lane_wrote[j] ? below[j][1] : below[j][0])
                                        : (lane_wrote[j] ? below[j][2] : below[j][1]);
        end
        lane1_run_next = window_next && room_next[0];
    end

    wire lane2_open_next = phase >= LANE2_FIRST - 1;

    always @(posedge clk or posedge reset)
        if (reset) begin
            reserved[0] <= 5'd0;
            reserved[1] <= 5'd0;
            lane2_room <= 1'b0;
        end else begin
            for (integer j = 0; j < 2; j = j + 1)
                if (cluster_done)
                    reserved[j] <= 5'd0;
                else
                    reserved[j] <= reserved[j] + {4'd0, lane_took[j]} - {4'd0, lane_wrote[j]};
            lane2_room <= lane2_open_next && room_next[1];
        end

    // A new event of a linker flushes that linker's lane 1 FIFO, whose
    // previous event finished writing 50 cycles earlier, and lane 2 is flushed
    // in the cycle before LANE2_FIRST. The flushes are synchronous clears, by
    // reset too, so that they need no LUT in front of the pointer enables.
    wire [2:0] flush;
    assign flush[0] = reset || (cluster_done && !event_slot[0]);
    assign flush[1] = reset || phase == LANE2_FIRST - 1;
    assign flush[2] = reset || (cluster_done && event_slot[0]);

    wire [2:0] pull = {pop[2], pop[1] || pop[3], pop[0]};
    reg  [2:0] valid_next;

    always @*
        for (integer k = 0; k < 3; k = k + 1)
            valid_next[k] = pull[k] ? read_next[k] != write_pointer[k] : read_pointer[k] != write_pointer[k];

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        for (integer k = 0; k < 3; k = k + 1)
            if (flush[k]) begin
                write_pointer[k] <= 5'd0;
                read_pointer[k] <= 5'd0;
                read_head[4*k +: 4] <= 4'd0;
                read_next[k] <= 5'd1;
                head_valid[k] <= 1'b0;
            end else begin
                if (push[k])
                    write_pointer[k] <= write_pointer[k] + 1'b1;
                if (pull[k]) begin
                    read_pointer[k] <= read_next[k];
                    read_head[4*k +: 4] <= read_next[k][3:0];
                    read_next[k] <= step(read_next[k]);
                end
                head_valid[k] <= valid_next[k];
            end

    always @(posedge clk)
        if (flush[1]) begin
            lane2_owner <= event_linker && !reset;
            lane2_valid <= 2'b00;
        end else
            lane2_valid <= {valid_next[1] && lane2_owner, valid_next[1] && !lane2_owner};
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk or posedge reset)
        if (reset) begin
            pop_d <= 4'd0;
            writing <= 2'b00;
            writer_run <= 2'b00;
            writer_phase[0] <= 6'd0;
            writer_phase[1] <= 6'd0;
            input_write_enable <= 2'b00;
            input_header_write <= 2'b00;
            input_commit <= 2'b00;
        end else begin
            pop_d <= pop;

            for (integer x = 0; x < 2; x = x + 1) begin
                if (cluster_done && event_slot[0] == x[0]) begin
                    writer_run[x] <= 1'b1;
                    writer_phase[x] <= 6'd1;
                    writing[x] <= 1'b0;
                end else begin
                    if (writer_run[x]) begin
                        writer_phase[x] <= writer_phase[x] + 1'b1;
                        if (writer_phase[x] == 6'd63)
                            writer_run[x] <= 1'b0;
                    end
                    if (writer_run[x] && writer_phase[x] == LATENCY - 2)
                        writing[x] <= records[x] != 7'd0;
                    else if (writing[x])
                        writing[x] <= left[x] != 7'd1;
                end
                input_write_enable[x] <= writing[x];
                input_header_write[x] <= writer_run[x] && writer_phase[x] == LATENCY - 1;
                input_commit[x] <= writer_run[x] && writer_phase[x] == LATENCY - 1;
            end
        end

    always @(posedge clk) begin
        second_wins <= second_wins_next;

        for (integer x = 0; x < 2; x = x + 1) begin
            if (cluster_done && event_slot[0] == x[0])
                half[x] <= event_slot[1];
            if (phase == 6'd4 && event_linker == x[0])
                records[x] <= record_count;
            if (writer_run[x] && writer_phase[x] == LATENCY - 2) begin
                left[x] <= records[x];
                slot[x] <= 7'd0;
            end else if (writing[x]) begin
                left[x] <= left[x] - 1'b1;
                slot[x] <= slot[x] + 1'b1;
            end
            input_write_address[7*x +: 7] <= {half[x], slot[x][5:0]};
            input_write_data[138*x +: 138] <= written_record[x];
        end

        if (cluster_done)
            for (integer l = 0; l < LAYERS; l = l + 1) begin
                input_header_data[49 + 13*(LAYERS-1-l) +: 13] <= layer_sum[13*l +: 13];
                input_header_data[7 + 3*(LAYERS-1-l) +: 3] <= link_flags[3*l +: 3];
            end
        if (phase == LATENCY - 1) begin
            input_header_data[240:231] <= {total, total > 9'd64};
            input_header_data[6:0] <= record_count;
        end
    end

endmodule

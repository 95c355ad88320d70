// Layer clusterer with 2D moments, one per calorimeter layer.
//
// The front end sends the layer's non-empty cells in processing order
// (descending energy, then address), so each cell is stored at its position in
// arrival order, and its key and address are checked against the cells before
// it. The pass then takes one cell per cycle by position, reads its six
// neighbors from a cell map, follows its parent to the parent's cluster or
// opens its own, and adds its moments to the cluster sums. A rank array keeps
// the clusters ordered while their sums grow, and the list is published
// DONE_LATENCY cycles after layer_verdict. An event without flags whose cells
// break the order or address rule is published empty, like a flagged one,
// with cluster_reject high in the cluster_done cycle.
module cluster_layer #(
    parameter [3:0] LAYER = 4'd0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         cell_valid,
    input  wire         cell_first,
    input  wire [4:0]   cell_slot,
    input  wire [8:0]   cell_address,
    input  wire [7:0]   cell_energy,
    input  wire         layer_verdict,
    input  wire [2:0]   layer_flags,
    output reg          cluster_done,
    output reg  [5:0]   cluster_count,
    output reg  [12:0]  layer_sum,
    output reg          cluster_reject,
    input  wire [4:0]   rank_address,
    output wire [12:0]  rank_energy,
    output wire [137:0] rank_record,
    input  wire         table_write_enable,
    input  wire [10:0]  table_write_address,
    input  wire [31:0]  table_write_data,
    input  wire         table_read_enable,
    input  wire [10:0]  table_read_address,
    output reg  [31:0]  table_read_data,
    input  wire         check_start,
    output wire         check_done,
    output wire         check_error
);
    // layer_verdict to cluster_done, checked by the smoke testbench
    localparam DONE_LATENCY = 47;

    // Pass phase 0 is two cycles after the verdict. The map lookups take
    // phases 3 to 34, the sweep 36 to 51, and the last rank update lands at
    // the end of phase 42. cluster_done is high in phase 45, in which the
    // ranks are copied, so the list is readable from the cycle after it.
    localparam PUBLISH_PHASE = DONE_LATENCY - 2;
    localparam SWEEP_PHASE   = 36;

    // Short counters and compares are written out as gates. nextpnr packs
    // every carry chain with four extra cells, more than these need as LUT4.
    function [8:0] increment(input [8:0] value);
        reg carry;
        begin
            carry = 1'b1;
            for (integer b = 0; b < 9; b = b + 1) begin
                increment[b] = value[b] ^ carry;
                carry        = carry & value[b];
            end
        end
    endfunction

    function lower(input [8:0] left, input [8:0] right);
        reg result;
        begin
            result = 1'b0;
            for (integer b = 0; b < 9; b = b + 1)
                result = (!left[b] && right[b]) || (left[b] == right[b] && result);
            lower = result;
        end
    endfunction

    // event counter
    // It steps at the verdict, so the cells after it carry the next event's
    // map bank (bit 0) and tag (bits 5 to 1). It needs no reset, because the
    // map is cleared after every reset.
    reg  [5:0] event_number;

    initial event_number = 6'd0;

    always @(posedge clk)
        if (layer_verdict) event_number <= increment(event_number);

    //------------------------------------------------------------------
    // intake
    //------------------------------------------------------------------
    // cell_slot is not used. The position in arrival order names a cell.
    reg       in_valid, in_first;
    reg [8:0] in_address;
    reg [7:0] in_energy;
    reg [5:0] in_event;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
        end else begin
            in_valid <= cell_valid;
            in_first <= cell_valid && cell_first;
        end
    end

    always @(posedge clk) begin
        in_address <= cell_address;
        in_energy  <= cell_energy;
        in_event   <= event_number;
    end

    // position and order rule
    // A non-empty cell must have a lower key {energy, address} than the
    // non-empty cell before it in the same event. The count stops at 32, so
    // a stream that breaks the interface cannot run the pass past its phases.
    wire        in_cell  = in_valid && in_energy != 8'd0;
    reg  [5:0]  cell_count;
    reg  [16:0] previous_key;
    reg         misordered;
    wire [5:0]  position = in_first ? 6'd0 : cell_count;
    wire        in_order = {in_energy, in_address} < previous_key;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cell_count <= 6'd0;
            misordered <= 1'b0;
        end else if (in_valid) begin
            cell_count <= in_cell && !position[5] ? increment(position) : position;
            misordered <= (!in_first && misordered) || (in_cell && position != 6'd0 && !in_order);
        end
    end

    always @(posedge clk)
        if (in_cell) previous_key <= {in_energy, in_address};

    // cells by position
    // One event deep is enough, because the pass reads position k two cycles
    // after the verdict plus k, and the next event's cell k cannot be written
    // before the end of that cycle.
    reg  [5:0]  phase;
    wire [16:0] position_cell;

    cluster_ram_lut #(.W(17), .A(5)) cells (
        .clk           (clk),
        .write         (in_cell),
        .write_address (position[4:0]),
        .data          ({in_address, in_energy}),
        .read_address  (phase[4:0]),
        .q             (position_cell)
    );

    //------------------------------------------------------------------
    // cell map clear after reset
    //------------------------------------------------------------------
    // A reset can cut a stream or a sweep, and the cut event's number is used
    // again by the next one, so map entries could match a later tag. The whole
    // map is therefore zeroed after every reset, two entries per cycle for 512
    // cycles. Cells are not queued meanwhile, and an event that met the clear
    // is published empty, like a flagged one.
    reg       clearing, stale;
    reg [8:0] clear_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clearing    <= 1'b1;
            clear_count <= 9'd0;
            stale       <= 1'b1;
        end else begin
            if (clearing) begin
                clear_count <= increment(clear_count);
                if (clear_count == 9'd511) clearing <= 1'b0;
            end
            if (clearing)
                stale <= 1'b1;
            else if (cell_valid && cell_first)
                stale <= 1'b0;
        end
    end

    //------------------------------------------------------------------
    // cell map write queue
    //------------------------------------------------------------------
    // Cells wait here until the map ports are free, because the lookups of
    // the previous event hold every port while the next event's cells
    // arrive. Entries alternate between two halves so that two leave per
    // cycle, and the two at the head are read a cycle ahead into registers,
    // so the map addresses come from flip-flops. An entry is seen by that read
    // one cycle after it is written. The read pointer is kept with its next
    // three values, so that no adder sits between the fill decision and the
    // queue read, and whether one or two entries wait is registered, so the
    // fill decision comes from flip-flops too. Entry: same address as the
    // entry before, bank, position, energy, address. The tag is kept once per
    // bank, because the queue never holds two events of one bank.
    wire        fill_a, fill_b;
    wire        enqueue = in_cell && !clearing;
    reg  [5:0]  queue_write;
    reg         queue_one, queue_two;
    reg  [5:0]  queue_read, queue_read_1, queue_read_2, queue_read_3;
    reg  [9:0]  queue_last;
    reg  [23:0] queue_head, queue_next;
    reg  [4:0]  bank_tag [0:1];
    wire [5:0]  queue_ahead = fill_b ? queue_read_2 : fill_a ? queue_read_1 : queue_read;
    wire [5:0]  queue_after = fill_b ? queue_read_3 : fill_a ? queue_read_2 : queue_read_1;
    wire [23:0] queue_even, queue_odd;
    wire [23:0] queue_in = {queue_last == {in_event[0], in_address},
                            in_event[0], position[4:0], in_energy, in_address};
    wire [5:0]  head_event = {queue_head[22], bank_tag[queue_head[22]]};
    wire [5:0]  next_event = {queue_next[22], bank_tag[queue_next[22]]};

    // Any start value is safe, since a false match only delays a write.
    initial queue_last = 10'd0;

    always @(posedge clk)
        if (enqueue) begin
            queue_last             <= {in_event[0], in_address};
            bank_tag[in_event[0]] <= in_event[5:1];
        end

    cluster_ram_lut #(.W(24), .A(4)) queue_even_half (
        .clk           (clk),
        .write         (enqueue && !queue_write[0]),
        .write_address (queue_write[4:1]),
        .data          (queue_in),
        .read_address  (queue_after[4:1]),
        .q             (queue_even)
    );

    cluster_ram_lut #(.W(24), .A(4)) queue_odd_half (
        .clk           (clk),
        .write         (enqueue && queue_write[0]),
        .write_address (queue_write[4:1]),
        .data          (queue_in),
        .read_address  (queue_ahead[4:1]),
        .q             (queue_odd)
    );

    always @(posedge clk) begin
        queue_head <= queue_ahead[0] ? queue_odd : queue_even;
        queue_next <= queue_ahead[0] ? queue_even : queue_odd;
    end

    //------------------------------------------------------------------
    // pass control
    //------------------------------------------------------------------
    // The pass is loaded one cycle after the verdict, when the last cell has
    // left the intake, and runs on values taken then or in the verdict cycle,
    // because the next event's cells may follow the verdict at once. A
    // flagged verdict empties the layer.
    reg         verdict_seen;
    reg         pass_bank, pass_flagged, pass_misordered;
    reg  [4:0]  pass_tag;
    reg  [5:0]  pass_count;
    reg  [12:0] pass_sum;
    wire        pass_load    = verdict_seen;
    wire        pass_reading = lower(phase, pass_count);
    wire        announce     = phase == PUBLISH_PHASE - 1;
    wire        publish      = phase == PUBLISH_PHASE;
    reg         sweeping;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            verdict_seen <= 1'b0;
            sweeping     <= 1'b0;
            phase        <= 6'd63;
        end else begin
            verdict_seen <= layer_verdict;
            sweeping     <= !pass_load && (phase == SWEEP_PHASE - 1 || (sweeping && phase != SWEEP_PHASE + 15));
            if (pass_load)
                phase <= 6'd0;
            else if (phase != 6'd63)
                phase <= increment(phase);
        end
    end

    always @(posedge clk)
        if (layer_verdict) begin
            pass_bank    <= event_number[0];
            pass_tag     <= event_number[5:1];
            pass_flagged <= layer_flags != 3'd0 || stale;
        end

    always @(posedge clk or posedge rst) begin
        if (rst)
            pass_count <= 6'd0;
        else if (verdict_seen)
            pass_count <= pass_flagged ? 6'd0 : cell_count;
    end

    always @(posedge clk)
        if (verdict_seen) pass_misordered <= misordered;

    // The cell is read here, so that the geometry address comes from a
    // register.
    reg       p1_valid;
    reg [8:0] p1_address;
    reg [7:0] p1_energy;

    always @(posedge clk or posedge rst) begin
        if (rst) p1_valid <= 1'b0;
        else     p1_valid <= pass_reading;
    end

    // A bus read takes the pass's geometry address for one cycle and its
    // entry comes back in p3. It is meant for the configuration state, where
    // the outputs idle, because the cell it displaces is clustered wrongly.
    always @(posedge clk) begin
        p1_address  <= table_read_enable ? table_read_address[10:2] : position_cell[16:8];
        p1_energy   <= position_cell[7:0];
    end

    // layer energy over the cells of the event
    always @(posedge clk)
        if (pass_load)
            pass_sum <= 13'd0;
        else if (p1_valid)
            pass_sum <= pass_sum + p1_energy;

    //------------------------------------------------------------------
    // geometry table and check
    //------------------------------------------------------------------
    wire        check_busy;
    wire [8:0]  check_address_0, check_address_1;
    wire [29:0] geometry_0, geometry_1;
    wire [19:0] geometry_2;
    wire [8:0]  table_cell = table_write_address[10:2];
    wire [1:0]  table_word = table_write_address[1:0];

    cluster_ram_sdp #(.W(30), .A(9)) geometry_word_0 (
        .clk           (clk),
        .write         (table_write_enable && table_word == 2'd0),
        .write_address (table_cell),
        .data          (table_write_data[29:0]),
        .read_address  (check_busy ? check_address_0 : p1_address),
        .read_clear    (1'b0),
        .q             (geometry_0)
    );

    cluster_ram_sdp #(.W(30), .A(9)) geometry_word_1 (
        .clk           (clk),
        .write         (table_write_enable && table_word == 2'd1),
        .write_address (table_cell),
        .data          (table_write_data[29:0]),
        .read_address  (check_busy ? check_address_1 : p1_address),
        .read_clear    (1'b0),
        .q             (geometry_1)
    );

    cluster_ram_sdp #(.W(20), .A(9)) geometry_word_2 (
        .clk           (clk),
        .write         (table_write_enable && table_word == 2'd2),
        .write_address (table_cell),
        .data          (table_write_data[19:0]),
        .read_address  (p1_address),
        .read_clear    (1'b0),
        .q             (geometry_2)
    );

    reg       p2_valid;
    reg [8:0] p2_address;
    reg [7:0] p2_energy;

    always @(posedge clk or posedge rst) begin
        if (rst) p2_valid <= 1'b0;
        else     p2_valid <= p1_valid;
    end

    always @(posedge clk) begin
        p2_address  <= p1_address;
        p2_energy   <= p1_energy;
    end

    //------------------------------------------------------------------
    // cell map
    //------------------------------------------------------------------
    // Every block RAM output is registered in the fabric before use, because
    // its clock-to-output time alone takes two thirds of the cycle.
    reg        p3_valid;
    reg [8:0]  p3_address;
    reg [7:0]  p3_energy;
    reg [59:0] p3_neighbors;
    reg [9:0]  p3_u, p3_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p3_valid <= 1'b0;
        else     p3_valid <= p2_valid;
    end

    always @(posedge clk) begin
        p3_address   <= p2_address;
        p3_energy    <= p2_energy;
        p3_neighbors <= {geometry_1, geometry_0};
        p3_u         <= geometry_2[19:10];
        p3_v         <= geometry_2[9:0];
    end

    cluster_table_check check (
        .clk        (clk),
        .rst        (rst),
        .start      (check_start),
        .busy       (check_busy),
        .address_0  (check_address_0),
        .address_1  (check_address_1),
        .data_0     (p3_neighbors[29:0]),
        .data_1     (p3_neighbors[59:30]),
        .done       (check_done),
        .error      (check_error)
    );

    // bus read data, valid in the third cycle after the request only
    reg [1:0] read_word [1:3];

    always @(posedge clk) begin
        read_word[1] <= table_read_address[1:0];
        read_word[2] <= read_word[1];
        read_word[3] <= read_word[2];
    end

    always @(*)
        case (read_word[3])
            2'd0:    table_read_data = {2'd0, p3_neighbors[29:0]};
            2'd1:    table_read_data = {2'd0, p3_neighbors[59:30]};
            2'd2:    table_read_data = {12'd0, p3_u, p3_v};
            default: table_read_data = 32'd0;
        endcase

    // Port A: clear, queued fill, backward lookups.
    // Port B: clear, sweep, second queued fill, forward lookups.
    // Entries are never cleared after use. Instead 16 entries of the finished
    // bank are zeroed after its lookups, so every entry is swept before its
    // tag can come round again 64 events later.

    // Two queued cells with one address never go out together. Two writes
    // to one entry in a cycle would leave it undefined, perhaps with a tag
    // that a later event matches, and the repeated-address check below must
    // see the first write when the second goes in.
    assign fill_a  = !p3_valid && !clearing && queue_one;
    assign fill_b  = !p3_valid && !clearing && !sweeping && queue_two && !queue_next[23];
    // phases 36 to 51 take every value of phase[3:0] once
    wire [9:0]  sweep_entry = {pass_bank, pass_tag, phase[3:0]};
    wire [17:0] map_a [0:2];
    wire [17:0] map_b [0:2];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_write   <= 6'd0;
            queue_one     <= 1'b0;
            queue_two     <= 1'b0;
            queue_read    <= 6'd0;
            queue_read_1  <= 6'd1;
            queue_read_2  <= 6'd2;
            queue_read_3  <= 6'd3;
        end else begin
            queue_write   <= enqueue ? increment(queue_write) : queue_write;
            queue_one     <= queue_write != queue_ahead;
            queue_two     <= queue_write != queue_ahead && queue_write != queue_after;
            queue_read    <= queue_ahead;
            queue_read_1  <= increment(queue_ahead);
            queue_read_2  <= {increment(queue_ahead[5:1]), queue_ahead[0]};
            queue_read_3  <= queue_ahead[0] ? {increment(increment(queue_ahead[5:1])), 1'b0} :
                                              {increment(queue_ahead[5:1]), 1'b1};
        end
    end

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : map
            wire [8:0] forward  = p3_neighbors[10*k+8 -: 9];
            wire [8:0] backward = p3_neighbors[10*k+38 -: 9];

            cluster_ram_tdp #(.W(18), .A(10)) copy (
                .clk       (clk),
                .address_a (clearing ? {clear_count, 1'b0} :
                            fill_a   ? {queue_head[22], queue_head[8:0]} : {pass_bank, backward}),
                .write_a   (clearing || fill_a),
                .data_a    (clearing ? 18'd0 : {head_event[4:0], queue_head[21:9]}),
                .q_a       (map_a[k]),
                .address_b (clearing ? {clear_count, 1'b1} :
                            sweeping ? sweep_entry :
                            fill_b   ? {queue_next[22], queue_next[8:0]} : {pass_bank, forward}),
                .write_b   (clearing || sweeping || fill_b),
                .data_b    (clearing || sweeping ? 18'd0 : {next_event[4:0], queue_next[21:9]}),
                .q_b       (map_b[k])
            );
        end
    endgenerate

    `ifndef SYNTHESIS
    always @(posedge clk) begin
        if (p3_valid && (sweeping || clearing))
            $display("%m: map port collision at %0t", $time);
        if (p3_valid && queue_one && head_event == {pass_bank, pass_tag})
            $display("%m: map write late at %0t", $time);
        if (queue_write - queue_read > 6'd32)
            $display("%m: map queue overflow at %0t", $time);
        if (p1_valid && check_busy)
            $display("%m: geometry port collision at %0t", $time);
        if (table_read_enable && check_busy)
            $display("%m: geometry port collision with a bus read at %0t", $time);
    end
    `endif

    reg        p4_valid;
    reg [8:0]  p4_address;
    reg [7:0]  p4_energy;
    reg [5:0]  p4_present;
    reg [9:0]  p4_u, p4_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p4_valid <= 1'b0;
        else     p4_valid <= p3_valid;
    end

    always @(posedge clk) begin
        p4_address <= p3_address;
        p4_energy  <= p3_energy;
        for (integer n = 0; n < 6; n = n + 1)
            p4_present[n] <= p3_neighbors[10*n+9];
        p4_u <= p3_u;
        p4_v <= p3_v;
    end

    reg        p5_valid;
    reg [8:0]  p5_address;
    reg [7:0]  p5_energy;
    reg [5:0]  p5_present;
    reg [17:0] p5_entry [0:5];
    reg [9:0]  p5_u, p5_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p5_valid <= 1'b0;
        else     p5_valid <= p4_valid;
    end

    always @(posedge clk) begin
        p5_address <= p4_address;
        p5_energy  <= p4_energy;
        p5_present <= p4_present;
        for (integer n = 0; n < 3; n = n + 1) begin
            p5_entry[n]   <= map_b[n];
            p5_entry[n+3] <= map_a[n];
        end
        p5_u <= p4_u;
        p5_v <= p4_v;
    end

    //------------------------------------------------------------------
    // repeated address
    //------------------------------------------------------------------
    // The map is in read-before-write mode, so a queued write reads the entry
    // it replaces. If that entry has the writer's tag and a non-zero energy,
    // an earlier cell of the same event had the address. The entry of copy 0
    // is taken from the p5 registers two cycles after the write. An entry of
    // one bank and tag from an earlier event can never be there, because the
    // sweep and the clear after reset have zeroed it.
    reg        written_a [1:2];
    reg        written_b [1:2];
    reg  [5:0] written_event_a [1:2];
    reg  [5:0] written_event_b [1:2];
    reg  [1:0] repeated;
    wire       repeat_a = written_a[2] && p5_entry[3][7:0] != 8'd0 &&
                          p5_entry[3][17:13] == written_event_a[2][4:0];
    wire       repeat_b = written_b[2] && p5_entry[0][7:0] != 8'd0 &&
                          p5_entry[0][17:13] == written_event_b[2][4:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            written_a[1] <= 1'b0;
            written_a[2] <= 1'b0;
            written_b[1] <= 1'b0;
            written_b[2] <= 1'b0;
        end else begin
            written_a[1] <= fill_a;
            written_a[2] <= written_a[1];
            written_b[1] <= fill_b;
            written_b[2] <= written_b[1];
        end
    end

    always @(posedge clk) begin
        written_event_a[1] <= head_event;
        written_event_a[2] <= written_event_a[1];
        written_event_b[1] <= next_event;
        written_event_b[2] <= written_event_b[1];
    end

    // one flag per bank, cleared by the first cell of the bank's next event
    always @(posedge clk or posedge rst) begin
        if (rst)
            repeated <= 2'b00;
        else
            for (integer b = 0; b < 2; b = b + 1)
                repeated[b] <= (repeated[b] && !(in_first && in_event[0] == b[0])) ||
                               (repeat_a && written_event_a[2][5] == b[0]) ||
                               (repeat_b && written_event_b[2][5] == b[0]);
    end

    //------------------------------------------------------------------
    // neighbors and parent
    //------------------------------------------------------------------
    // Of each pair of directions (0 and 1, 2 and 3, 4 and 5) the higher
    // dominating neighbor is kept, the lower direction winning a tie, and
    // the three survivors are compared in the next stage. A zeroed map entry
    // needs no test of its own, because the cell's energy is never zero.
    reg [5:0] dominant;
    reg       pair_found    [0:2];
    reg [7:0] pair_energy   [0:2];
    reg [4:0] pair_position [0:2];

    always @(*) begin
        for (integer n = 0; n < 6; n = n + 1)
            dominant[n] = p5_present[n] && p5_entry[n][17:13] == pass_tag &&
                          (lower(p5_energy, p5_entry[n][7:0]) || (p5_entry[n][7:0] == p5_energy && n < 3));
        for (integer n = 0; n < 3; n = n + 1) begin
            pair_found[n] = dominant[2*n] || dominant[2*n+1];
            if (dominant[2*n] && (!dominant[2*n+1] || !lower(p5_entry[2*n][7:0], p5_entry[2*n+1][7:0]))) begin
                pair_energy[n]   = p5_entry[2*n][7:0];
                pair_position[n] = p5_entry[2*n][12:8];
            end else begin
                pair_energy[n]   = p5_entry[2*n+1][7:0];
                pair_position[n] = p5_entry[2*n+1][12:8];
            end
        end
    end

    reg        p6_valid;
    reg [8:0]  p6_address;
    reg [7:0]  p6_energy;
    reg        p6_pair_found    [0:2];
    reg [7:0]  p6_pair_energy   [0:2];
    reg [4:0]  p6_pair_position [0:2];
    reg [9:0]  p6_u, p6_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p6_valid <= 1'b0;
        else     p6_valid <= p5_valid;
    end

    always @(posedge clk) begin
        p6_address <= p5_address;
        p6_energy  <= p5_energy;
        for (integer n = 0; n < 3; n = n + 1) begin
            p6_pair_found[n]    <= pair_found[n];
            p6_pair_energy[n]   <= pair_energy[n];
            p6_pair_position[n] <= pair_position[n];
        end
        p6_u <= p5_u;
        p6_v <= p5_v;
    end

    // the three pair comparisons side by side, then the winner
    wire       first_over_second = !lower(p6_pair_energy[0], p6_pair_energy[1]);
    wire       first_over_third  = !lower(p6_pair_energy[0], p6_pair_energy[2]);
    wire       second_over_third = !lower(p6_pair_energy[1], p6_pair_energy[2]);
    wire       first_pair     = p6_pair_found[0] && (!p6_pair_found[1] || first_over_second);
    wire       front_found    = p6_pair_found[0] || p6_pair_found[1];
    wire [4:0] front_position = first_pair ? p6_pair_position[0] : p6_pair_position[1];
    wire       front_wins     = front_found &&
                                (!p6_pair_found[2] || (first_pair ? first_over_third : second_over_third));

    reg        p7_valid, p7_found;
    reg [4:0]  p7_parent;
    reg [8:0]  p7_address;
    reg [7:0]  p7_energy;
    reg [9:0]  p7_u, p7_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p7_valid <= 1'b0;
        else     p7_valid <= p6_valid;
    end

    always @(posedge clk) begin
        p7_found   <= front_found || p6_pair_found[2];
        p7_parent  <= front_wins ? front_position : p6_pair_position[2];
        p7_address <= p6_address;
        p7_energy  <= p6_energy;
        p7_u       <= p6_u;
        p7_v       <= p6_v;
    end

    // Stage k holds position phase - k whenever it is valid, because the pass
    // never stalls, so the positions are taken from the phase.
    wire [4:0] p8_position = {phase[4] ^ !phase[3], !phase[3], phase[2:0]};
    wire [4:0] p7_position = increment(p8_position);

    // A parent at a lower position has been processed and holds its final
    // cluster, and a cell whose parent comes later is its own seed. In an
    // event that keeps the order rule a lower position is a higher key, and
    // a rejected event is published empty.
    reg        p8_valid, p8_joins;
    reg [4:0]  p8_parent;
    reg [8:0]  p8_address;
    reg [7:0]  p8_energy;
    reg [9:0]  p8_u, p8_v;
    reg [17:0] p8_eu, p8_ev;

    always @(posedge clk or posedge rst) begin
        if (rst) p8_valid <= 1'b0;
        else     p8_valid <= p7_valid;
    end

    always @(posedge clk) begin
        p8_joins   <= p7_found && lower(p7_parent, p7_position);
        p8_parent  <= p7_parent;
        p8_address <= p7_address;
        p8_energy  <= p7_energy;
        p8_u       <= p7_u;
        p8_v       <= p7_v;
        p8_eu      <= p7_energy * p7_u;
        p8_ev      <= p7_energy * p7_v;
    end

    //------------------------------------------------------------------
    // cluster assignment
    //------------------------------------------------------------------
    // The cluster is named by the position of its seed.
    wire [4:0] parent_cluster;
    wire [4:0] cluster = p8_joins ? parent_cluster : p8_position;

    cluster_ram_lut #(.W(5), .A(5)) cluster_of_position (
        .clk           (clk),
        .write         (p8_valid),
        .write_address (p8_position),
        .data          (cluster),
        .read_address  (p8_parent),
        .q             (parent_cluster)
    );

    reg        p9_valid, p9_open;
    reg [4:0]  p9_cluster;
    reg [8:0]  p9_address;
    reg [7:0]  p9_energy;
    reg [17:0] p9_eu, p9_ev;
    reg [27:0] p9_euu, p9_evv;

    always @(posedge clk or posedge rst) begin
        if (rst) p9_valid <= 1'b0;
        else     p9_valid <= p8_valid;
    end

    always @(posedge clk) begin
        p9_open    <= !p8_joins;
        p9_cluster <= cluster;
        p9_address <= p8_address;
        p9_energy  <= p8_energy;
        p9_eu      <= p8_eu;
        p9_ev      <= p8_ev;
        p9_euu     <= p8_eu * p8_u;
        p9_evv     <= p8_ev * p8_v;
    end

    //------------------------------------------------------------------
    // cluster sums
    //------------------------------------------------------------------
    // seed 133:125, E 124:112, SU 111:89, SV 88:66, SUU 65:33, SVV 32:0
    wire [133:0] sums_old;
    wire [133:0] sums_new;

    assign sums_new[133:125] = p9_open ? p9_address : sums_old[133:125];
    assign sums_new[124:112] = (p9_open ? 13'd0 : sums_old[124:112]) + p9_energy;
    assign sums_new[111:89]  = (p9_open ? 23'd0 : sums_old[111:89])  + p9_eu;
    assign sums_new[88:66]   = (p9_open ? 23'd0 : sums_old[88:66])   + p9_ev;
    assign sums_new[65:33]   = (p9_open ? 33'd0 : sums_old[65:33])   + p9_euu;
    assign sums_new[32:0]    = (p9_open ? 33'd0 : sums_old[32:0])    + p9_evv;

    cluster_ram_lut #(.W(134), .A(5)) sums (
        .clk           (clk),
        .write         (p9_valid),
        .write_address (p9_cluster),
        .data          (sums_new),
        .read_address  (p9_cluster),
        .q             (sums_old)
    );

    // records by cluster, two events deep: SU, SV, SUU and SVV down to bit 4
    // in block RAM, E, the seed and the low 4 bits of SVV in distributed RAM.
    // E is read in the address cycle for rank_energy, the rest with the held
    // cluster in the next one. E is kept twice, because holding the first
    // read would put the rank match and a distributed RAM read on one
    // register path, too long for 100 MHz.
    wire         rank_valid;
    wire [4:0]   record_cluster;
    reg  [4:0]   record_cluster_held;
    reg          published_bank;
    wire [107:0] record_wide;
    wire [12:0]  record_energy, record_energy_held;
    wire [12:0]  record_rest;

    cluster_ram_sdp #(.W(108), .A(6)) records (
        .clk           (clk),
        .write         (p9_valid),
        .write_address ({pass_bank, p9_cluster}),
        .data          (sums_new[111:4]),
        .read_address  ({published_bank, record_cluster}),
        .read_clear    (!rank_valid),
        .q             (record_wide)
    );

    cluster_ram_lut #(.W(13), .A(6)) energy_of_cluster (
        .clk           (clk),
        .write         (p9_valid),
        .write_address ({pass_bank, p9_cluster}),
        .data          (sums_new[124:112]),
        .read_address  ({published_bank, record_cluster}),
        .q             (record_energy)
    );

    cluster_ram_lut #(.W(26), .A(6)) rest_of_cluster (
        .clk           (clk),
        .write         (p9_valid),
        .write_address ({pass_bank, p9_cluster}),
        .data          ({sums_new[124:112], sums_new[133:125], sums_new[3:0]}),
        .read_address  ({published_bank, record_cluster_held}),
        .q             ({record_energy_held, record_rest})
    );

    //------------------------------------------------------------------
    // ranking
    //------------------------------------------------------------------
    reg        p10_valid, p10_open;
    reg [4:0]  p10_cluster;
    reg [21:0] p10_key;

    always @(posedge clk or posedge rst) begin
        if (rst) p10_valid <= 1'b0;
        else     p10_valid <= p9_valid;
    end

    always @(posedge clk) begin
        p10_open    <= p9_open;
        p10_cluster <= p9_cluster;
        p10_key     <= {sums_new[124:112], sums_new[133:125]};
    end

    wire [159:0] rank_of_cluster;

    cluster_rank rank (
        .clk     (clk),
        .rst     (rst),
        .clear   (pass_load),
        .update  (p10_valid),
        .cluster (p10_cluster),
        .key     (p10_key),
        .ranks   (rank_of_cluster)
    );

    reg [5:0] opened_count;

    always @(posedge clk)
        if (pass_load)
            opened_count <= 6'd0;
        else if (p10_valid && p10_open)
            opened_count <= increment(opened_count);

    //------------------------------------------------------------------
    // published list
    //------------------------------------------------------------------
    // The ranks are copied at publish, and a rank is looked up by matching
    // it against the copy, so that no table of the cluster at each rank is
    // kept while the ranks move. cluster_done, the count and the sum are
    // high in the copy cycle itself, because the sorter reads ranks only from
    // the cycle after cluster_done. The lookup keeps its own count, so the
    // old list still answers whole in that cycle.
    // A broken order or address rule counts only in an event without flags,
    // and empties it like one.
    wire rejected = !pass_flagged && (pass_misordered || repeated[pass_bank]);

    reg [4:0]  published_rank [0:31];
    reg [5:0]  published_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cluster_done    <= 1'b0;
            cluster_count   <= 6'd0;
            cluster_reject  <= 1'b0;
            layer_sum       <= 13'd0;
            published_bank  <= 1'b0;
            published_count <= 6'd0;
        end else begin
            cluster_done <= announce;
            if (announce) begin
                cluster_count  <= rejected ? 6'd0 : opened_count;
                layer_sum      <= rejected ? 13'd0 : pass_sum;
                cluster_reject <= rejected;
            end
            if (publish) begin
                published_bank  <= pass_bank;
                published_count <= cluster_count;
            end
        end
    end

    always @(posedge clk)
        if (publish)
            for (integer n = 0; n < 32; n = n + 1)
                published_rank[n] <= rank_of_cluster[5*n +: 5];

    // rank lookup
    // A cluster that did not open holds rank 31, which is a valid rank only
    // when all 32 clusters are open, so a false match is always masked by
    // rank_valid.
    reg [4:0] matched;

    always @(*) begin
        matched = 5'd0;
        for (integer n = 0; n < 32; n = n + 1)
            if (published_rank[n] == rank_address)
                matched = matched | n[4:0];
    end

    assign rank_valid = lower(rank_address, published_count);

    assign record_cluster = matched;
    assign rank_energy    = rank_valid ? record_energy : 13'd0;

    reg record_valid;

    always @(posedge clk) begin
        record_valid        <= rank_valid;
        record_cluster_held <= record_cluster;
    end

    // The block RAM part is cleared by its own output reset.
    assign rank_record = {record_valid ? {LAYER, record_energy_held} : 17'd0, record_wide,
                          record_valid ? {record_rest[3:0], record_rest[12:4]} : 13'd0};

    // fixed latency
    // The count must be final when it goes out and the ranks when they are
    // copied, so no cell of the pass may still be on its way.
    `ifndef SYNTHESIS
    always @(posedge clk) begin
        if (announce && (p1_valid || p10_valid))
            $display("%m: count published in flight at %0t", $time);
        if (publish && (pass_reading || p1_valid || p2_valid || p3_valid || p4_valid || p5_valid ||
                        p6_valid || p7_valid || p8_valid || p9_valid || p10_valid || rank.held_update))
            $display("%m: ranks published in flight at %0t", $time);
    end
    `endif
endmodule

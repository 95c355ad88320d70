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

    // Pass phase 0 is four cycles after the verdict. The map lookups take
    // phases 3 to 34, the sweep 36 to 51, and the last rank update lands at
    // the end of phase 42. cluster_done is high in phase 43, in which the
    // ranks are copied, so the list is readable from the cycle after it.
    localparam PUBLISH_PHASE = DONE_LATENCY - 4;
    localparam SWEEP_PHASE   = 36;

    // event counter
    // It steps at the verdict, so the cells after it carry the next event's
    // map bank (bit 0) and tag (bits 5 to 1). It needs no reset, because the
    // map is cleared after every reset.
    reg  [5:0] event_number;

    initial event_number = 6'd0;

    always @(posedge clk)
        if (layer_verdict) event_number <= event_number + 1'b1;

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
            cell_count <= position + (in_cell && !position[5]);
            misordered <= (!in_first && misordered) || (in_cell && position != 6'd0 && !in_order);
        end
    end

    always @(posedge clk)
        if (in_cell) previous_key <= {in_energy, in_address};

    // cells by position, two events deep
    reg         pass_bank;
    reg  [5:0]  phase;
    wire [16:0] position_cell;

    cluster_ram_lut #(.W(17), .A(6)) cells (
        .clk           (clk),
        .write         (in_cell),
        .write_address ({in_event[0], position[4:0]}),
        .data          ({in_address, in_energy}),
        .read_address  ({pass_bank, phase[4:0]}),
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
                clear_count <= clear_count + 1'b1;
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
    // queue read. Entry: same address as the entry before, bank, tag,
    // position, energy, address.
    wire        fill_a, fill_b;
    wire        enqueue = in_cell && !clearing;
    reg  [5:0]  queue_write, queue_written;
    reg  [5:0]  queue_read, queue_read_1, queue_read_2, queue_read_3;
    reg  [9:0]  queue_last;
    reg  [28:0] queue_head, queue_next;
    wire        queue_one   = queue_written != queue_read;
    wire        queue_two   = queue_one && queue_written != queue_read_1;
    wire [5:0]  queue_ahead = fill_b ? queue_read_2 : fill_a ? queue_read_1 : queue_read;
    wire [5:0]  queue_after = fill_b ? queue_read_3 : fill_a ? queue_read_2 : queue_read_1;
    wire [28:0] queue_even, queue_odd;
    wire [28:0] queue_in = {queue_last == {in_event[0], in_address},
                            in_event[0], in_event[5:1], position[4:0], in_energy, in_address};

    // Any start value is safe, since a false match only delays a write.
    initial queue_last = 10'd0;

    always @(posedge clk)
        if (enqueue) queue_last <= {in_event[0], in_address};

    cluster_ram_lut #(.W(29), .A(4)) queue_even_half (
        .clk           (clk),
        .write         (enqueue && !queue_write[0]),
        .write_address (queue_write[4:1]),
        .data          (queue_in),
        .read_address  (queue_after[4:1]),
        .q             (queue_even)
    );

    cluster_ram_lut #(.W(29), .A(4)) queue_odd_half (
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
    // The pass starts three cycles after the verdict and runs on values taken
    // then or in the cycle after it, because the next event's cells may
    // follow the verdict at once. The count and the order flag are final one
    // cycle after the verdict, when the last cell has left the intake. A
    // flagged verdict empties the layer. The pass could start earlier, but
    // DONE_LATENCY is part of the trigger path's schedule.
    reg         verdict_seen, verdict_held, pass_load;
    reg         pass_flagged, pass_misordered;
    reg  [4:0]  pass_tag;
    reg  [5:0]  pass_count;
    reg  [12:0] pass_sum;
    wire        pass_reading = phase < pass_count;
    wire        announce     = phase == PUBLISH_PHASE - 1;
    wire        publish      = phase == PUBLISH_PHASE;
    wire        sweeping     = phase >= SWEEP_PHASE && phase < SWEEP_PHASE + 16;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            verdict_seen <= 1'b0;
            verdict_held <= 1'b0;
            pass_load    <= 1'b0;
            phase        <= 6'd63;
        end else begin
            verdict_seen <= layer_verdict;
            verdict_held <= verdict_seen;
            pass_load    <= verdict_held;
            if (pass_load)
                phase <= 6'd0;
            else if (phase != 6'd63)
                phase <= phase + 1'b1;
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
    reg [4:0] p1_position;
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
        p1_position <= phase[4:0];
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
        .q             (geometry_0)
    );

    cluster_ram_sdp #(.W(30), .A(9)) geometry_word_1 (
        .clk           (clk),
        .write         (table_write_enable && table_word == 2'd1),
        .write_address (table_cell),
        .data          (table_write_data[29:0]),
        .read_address  (check_busy ? check_address_1 : p1_address),
        .q             (geometry_1)
    );

    cluster_ram_sdp #(.W(20), .A(9)) geometry_word_2 (
        .clk           (clk),
        .write         (table_write_enable && table_word == 2'd2),
        .write_address (table_cell),
        .data          (table_write_data[19:0]),
        .read_address  (p1_address),
        .q             (geometry_2)
    );

    cluster_table_check check (
        .clk        (clk),
        .rst        (rst),
        .start      (check_start),
        .busy       (check_busy),
        .address_0  (check_address_0),
        .address_1  (check_address_1),
        .word_0     (geometry_0),
        .word_1     (geometry_1),
        .done       (check_done),
        .error      (check_error)
    );

    reg       p2_valid;
    reg [4:0] p2_position;
    reg [8:0] p2_address;
    reg [7:0] p2_energy;

    always @(posedge clk or posedge rst) begin
        if (rst) p2_valid <= 1'b0;
        else     p2_valid <= p1_valid;
    end

    always @(posedge clk) begin
        p2_position <= p1_position;
        p2_address  <= p1_address;
        p2_energy   <= p1_energy;
    end

    //------------------------------------------------------------------
    // cell map
    //------------------------------------------------------------------
    // Every block RAM output is registered in the fabric before use, because
    // its clock-to-output time alone takes two thirds of the cycle.
    reg        p3_valid;
    reg [4:0]  p3_position;
    reg [8:0]  p3_address;
    reg [7:0]  p3_energy;
    reg [59:0] p3_neighbors;
    reg [9:0]  p3_u, p3_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p3_valid <= 1'b0;
        else     p3_valid <= p2_valid;
    end

    always @(posedge clk) begin
        p3_position  <= p2_position;
        p3_address   <= p2_address;
        p3_energy    <= p2_energy;
        p3_neighbors <= {geometry_1, geometry_0};
        p3_u         <= geometry_2[19:10];
        p3_v         <= geometry_2[9:0];
    end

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
    assign fill_b  = !p3_valid && !clearing && !sweeping && queue_two && !queue_next[28];
    wire [9:0]  sweep_entry = {pass_bank, pass_tag, phase[3:0] - SWEEP_PHASE[3:0]};
    wire [17:0] map_a [0:2];
    wire [17:0] map_b [0:2];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_write   <= 6'd0;
            queue_written <= 6'd0;
            queue_read    <= 6'd0;
            queue_read_1  <= 6'd1;
            queue_read_2  <= 6'd2;
            queue_read_3  <= 6'd3;
        end else begin
            queue_write   <= queue_write + enqueue;
            queue_written <= queue_write;
            queue_read    <= queue_ahead;
            queue_read_1  <= queue_ahead + 6'd1;
            queue_read_2  <= queue_ahead + 6'd2;
            queue_read_3  <= queue_ahead + 6'd3;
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
                            fill_a   ? {queue_head[27], queue_head[8:0]} : {pass_bank, backward}),
                .write_a   (clearing || fill_a),
                .data_a    (clearing ? 18'd0 : queue_head[26:9]),
                .q_a       (map_a[k]),
                .address_b (clearing ? {clear_count, 1'b1} :
                            sweeping ? sweep_entry :
                            fill_b   ? {queue_next[27], queue_next[8:0]} : {pass_bank, forward}),
                .write_b   (clearing || sweeping || fill_b),
                .data_b    (clearing || sweeping ? 18'd0 : queue_next[26:9]),
                .q_b       (map_b[k])
            );
        end
    endgenerate

    `ifndef SYNTHESIS
    always @(posedge clk) begin
        if (p3_valid && (sweeping || clearing))
            $display("%m: map port collision at %0t", $time);
        if (p3_valid && queue_one && queue_head[27:22] == {pass_bank, pass_tag})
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
    reg [4:0]  p4_position;
    reg [8:0]  p4_address;
    reg [7:0]  p4_energy;
    reg [5:0]  p4_present;
    reg [53:0] p4_neighbor_address;
    reg [9:0]  p4_u, p4_v;

    always @(posedge clk or posedge rst) begin
        if (rst) p4_valid <= 1'b0;
        else     p4_valid <= p3_valid;
    end

    always @(posedge clk) begin
        p4_position <= p3_position;
        p4_address  <= p3_address;
        p4_energy   <= p3_energy;
        for (integer n = 0; n < 6; n = n + 1) begin
            p4_present[n]                 <= p3_neighbors[10*n+9];
            p4_neighbor_address[9*n +: 9] <= p3_neighbors[10*n +: 9];
        end
        p4_u <= p3_u;
        p4_v <= p3_v;
    end

    reg        p5_valid;
    reg [4:0]  p5_position;
    reg [8:0]  p5_address;
    reg [7:0]  p5_energy;
    reg [5:0]  p5_present;
    reg [53:0] p5_neighbor_address;
    reg [17:0] p5_entry [0:5];
    reg [9:0]  p5_u, p5_v;
    reg [17:0] p5_eu, p5_ev;

    always @(posedge clk or posedge rst) begin
        if (rst) p5_valid <= 1'b0;
        else     p5_valid <= p4_valid;
    end

    always @(posedge clk) begin
        p5_position         <= p4_position;
        p5_address          <= p4_address;
        p5_energy           <= p4_energy;
        p5_present          <= p4_present;
        p5_neighbor_address <= p4_neighbor_address;
        for (integer n = 0; n < 3; n = n + 1) begin
            p5_entry[n]   <= map_b[n];
            p5_entry[n+3] <= map_a[n];
        end
        p5_u  <= p4_u;
        p5_v  <= p4_v;
        p5_eu <= p4_energy * p4_u;
        p5_ev <= p4_energy * p4_v;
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
        written_event_a[1] <= queue_head[27:22];
        written_event_a[2] <= written_event_a[1];
        written_event_b[1] <= queue_next[27:22];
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
    // The chosen parent comes earlier in the processing order when its key
    // {energy, address} is higher. A dominating parent that does not is the
    // fallback case of an inconsistent table.
    reg [5:0] dominant;

    always @(*)
        for (integer n = 0; n < 6; n = n + 1) begin
            dominant[n] = p5_present[n] && p5_entry[n][17:13] == pass_tag &&
                          p5_entry[n][7:0] != 8'd0 &&
                          (p5_entry[n][7:0] > p5_energy || (p5_entry[n][7:0] == p5_energy && n < 3));
        end

    reg        p6_valid;
    reg [4:0]  p6_position;
    reg [8:0]  p6_address;
    reg [7:0]  p6_energy;
    reg [5:0]  p6_dominant;
    reg [8:0]  p6_neighbor_address [0:5];
    reg [7:0]  p6_neighbor_energy [0:5];
    reg [4:0]  p6_neighbor_position   [0:5];
    reg [17:0] p6_eu, p6_ev;
    reg [27:0] p6_euu, p6_evv;

    always @(posedge clk or posedge rst) begin
        if (rst) p6_valid <= 1'b0;
        else     p6_valid <= p5_valid;
    end

    always @(posedge clk) begin
        p6_position <= p5_position;
        p6_address  <= p5_address;
        p6_energy   <= p5_energy;
        p6_dominant <= dominant;
        for (integer n = 0; n < 6; n = n + 1) begin
            p6_neighbor_energy[n]   <= p5_entry[n][7:0];
            p6_neighbor_address[n]  <= p5_neighbor_address[9*n +: 9];
            p6_neighbor_position[n] <= p5_entry[n][12:8];
        end
        p6_eu  <= p5_eu;
        p6_ev  <= p5_ev;
        p6_euu <= p5_eu * p5_u;
        p6_evv <= p5_ev * p5_v;
    end

    // highest dominating neighbor, the lower direction wins a tie
    reg       pair_found  [0:2];
    reg [7:0] pair_energy [0:2];
    reg [4:0] pair_position   [0:2];
    reg [8:0] pair_address [0:2];

    always @(*)
        for (integer n = 0; n < 3; n = n + 1) begin
            pair_found[n] = p6_dominant[2*n] || p6_dominant[2*n+1];
            if (p6_dominant[2*n] && (!p6_dominant[2*n+1] ||
                                     p6_neighbor_energy[2*n] >= p6_neighbor_energy[2*n+1])) begin
                pair_energy[n] = p6_neighbor_energy[2*n];
                pair_position[n]   = p6_neighbor_position[2*n];
                pair_address[n] = p6_neighbor_address[2*n];
            end else begin
                pair_energy[n] = p6_neighbor_energy[2*n+1];
                pair_position[n]   = p6_neighbor_position[2*n+1];
                pair_address[n] = p6_neighbor_address[2*n+1];
            end
        end

    reg        p7_valid;
    reg [4:0]  p7_position;
    reg [8:0]  p7_address;
    reg [7:0]  p7_energy;
    reg        p7_pair_found  [0:2];
    reg [7:0]  p7_pair_energy [0:2];
    reg [4:0]  p7_pair_position   [0:2];
    reg [8:0]  p7_pair_address [0:2];
    reg [17:0] p7_eu, p7_ev;
    reg [27:0] p7_euu, p7_evv;

    always @(posedge clk or posedge rst) begin
        if (rst) p7_valid <= 1'b0;
        else     p7_valid <= p6_valid;
    end

    always @(posedge clk) begin
        p7_position <= p6_position;
        p7_address  <= p6_address;
        p7_energy   <= p6_energy;
        for (integer n = 0; n < 3; n = n + 1) begin
            p7_pair_found[n]    <= pair_found[n];
            p7_pair_energy[n]   <= pair_energy[n];
            p7_pair_position[n] <= pair_position[n];
            p7_pair_address[n]  <= pair_address[n];
        end
        p7_eu  <= p6_eu;
        p7_ev  <= p6_ev;
        p7_euu <= p6_euu;
        p7_evv <= p6_evv;
    end

    // the three pair comparisons side by side, then the winner
    wire       first_over_second = p7_pair_energy[0] >= p7_pair_energy[1];
    wire       first_over_third  = p7_pair_energy[0] >= p7_pair_energy[2];
    wire       second_over_third = p7_pair_energy[1] >= p7_pair_energy[2];
    wire       first_pair  = p7_pair_found[0] && (!p7_pair_found[1] || first_over_second);
    wire       front_found = p7_pair_found[0] || p7_pair_found[1];
    wire [4:0] front_position  = first_pair ? p7_pair_position[0] : p7_pair_position[1];
    wire [7:0] front_energy  = first_pair ? p7_pair_energy[0] : p7_pair_energy[1];
    wire [8:0] front_address = first_pair ? p7_pair_address[0] : p7_pair_address[1];
    wire       front_wins  = front_found &&
                             (!p7_pair_found[2] || (first_pair ? first_over_third : second_over_third));

    reg        p8_valid, p8_found;
    reg  [7:0] p8_parent_energy;
    reg  [8:0] p8_parent_address;
    reg [4:0]  p8_position, p8_parent;
    reg [8:0]  p8_address;
    reg [7:0]  p8_energy;
    reg [17:0] p8_eu, p8_ev;
    reg [27:0] p8_euu, p8_evv;

    always @(posedge clk or posedge rst) begin
        if (rst) p8_valid <= 1'b0;
        else     p8_valid <= p7_valid;
    end

    always @(posedge clk) begin
        p8_found          <= front_found || p7_pair_found[2];
        p8_parent         <= front_wins ? front_position : p7_pair_position[2];
        p8_parent_energy  <= front_wins ? front_energy : p7_pair_energy[2];
        p8_parent_address <= front_wins ? front_address : p7_pair_address[2];
        p8_position       <= p7_position;
        p8_address        <= p7_address;
        p8_energy         <= p7_energy;
        p8_eu             <= p7_eu;
        p8_ev             <= p7_ev;
        p8_euu            <= p7_euu;
        p8_evv            <= p7_evv;
    end

    //------------------------------------------------------------------
    // cluster assignment
    //------------------------------------------------------------------
    // The cluster is named by the position of its seed. A parent that comes
    // earlier has been processed and has its final cluster.
    wire [4:0] parent_cluster;
    wire       joins   = p8_found && {p8_parent_energy, p8_parent_address} > {p8_energy, p8_address};
    wire [4:0] cluster = joins ? parent_cluster : p8_position;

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
        p9_open    <= !joins;
        p9_cluster <= cluster;
        p9_address <= p8_address;
        p9_energy  <= p8_energy;
        p9_eu      <= p8_eu;
        p9_ev      <= p8_ev;
        p9_euu     <= p8_euu;
        p9_evv     <= p8_evv;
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
    // cluster in the next one.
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

    wire [31:0]  rank_opened;
    wire [159:0] rank_of_cluster;

    cluster_rank rank (
        .clk     (clk),
        .rst     (rst),
        .clear   (pass_load),
        .update  (p10_valid),
        .cluster (p10_cluster),
        .key     (p10_key),
        .opened  (rank_opened),
        .ranks   (rank_of_cluster)
    );

    reg [5:0] opened_count;

    always @(posedge clk)
        if (pass_load)
            opened_count <= 6'd0;
        else if (p10_valid && p10_open)
            opened_count <= opened_count + 1'b1;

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

    reg [31:0] published_open;
    reg [4:0]  published_rank [0:31];
    reg [5:0]  published_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cluster_done    <= 1'b0;
            cluster_count   <= 6'd0;
            cluster_reject  <= 1'b0;
            layer_sum       <= 13'd0;
            published_bank  <= 1'b0;
            published_open  <= 32'd0;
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
                published_open  <= rank_opened;
                published_count <= cluster_count;
            end
        end
    end

    always @(posedge clk)
        if (publish)
            for (integer n = 0; n < 32; n = n + 1)
                published_rank[n] <= rank_of_cluster[5*n +: 5];

    // rank lookup
    reg [4:0] matched;

    always @(*) begin
        matched = 5'd0;
        for (integer n = 0; n < 32; n = n + 1)
            if (published_open[n] && published_rank[n] == rank_address)
                matched = matched | n[4:0];
    end

    wire rank_valid = {1'b0, rank_address} < published_count;

    assign record_cluster = matched;
    assign rank_energy    = rank_valid ? record_energy : 13'd0;

    reg record_valid;

    always @(posedge clk) begin
        record_valid        <= rank_valid;
        record_cluster_held <= record_cluster;
    end

    assign rank_record = record_valid ?
                         {LAYER, record_energy_held, record_wide, record_rest[3:0], record_rest[12:4]} :
                         138'd0;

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

// Cone linker: links the sorted 2D clusters of one event into up to 64 3D clusters.
// One record per link_clk cycle goes through position, a distance stage over all 64
// entries with the pairwise order inside each group of eight, a stage that picks one
// cold candidate per group, and the decision. The decision compares the eight cold
// candidates and a three-entry recency list and selects a joined state that every
// candidate has computed for itself; the distance of that state is formed in the next
// decision, so the loop is compare, select on one side and shift, add, select on the other.
module cone_linker (
    input              core_clk,
    input              core_reset,
    input              input_write_enable,
    input      [6:0]   input_write_address,
    input      [137:0] input_write_data,
    input              input_header_write,
    input      [240:0] input_header_data,
    input              input_commit,

    input              link_clk,
    input              link_reset,
    input              event_start,
    input      [10:0]  cone_radius,
    input      [12:0]  seed_threshold,

    input      [5:0]   table_read_address,
    output reg [161:0] table_read_data,
    output reg         table_ready,
    output reg [6:0]   table_entry_count,
    output reg [16:0]  table_unlinked_sum,
    output reg [6:0]   table_unlinked_count,
    output reg [240:0] table_header,
    output reg         table_input_late,

    output reg         energy_write,
    output reg [5:0]   energy_index,
    output reg [16:0]  energy_value
);

    localparam RECENT = 3;
    localparam GROUPS = 8;
    localparam CANDIDATES = GROUPS + RECENT;

    function [4:0] bitlen;
        input [16:0] value;
        integer b;
        begin
            bitlen = 5'd0;
            for (b = 0; b < 17; b = b + 1)
                if (value[b])
                    bitlen = b + 1;
        end
    endfunction

    // k - 1 = bitlen(S) - bitlen(E), limited to 0 to 6
    function [2:0] limit_shift;
        input [4:0] entry_bits, record_bits;
        reg   [5:0] difference;
        begin
            difference = {1'b0, entry_bits} - {1'b0, record_bits};
            limit_shift = difference[5] ? 3'd0 : difference > 6'd6 ? 3'd6 : difference[2:0];
        end
    endfunction

    // k - 1 from S alone, k = bitlen(S) - bitlen(E) + 1 limited to 1 to 7: k >= j
    // when S reaches 2^(bitlen(E) + j - 2), one mask per j = 2 to 7. Kept free of
    // carry chains because it sits in the decision loop.
    function [2:0] shift_code;
        input [16:0]  energy;
        input [101:0] masks;
        reg   [5:0]   reach;
        integer m;
        begin
            for (m = 0; m < 6; m = m + 1)
                reach[m] = |(energy & masks[17*m+:17]);
            shift_code[2] = reach[3];
            shift_code[1] = (reach[1] && !reach[3]) || reach[5];
            shift_code[0] = (reach[0] && !reach[1]) || (reach[2] && !reach[3]) || (reach[4] && !reach[5]);
        end
    endfunction

    // ------------------------------------------------------------------
    // input buffer, written by the sorter in core_clk

    (* syn_ramstyle = "block_ram" *)
    reg [125:0] input_ram [0:127];
    reg [240:0] header_low, header_high;
    reg         commit_toggle = 1'b0;
    reg         commit_half = 1'b0;

    always @(posedge core_clk) begin
        if (input_write_enable)
            input_ram[input_write_address] <= {input_write_data[137:134] < 4'd8, input_write_data[133:9]};
        if (input_header_write && !input_write_address[6])
            header_low <= input_header_data;
        if (input_header_write && input_write_address[6])
            header_high <= input_header_data;
    end

    // The commit crossing has no reset, so that neither reset can make a
    // commit appear. A commit during core_reset is ignored.
    always @(posedge core_clk)
        if (input_commit && !core_reset) begin
            commit_toggle <= ~commit_toggle;
            commit_half <= input_write_address[6];
        end

    // commit crossing: commit_half and the header are stable for the whole
    // link_clk event once the toggle has passed the synchronizer
    (* async_reg = "true" *) reg [2:0] commit_sync = 3'd0;
    reg       pending;
    reg       pending_half;

    always @(posedge link_clk)
        commit_sync <= {commit_sync[1:0], commit_toggle};

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            pending <= 1'b0;
            pending_half <= 1'b0;
        end else begin
            if (commit_sync[2] != commit_sync[1]) begin
                pending <= 1'b1;
                pending_half <= commit_half;
            end else if (event_start)
                pending <= 1'b0;
        end

    // ------------------------------------------------------------------
    // record read: slot n is addressed in cycle n after event_start (cycle 0)

    reg        reading;
    reg [5:0]  read_slot;
    reg        read_half;
    reg [6:0]  record_count;
    reg [240:0] event_header;
    reg        event_late;

    wire [240:0] pending_header = pending_half ? header_high : header_low;
    wire [6:0]   start_count = pending ? pending_header[6:0] : 7'd0;
    wire [5:0] slot_now = event_start ? 6'd0 : read_slot;
    wire       half_now = event_start ? pending_half : read_half;
    wire       slot_active = event_start || reading;

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            reading <= 1'b0;
            read_slot <= 6'd0;
        end else if (event_start) begin
            reading <= 1'b1;
            read_slot <= 6'd1;
        end else if (reading) begin
            read_slot <= read_slot + 1'b1;
            if (read_slot == 6'd63)
                reading <= 1'b0;
        end

    always @(posedge link_clk)
        if (event_start) begin
            read_half <= pending_half;
            record_count <= start_count > 7'd64 ? 7'd64 : start_count;
            event_header <= pending ? pending_header : 241'd0;
            event_late <= !pending;
        end

    wire [6:0] count_now = event_start ? (start_count > 7'd64 ? 7'd64 : start_count) : record_count;

    // slot tag along the pipeline: {first, last, valid}
    reg [125:0] record_p1;
    reg [2:0]   tag_p1;

    always @(posedge link_clk)
        record_p1 <= input_ram[{half_now, slot_now}];

    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            tag_p1 <= 3'd0;
        else
            tag_p1 <= {slot_active && slot_now == 6'd0, slot_active && slot_now == 6'd63,
                       slot_active && {1'b0, slot_now} < count_now};

    // ------------------------------------------------------------------
    // position: pu = DIV(SU, E, 1023), pv = DIV(SV, E, 1023)

    reg [17:0] reciprocal_rom [0:511];
    integer m;
    initial
        for (m = 0; m < 512; m = m + 1)
            reciprocal_rom[m] = (2**27 - 1) / (m + 512);

    wire [12:0] energy_p1 = record_p1[124:112];
    wire [4:0]  energy_bits_p1 = bitlen({4'd0, energy_p1});
    wire [22:0] scaled_p1 = {energy_p1, 10'd0} >> energy_bits_p1;

    reg  [17:0]  reciprocal_p2;
    reg  [125:0] record_p2;
    reg  [4:0]   energy_bits_p2;

    always @(posedge link_clk) begin
        reciprocal_p2 <= reciprocal_rom[scaled_p1[8:0]];
        record_p2 <= record_p1;
        energy_bits_p2 <= energy_bits_p1;
    end

    reg  [40:0]  product_u_p3, product_v_p3;
    reg  [125:0] record_p3;
    reg  [4:0]   energy_bits_p3;

    always @(posedge link_clk) begin
        product_u_p3 <= record_p2[111:89] * reciprocal_p2;
        product_v_p3 <= record_p2[88:66] * reciprocal_p2;
        record_p3 <= record_p2;
        energy_bits_p3 <= energy_bits_p2;
    end

    // (P + 2^(16+b)) >> (17+b) is (floor(P / 2^(16+b)) + 1) >> 1, so we shift
    // first and round on eleven bits instead of adding across the product
    function [9:0] quotient;
        input [40:0] product;
        input [4:0]  bits;
        reg   [24:0] halves;
        reg   [11:0] rounded;
        begin
            halves = product[40:16] >> bits;
            rounded = {1'b0, halves[10:0]} + 12'd1;
            quotient = |halves[24:11] || rounded[11] ? 10'd1023 : rounded[10:1];
        end
    endfunction

    reg [2:0] tag_p2, tag_p3;
    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            tag_p2 <= 3'd0;
            tag_p3 <= 3'd0;
        end else begin
            tag_p2 <= tag_p1;
            tag_p3 <= tag_p2;
        end

    // Record fields per stage: a (distances), c (cold select), d (decision),
    // w (array write and sum read), s (sum write). A record with E = 0 cannot
    // come from a clusterer; its position is 0.
    reg [9:0]   pu_a, pv_a, pu_c, pv_c, pu_d, pv_d;
    reg [12:0]  energy_a, energy_c, energy_d;
    reg [4:0]   bits_a, bits_c, bits_d;
    reg [124:0] sums_a, sums_c, sums_d, sums_w;
    reg         em_a, em_c, em_d, em_w;
    reg [2:0]   tag_a, tag_c, tag_d, tag_w;

    always @(posedge link_clk) begin
        pu_a <= energy_bits_p3 == 5'd0 ? 10'd0 : quotient(product_u_p3, energy_bits_p3);
        pv_a <= energy_bits_p3 == 5'd0 ? 10'd0 : quotient(product_v_p3, energy_bits_p3);
        energy_a <= record_p3[124:112];
        bits_a <= energy_bits_p3;
        sums_a <= record_p3[124:0];
        em_a <= record_p3[125];
        {pu_c, pv_c, energy_c, bits_c, sums_c, em_c} <= {pu_a, pv_a, energy_a, bits_a, sums_a, em_a};
        {pu_d, pv_d, energy_d, bits_d, sums_d, em_d} <= {pu_c, pv_c, energy_c, bits_c, sums_c, em_c};
        sums_w <= sums_d;
        em_w <= em_d;
    end

    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            {tag_a, tag_c, tag_d, tag_w} <= 12'd0;
        else
            {tag_a, tag_c, tag_d, tag_w} <= {tag_p3, tag_a, tag_c, tag_d};

    // Table clear in the cycle before slot 0 reaches the distance stage. The
    // previous event's last decision and array write are five and four cycles
    // earlier.
    wire table_clear = tag_p3[2];

    // ------------------------------------------------------------------
    // entry array: axes in flip-flops for the distance stage, S and bitlen(S) in
    // a small RAM per group read by the cold select, all written one cycle after
    // each decision

    reg [9:0]  axis_u [0:63];
    reg [9:0]  axis_v [0:63];
    reg [63:0] entry_open;

    // newest decision, from the select
    reg         new_valid;
    reg         new_open;
    reg         new_unlinked;
    reg [5:0]   new_index;
    reg [10:0]  new_x_u, new_x_v;
    reg [16:0]  new_energy;

    wire [4:0] new_bits = bitlen(new_energy);

    // a' = p(next) - x, with the next record now in the decision stage
    wire [10:0] write_u = {1'b0, pu_d} - new_x_u;
    wire [10:0] write_v = {1'b0, pv_d} - new_x_v;

    // the winner leaves the decision as an index only, decoded here and in
    // the recency list so that no 64-bit select hangs on the loop
    wire [63:0] new_onehot = {63'd0, new_valid} << new_index;

    integer j;
    always @(posedge link_clk)
        for (j = 0; j < 64; j = j + 1)
            if (new_onehot[j]) begin
                axis_u[j] <= write_u[9:0];
                axis_v[j] <= write_v[9:0];
            end

    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            entry_open <= 64'd0;
        else if (table_clear)
            entry_open <= 64'd0;
        else if (new_open)
            entry_open <= entry_open | new_onehot;

    // ------------------------------------------------------------------
    // distance stage: all 64 distances and the order inside each group

    reg [10:0] du_c [0:63];
    reg [10:0] dv_c [0:63];
    reg [10:0] distance_c [0:63];
    reg [63:0] live_c;
    reg [27:0] later_c [0:7];

    // the differences one stage later, for the decision's fetch
    reg [10:0] du_d [0:63];
    reg [10:0] dv_d [0:63];

    wire [10:0] distance_a [0:63];
    genvar g, h, q;
    generate
        for (g = 0; g < 64; g = g + 1) begin : entry
            wire [10:0] du = {1'b0, pu_a} - {1'b0, axis_u[g]};
            wire [10:0] dv = {1'b0, pv_a} - {1'b0, axis_v[g]};
            // |du| + |dv| as ones' complement plus the two signs, which saves
            // the negation chains of a plain magnitude
            wire [10:0] partial = (du ^ {11{du[10]}}) + (dv ^ {11{dv[10]}}) + {10'd0, du[10]};
            assign distance_a[g] = partial + {10'd0, dv[10]};
            always @(posedge link_clk) begin
                du_c[g] <= du;
                dv_c[g] <= dv;
                distance_c[g] <= distance_a[g];
                du_d[g] <= du_c[g];
                dv_d[g] <= dv_c[g];
            end
        end
        for (g = 0; g < 8; g = g + 1) begin : order
            wire [27:0] later;
            for (h = 1; h < 8; h = h + 1) begin : member
                for (q = 0; q < h; q = q + 1) begin : earlier
                    assign later[h*(h-1)/2 + q] = distance_a[8*g+h] < distance_a[8*g+q];
                end
            end
            always @(posedge link_clk)
                later_c[g] <= later;
        end
    endgenerate

    always @(posedge link_clk)
        live_c <= entry_open;

    // ------------------------------------------------------------------
    // recency list and cold candidates

    // Slot r holds the entry touched by the decision r + 1 cycles back, with
    // x = p - a against the record in the decision stage. A slot whose entry
    // was touched again later is invalid, the newer copy being nearer the front.
    reg         recent_valid [0:RECENT-1];
    reg [5:0]   recent_index [0:RECENT-1];
    reg [63:0]  recent_onehot [1:RECENT-1];
    reg [10:0]  recent_x_u [0:RECENT-1];
    reg [10:0]  recent_x_v [0:RECENT-1];
    reg [16:0]  recent_energy [0:RECENT-1];

    reg         cold_valid [0:GROUPS-1];
    reg [2:0]   cold_local [0:GROUPS-1];
    reg [10:0]  cold_distance [0:GROUPS-1];
    reg [7:0]   cold_chosen [0:GROUPS-1];
    reg [16:0]  cold_energy [0:GROUPS-1];
    reg [4:0]   cold_bits [0:GROUPS-1];

    wire [CANDIDATES-1:0] wins;
    // We keep the front slot's entry once more per group, as a flag and a local
    // index, so that each group decodes its own mask bits. A central decode of
    // recent_index[0] cost about 4 ns of routing at the start of the cold select.
    reg  [7:0]  front_here;
    reg  [2:0]  front_local [0:GROUPS-1];
    wire [63:0] front_onehot;
    wire [63:0] masked_c = front_onehot | recent_onehot[1];
    wire [63:0] oldest_c = recent_valid[2] ? recent_onehot[2] : 64'd0;

    wire        cold_valid_c [0:GROUPS-1];
    wire [2:0]  cold_local_c [0:GROUPS-1];
    wire [10:0] cold_distance_c [0:GROUPS-1];
    wire [7:0]  cold_chosen_c [0:GROUPS-1];
    wire [2:0]  best_local_c [0:GROUPS-1];
    wire [2:0]  second_local_c [0:GROUPS-1];
    wire        hit_c [0:GROUPS-1];

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire [8*11-1:0] distances;
            for (h = 0; h < 8; h = h + 1) begin : member
                assign distances[11*h+:11] = distance_c[8*g+h];
            end
            assign front_onehot[8*g+:8] = {7'd0, front_here[g]} << front_local[g];

            cone_group select (
                .live(live_c[8*g+:8]), .masked(masked_c[8*g+:8]), .later_wins(later_c[g]),
                .distance(distances),
                .previous(cold_chosen[g]), .win_previous(wins[RECENT+g]),
                .oldest(oldest_c[8*g+:8]), .win_oldest(wins[RECENT-1]),
                .cold_valid(cold_valid_c[g]), .cold_local(cold_local_c[g]),
                .cold_distance(cold_distance_c[g]), .chosen(cold_chosen_c[g]),
                .best_local(best_local_c[g]), .second_local(second_local_c[g]), .hit(hit_c[g]));

            always @(posedge link_clk) begin
                cold_local[g] <= cold_local_c[g];
                cold_distance[g] <= cold_distance_c[g];
            end
            always @(posedge link_clk or posedge link_reset)
                if (link_reset) begin
                    cold_valid[g] <= 1'b0;
                    cold_chosen[g] <= 8'd0;
                end else begin
                    cold_valid[g] <= cold_valid_c[g] && !table_clear;
                    cold_chosen[g] <= table_clear ? 8'd0 : cold_chosen_c[g];
                end

            // S and bitlen(S) of the group's entries in two copies, read for the
            // best and the second best. From a single RAM, synthesis merges the two
            // reads into one behind the hit, which puts the RAM after the loop.
            (* syn_ramstyle = "distributed" *)
            reg [21:0] energy_best_store [0:7];
            (* syn_ramstyle = "distributed" *)
            reg [21:0] energy_second_store [0:7];
            always @(posedge link_clk)
                if (new_valid && new_index[5:3] == g) begin
                    energy_best_store[new_index[2:0]] <= {new_bits, new_energy};
                    energy_second_store[new_index[2:0]] <= {new_bits, new_energy};
                end
            wire [21:0] energy_best = energy_best_store[best_local_c[g]];
            wire [21:0] energy_second = energy_second_store[second_local_c[g]];
            always @(posedge link_clk)
                {cold_bits[g], cold_energy[g]} <= hit_c[g] ? energy_second : energy_best;
        end
    endgenerate

    // ------------------------------------------------------------------
    // decision

    wire        record_valid = tag_d[0];

    // record may open an entry: valid and at the seed threshold, from stage c
    reg         may_open;
    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            may_open <= 1'b0;
        else
            may_open <= tag_c[0] && {3'b000, energy_c} >= seed_threshold;

    wire [10:0] step_u = {1'b0, pu_c} - {1'b0, pu_d};
    wire [10:0] step_v = {1'b0, pv_c} - {1'b0, pv_d};

    // masks for shift_code against the record in the decision: mask m holds
    // the bits i >= bitlen(E) + m, so all six are the one thermometer shifted
    reg  [16:0]  record_reach;
    reg  [101:0] record_masks;
    integer i, m2;
    always @(posedge link_clk)
        for (i = 0; i < 17; i = i + 1)
            record_reach[i] <= i >= bits_c;
    always @* begin
        record_masks = 102'd0;
        for (m2 = 0; m2 < 6; m2 = m2 + 1)
            for (i = m2; i < 17; i = i + 1)
                record_masks[17*m2+i] = record_reach[i-m2];
    end

    reg [6:0]   entry_count;
    reg [16:0]  unlinked_sum;
    reg [6:0]   unlinked_count;

    reg         cand_valid [0:CANDIDATES-1];
    reg [5:0]   cand_index [0:CANDIDATES-1];
    reg [10:0]  cand_distance [0:CANDIDATES-1];
    reg [10:0]  cand_du [0:CANDIDATES-1];
    reg [10:0]  cand_dv [0:CANDIDATES-1];
    reg [2:0]   cand_shift [0:CANDIDATES-1];
    reg [16:0]  cand_energy [0:CANDIDATES-1];

    integer c, e;
    always @* begin
        for (c = 0; c < RECENT; c = c + 1) begin
            cand_valid[c] = recent_valid[c];
            cand_index[c] = recent_index[c];
            // |x_u| + |x_v| as ones' complement plus the two signs, one carry chain
            cand_distance[c] = (recent_x_u[c] ^ {11{recent_x_u[c][10]}}) +
                               (recent_x_v[c] ^ {11{recent_x_v[c][10]}}) +
                               {10'd0, recent_x_u[c][10]} + {10'd0, recent_x_v[c][10]};
            cand_du[c] = recent_x_u[c];
            cand_dv[c] = recent_x_v[c];
            cand_energy[c] = recent_energy[c];
        end
        // cold state fetched by the registered one-hot, written as AND-OR
        for (c = 0; c < GROUPS; c = c + 1) begin
            cand_valid[RECENT+c] = cold_valid[c];
            cand_index[RECENT+c] = {c[2:0], cold_local[c]};
            cand_distance[RECENT+c] = cold_distance[c];
            cand_du[RECENT+c] = 11'd0;
            cand_dv[RECENT+c] = 11'd0;
            for (e = 0; e < 8; e = e + 1) begin
                cand_du[RECENT+c] = cand_du[RECENT+c] | ({11{cold_chosen[c][e]}} & du_d[8*c+e]);
                cand_dv[RECENT+c] = cand_dv[RECENT+c] | ({11{cold_chosen[c][e]}} & dv_d[8*c+e]);
            end
            cand_energy[RECENT+c] = cold_energy[c];
            cand_shift[RECENT+c] = limit_shift(cold_bits[c], bits_d);
        end
        // k - 1 of a recency entry from S, so the joined states carry none
        for (c = 0; c < RECENT; c = c + 1)
            cand_shift[c] = shift_code(cand_energy[c], record_masks);
    end

    // in the cone, and pairwise order by distance then index; equal keys go to
    // the lower position
    wire [CANDIDATES-1:0] in_cone;
    reg  [CANDIDATES-1:0] ahead [0:CANDIDATES-1];
    generate
        for (g = 0; g < CANDIDATES; g = g + 1) begin : cone
            assign in_cone[g] = record_valid && cand_valid[g] && cand_distance[g] <= cone_radius;
        end
    endgenerate

    // Cold candidates of different groups are ordered by group, so between them
    // only the distance is compared.
    always @* begin
        for (c = 0; c < CANDIDATES; c = c + 1)
            ahead[c][c] = 1'b1;
        for (c = 0; c < CANDIDATES; c = c + 1)
            for (e = c + 1; e < CANDIDATES; e = e + 1) begin
                if (c >= RECENT)
                    ahead[e][c] = cand_distance[e] < cand_distance[c];
                else
                    ahead[e][c] = {cand_distance[e], cand_index[e]} < {cand_distance[c], cand_index[c]};
                ahead[c][e] = !ahead[e][c];
            end
    end

    generate
        for (g = 0; g < CANDIDATES; g = g + 1) begin : winner
            assign wins[g] = in_cone[g] && &(ahead[g] | ~in_cone);
        end
    endgenerate

    // Joined state of every candidate against the next record: x = x + step -
    // (x >>> k) and S + E. The distance of x is formed by the next decision,
    // which keeps it out of this loop.
    reg [10:0] join_x_u [0:CANDIDATES-1];
    reg [10:0] join_x_v [0:CANDIDATES-1];
    reg [16:0] join_energy [0:CANDIDATES-1];
    reg [10:0] move_u, move_v;

    always @* begin
        for (c = 0; c < CANDIDATES; c = c + 1) begin
            move_u = ($signed(cand_du[c]) >>> 1) >>> cand_shift[c];
            move_v = ($signed(cand_dv[c]) >>> 1) >>> cand_shift[c];
            join_x_u[c] = cand_du[c] + step_u - move_u;
            join_x_v[c] = cand_dv[c] + step_v - move_v;
            join_energy[c] = cand_energy[c] + energy_d;
        end
    end

    // The counters take the previous decision one cycle late, so only one
    // flip-flop per counter waits on this decision's winner.
    wire [6:0]  entry_count_now = entry_count + {6'd0, new_open};

    wire joined = |wins;
    wire open = !joined && may_open && !entry_count_now[6];
    wire unlinked = !joined && !open && record_valid;
    wire touch = joined || open;

    reg [5:0]  pick_index;
    reg [10:0] pick_x_u, pick_x_v;
    reg [16:0] pick_energy;

    // The select is written as AND-OR on purpose: a mux here lets synthesis
    // share the per-candidate adders behind it, which puts them back in the loop.
    always @* begin
        pick_index = {6{open}} & entry_count_now[5:0];
        pick_x_u = {11{open}} & step_u;
        pick_x_v = {11{open}} & step_v;
        pick_energy = {17{open}} & {4'd0, energy_d};
        for (c = 0; c < CANDIDATES; c = c + 1) begin
            pick_index = pick_index | ({6{wins[c]}} & cand_index[c]);
            pick_x_u = pick_x_u | ({11{wins[c]}} & join_x_u[c]);
            pick_x_v = pick_x_v | ({11{wins[c]}} & join_x_v[c]);
            pick_energy = pick_energy | ({17{wins[c]}} & join_energy[c]);
        end
    end

    // The front slot's copy per group is taken from the wins directly, beside
    // the pick, because a compare behind pick_index lengthens the loop.
    reg [GROUPS-1:0] pick_here;
    reg [2:0]        pick_local [0:GROUPS-1];
    reg              take;
    integer          member, slot;
    always @* begin
        for (member = 0; member < GROUPS; member = member + 1) begin
            take = open && entry_count_now[5:3] == member;
            pick_here[member] = wins[RECENT+member] || take;
            pick_local[member] = ({3{wins[RECENT+member]}} & cold_local[member]) | ({3{take}} & entry_count_now[2:0]);
            for (slot = 0; slot < RECENT; slot = slot + 1) begin
                take = wins[slot] && recent_index[slot][5:3] == member;
                pick_here[member] = pick_here[member] || take;
                pick_local[member] = pick_local[member] | ({3{take}} & recent_index[slot][2:0]);
            end
        end
    end

    // recency entries not chosen move on to the next record
    reg [10:0] skip_x_u [0:RECENT-1];
    reg [10:0] skip_x_v [0:RECENT-1];

    always @* begin
        for (c = 0; c < RECENT; c = c + 1) begin
            skip_x_u[c] = recent_x_u[c] + step_u;
            skip_x_v[c] = recent_x_v[c] + step_v;
        end
    end

    // The list shifts every cycle: the front takes the pick, or nothing when
    // the record touched no entry, and slot r takes slot r-1 moved on by one
    // record. A slot that has just won goes invalid as it moves, since its
    // joined copy is now at the front.
    integer r;
    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            for (r = 0; r < RECENT; r = r + 1)
                recent_valid[r] <= 1'b0;
            recent_onehot[1] <= 64'd0;
            recent_onehot[2] <= 64'd0;
            front_here <= 8'd0;
        end else if (table_clear) begin
            for (r = 0; r < RECENT; r = r + 1)
                recent_valid[r] <= 1'b0;
            recent_onehot[1] <= 64'd0;
            recent_onehot[2] <= 64'd0;
            front_here <= 8'd0;
        end else begin
            recent_valid[0] <= touch;
            recent_onehot[1] <= front_onehot;
            recent_onehot[2] <= recent_onehot[1];
            front_here <= pick_here;
            for (r = 1; r < RECENT; r = r + 1)
                recent_valid[r] <= recent_valid[r-1] && !wins[r-1];
        end

    integer t;
    always @(posedge link_clk) begin
        for (t = 0; t < GROUPS; t = t + 1)
            front_local[t] <= pick_local[t];
        recent_index[0] <= pick_index;
        recent_energy[0] <= pick_energy;
        recent_x_u[0] <= pick_x_u;
        recent_x_v[0] <= pick_x_v;
        for (t = 1; t < RECENT; t = t + 1) begin
            recent_index[t] <= recent_index[t-1];
            recent_energy[t] <= recent_energy[t-1];
            recent_x_u[t] <= skip_x_u[t-1];
            recent_x_v[t] <= skip_x_v[t-1];
        end
    end

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            new_valid <= 1'b0;
            new_open <= 1'b0;
            new_unlinked <= 1'b0;
            entry_count <= 7'd0;
            unlinked_sum <= 17'd0;
            unlinked_count <= 7'd0;
        end else if (table_clear) begin
            new_valid <= 1'b0;
            new_open <= 1'b0;
            new_unlinked <= 1'b0;
            entry_count <= 7'd0;
            unlinked_sum <= 17'd0;
            unlinked_count <= 7'd0;
        end else begin
            new_valid <= touch;
            new_open <= open;
            new_unlinked <= unlinked;
            entry_count <= entry_count_now;
            if (new_unlinked) begin
                unlinked_sum <= unlinked_sum + sums_w[124:112];
                unlinked_count <= unlinked_count + 1'b1;
            end
        end

    always @(posedge link_clk) begin
        new_index <= pick_index;
        new_x_u <= pick_x_u;
        new_x_v <= pick_x_v;
        new_energy <= pick_energy;
    end

    // S of every join and opening, for the running top 16 in finalize
    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            energy_write <= 1'b0;
        else
            energy_write <= new_valid;

    always @(posedge link_clk) begin
        energy_index <= new_index;
        energy_value <= new_energy;
    end

    // ------------------------------------------------------------------
    // entry sums, two sets swapped at table_ready

    reg         active_set;
    reg         accumulate_s, open_s, em_s, last_s, forward_s;
    reg [5:0]   index_s;
    reg [111:0] sums_s;
    reg [12:0]  energy_s;
    reg [16:0]  total_s;

    // One block RAM word per entry holds S, SU, SV, SUU, SVV and EEM, the 162-bit
    // entry that finalize reads. S is written with the sums in stage s.
    (* syn_ramstyle = "block_ram" *)
    reg [161:0] sum_ram [0:127];

    reg [161:0] sum_old_s;
    reg [144:0] sum_new_hold;

    always @(posedge link_clk) begin
        sum_old_s <= sum_ram[{active_set, new_index}];
        open_s <= new_open;
        index_s <= new_index;
        sums_s <= sums_w[111:0];
        energy_s <= sums_w[124:112];
        em_s <= em_w;
        total_s <= new_energy;
        forward_s <= accumulate_s && index_s == new_index;
    end

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            accumulate_s <= 1'b0;
            last_s <= 1'b0;
        end else begin
            accumulate_s <= new_valid;
            last_s <= tag_w[1];
        end

    // moments and EEM: zero for an opening, the previous write for a join of
    // the same entry one cycle earlier
    wire [144:0] sum_base = open_s ? 145'd0 : forward_s ? sum_new_hold : sum_old_s[144:0];
    wire [144:0] sum_new = {
        sum_base[144:118] + sums_s[111:89],
        sum_base[117:91] + sums_s[88:66],
        sum_base[90:54] + sums_s[65:33],
        sum_base[53:17] + sums_s[32:0],
        sum_base[16:0] + (em_s ? energy_s : 13'd0)};

    always @(posedge link_clk) begin
        if (accumulate_s)
            sum_ram[{active_set, index_s}] <= {total_s, sum_new};
        sum_new_hold <= sum_new;
    end

    // ------------------------------------------------------------------
    // table for finalize

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            table_ready <= 1'b0;
            active_set <= 1'b0;
        end else begin
            table_ready <= last_s;
            if (last_s)
                active_set <= ~active_set;
        end

    always @(posedge link_clk)
        if (last_s) begin
            table_entry_count <= entry_count;
            table_unlinked_sum <= unlinked_sum;
            table_unlinked_count <= unlinked_count;
            table_header <= event_header;
            table_input_late <= event_late;
        end

    wire finished_set = ~active_set;
    always @(posedge link_clk)
        table_read_data <= sum_ram[{finished_set, table_read_address}];

endmodule

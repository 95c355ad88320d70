// Eye and marker candidate search, shared by the two pairs of a layer.
//
// The engine serves one pair at a time, eye requests first and the first
// pair first. An eye search steps the pair's DELAYF through 16 test points
// and follows one marker occurrence from point to point. A candidate search
// takes the next marker offset in cyclic order after the pair's current one,
// checks it one frame later and hands it to the pair.
module rx_search (
    input  wire        clk,
    input  wire        reset,
    input  wire [6:0]  frame_count,
    input  wire [6:0]  frame_next,

    input  wire [1:0]  next_request,
    input  wire [1:0]  eye_request,
    output reg  [1:0]  eye_done,

    input  wire [3:0]  first_hit,
    input  wire [3:0]  second_hit,
    input  wire [8:0]  first_offset,
    input  wire [8:0]  second_offset,
    output reg  [1:0]  adopt,
    output reg  [1:0]  stop,
    output reg  [8:0]  adopt_offset,
    output reg  [1:0]  candidate_new,

    output reg  [1:0]  delay_loadn,
    output reg  [1:0]  delay_move,
    output reg  [6:0]  first_tap,
    output reg  [6:0]  second_tap
);

    localparam [2:0] SEARCH_LIMIT = 3'd6;
    localparam [2:0] PROBE_LIMIT = 3'd3;

    localparam [3:0] S_LOAD = 4'd0, S_MOVE = 4'd1, S_SETTLE = 4'd2, S_CHECK = 4'd3,
                     S_EVALUATE = 4'd4, S_CENTER = 4'd5, S_IDLE = 4'd6, S_WAIT = 4'd7,
                     S_SCAN = 4'd8, S_VERIFY = 4'd9, S_START = 4'd10;
    localparam [1:0] POINT_SAME = 2'd0, POINT_SHIFT = 2'd1, POINT_MISS = 2'd2;

    reg [3:0] state;
    reg       select;
    reg [1:0] next_pending, eye_pending, fresh;
    reg [6:0] count;
    reg [6:0] candidate_cycle;
    reg [1:0] candidate_bit;
    reg [6:0] wait_cycle;
    reg [1:0] scan_bit;
    reg [2:0] attempts;
    reg [6:0] moves;
    reg       move_to_idle;
    reg       probe_mode, probe_valid, probe_missed, point_fresh;
    reg       check_next, seen_here;
    reg [1:0] point_result;
    reg [3:0] point;
    reg [3:0] run_start, best_start, best_last;
    reg [4:0] run_length, best_length;
    reg       run_low, run_first_gap, run_last_gap;
    reg       best_low, best_high;
    reg [6:0] search_cycle, next_cycle;
    reg [1:0] search_bit, next_bit;

    // Hits are taken through a register, so the engine runs a cycle behind
    // the pairs and is given the common counter delayed by one cycle.
    reg  [3:0] hit;
    wire [3:0] pair_hit = select ? second_hit : first_hit;
    always @(posedge clk)
        hit <= pair_hit;

    // Qualified hits and counter ends, registered beside the hits. Each is
    // used only while its select, bit or state has been stable for at least
    // a cycle: a new candidate or scan bit restarts the count, and the
    // counter flags are taken only in the state that set them.
    reg       hit_candidate, hit_shifted;
    reg       count_71, count_72, was_waiting;
    reg [3:0] above, later;
    always @(posedge clk) begin
        hit_candidate <= pair_hit[candidate_bit];
        hit_shifted <= candidate_bit == 2'd0 ? pair_hit[1] : candidate_bit == 2'd1 ? pair_hit[2] : pair_hit[3];
        count_71 <= count == 7'd70 && state == S_VERIFY;
        count_72 <= count == 7'd71 && state == S_SCAN;
        was_waiting <= state == S_WAIT;
        above <= scan_bit == 2'd0 ? 4'b1111 : scan_bit == 2'd1 ? 4'b1110 : scan_bit == 2'd2 ? 4'b1100 : 4'b1000;
        later <= candidate_bit == 2'd0 ? 4'b1110 : candidate_bit == 2'd1 ? 4'b1100 :
                 candidate_bit == 2'd2 ? 4'b1000 : 4'b0000;
    end
    wire [8:0] pair_offset = select ? second_offset : first_offset;

    // the offset after the candidate, also the probe one sample later
    wire [6:0] candidate_cycle_next = candidate_cycle == 7'd71 ? 7'd0 : candidate_cycle + 7'd1;
    wire [6:0] after_cycle = candidate_bit == 2'd3 ? candidate_cycle_next : candidate_cycle;

    // A verified candidate goes to its pair through a register, and the pair
    // starts its frame at the next marker.
    wire adopt_now = state == S_VERIFY && count_71 && hit_candidate && !probe_mode;
    always @(posedge clk or posedge reset)
        if (reset) begin
            adopt <= 2'b00;
            adopt_offset <= 9'd0;
        end else begin
            adopt <= {adopt_now && select, adopt_now && !select};
            adopt_offset <= {candidate_cycle, candidate_bit};
        end

    // compare a cycle ahead, so a target written now is seen the cycle after next
    reg at_cycle;
    always @(posedge clk)
        at_cycle <= frame_next == wait_cycle;

    // search masks: first cycle from the start bit on, last cycle below it
    wire [3:0] scan_hits = hit & (state == S_WAIT ? above : count_72 ? ~above : 4'b1111);
    wire [1:0] scan_first = scan_hits[0] ? 2'd0 : scan_hits[1] ? 2'd1 : scan_hits[2] ? 2'd2 : 2'd3;
    wire [3:0] later_hits = hit & later;
    wire [1:0] later_first = later_hits[1] ? 2'd1 : later_hits[2] ? 2'd2 : 2'd3;
    // registered, attempts and probe_mode never change in the cycle before a use
    reg        search_over;
    always @(posedge clk)
        search_over <= attempts == (probe_mode ? PROBE_LIMIT : SEARCH_LIMIT) - 3'd1;

    // a fresh probe one sample after the lost one, a cycle ahead of S_EVALUATE
    reg found_next;
    always @(posedge clk)
        found_next <= candidate_cycle == next_cycle && candidate_bit == next_bit;

    // Runs of good points. A run goes on over a single bad point while the
    // probe is held at o, and closes when the probe moves or is lost. Its
    // end is an eye edge only where the probe has crossed a bit edge, found
    // at o+1 on the next point or by the search after a lost probe. Every
    // other end is open, because missing frames, random bits and broken
    // markers also make bad points.
    wire       run_open = run_length != 5'd0;
    wire       run_goes_on = run_open && !point_fresh && point_result == POINT_SAME;
    wire       edge_below = run_open && (point_fresh ? found_next : point_result == POINT_SHIFT);
    wire       run_full = run_length[4];

    // An edge point with a bad point on its inner side may itself lie in
    // the transition and have found the marker by chance, so that edge is
    // taken at the good point beyond the bad one. A run of fewer than three
    // points, which random bits can mimic, or whose only edge would put the
    // tap past either end of the range does not count.
    wire [3:0] run_last = run_start + run_length[3:0] - 4'd1;
    wire [3:0] low_anchor = run_start + {2'b00, run_first_gap, 1'b0};
    wire [3:0] high_anchor = run_last - {2'b00, run_last_gap, 1'b0};
    wire       low_fits = low_anchor <= 4'd11;
    wire       high_fits = high_anchor >= 4'd5;

    // The run terms are registered. The run and the best run change only in
    // S_EVALUATE, and the next S_EVALUATE or S_CENTER comes cycles later.
    wire       run_long = run_length > 5'd2;
    reg        run_longer, run_counts_low, run_counts_edge;
    always @(posedge clk) begin
        run_longer <= run_length > best_length;
        run_counts_low <= run_long && run_low && low_fits;
        run_counts_edge <= run_long && (run_low || high_fits);
    end
    wire       run_better = run_longer && (run_counts_low || (edge_below && run_counts_edge));

    // The centre is worked out in three registered steps while S_CENTER
    // waits, which keeps the run compare and the adders off the state paths.
    // The open run has no known upper edge.
    wire       final_better = run_longer && (run_counts_low || run_full);
    reg  [3:0] final_start, final_last;
    reg        final_low, final_high, final_full, final_empty;
    always @(posedge clk) begin
        final_start <= final_better ? low_anchor : best_start;
        final_last <= best_last;
        final_low <= final_better ? run_low : best_low;
        final_high <= !final_better && best_high;
        final_full <= final_better && run_full;
        final_empty <= !final_better && best_length == 5'd0;
    end

    // With one edge only, the tap is 36 taps inside the good point at that
    // edge, the middle of an eye whose good points span about 1.8 ns.
    reg  [4:0] below_center, above_center;
    always @* begin
        below_center = {final_last, 1'b0} - 5'd9;
        above_center = {final_start, 1'b0} + 5'd9;
    end

    reg  [4:0] center;
    always @* begin
        if (final_full)
            center = 5'd16;
        else if (final_low && final_high)
            center = final_start + final_last;
        else if (final_low)
            center = above_center;
        else
            center = below_center;
    end

    reg [4:0] center_tap;
    reg       center_empty;
    reg [1:0] center_wait;
    always @(posedge clk) begin
        center_tap <= center;
        center_empty <= final_empty;
    end

    wire [1:0] check_result = hit_candidate ? POINT_SAME : hit_shifted ? POINT_SHIFT : POINT_MISS;

    // taps of both pairs, only the served one moves
    wire [6:0] tap = select ? second_tap : first_tap;
    reg        tap_clear, tap_step;
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            first_tap <= 7'd0;
            second_tap <= 7'd0;
        end else if (tap_clear || tap_step) begin
            if (select)
                second_tap <= tap_clear ? 7'd0 : tap + 7'd1;
            else
                first_tap <= tap_clear ? 7'd0 : tap + 7'd1;
        end
    end

    reg loadn, move;
    always @* begin
        delay_loadn = 2'b11;
        delay_move = 2'b00;
        delay_loadn[select] = loadn;
        delay_move[select] = move;
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= S_IDLE;
            select <= 1'b0;
            next_pending <= 2'b00;
            eye_pending <= 2'b11;
            eye_done <= 2'b00;
            fresh <= 2'b11;
            stop <= 2'b00;
            count <= 7'd0;
            candidate_cycle <= 7'd0;
            candidate_bit <= 2'd0;
            wait_cycle <= 7'd0;
            scan_bit <= 2'd0;
            attempts <= 3'd0;
            moves <= 7'd0;
            move_to_idle <= 1'b0;
            center_wait <= 2'd0;
            probe_mode <= 1'b1;
            probe_valid <= 1'b0;
            probe_missed <= 1'b0;
            point_fresh <= 1'b0;
            check_next <= 1'b0;
            seen_here <= 1'b0;
            point_result <= POINT_MISS;
            point <= 4'd0;
            run_start <= 4'd0;
            run_length <= 5'd0;
            best_start <= 4'd0;
            best_length <= 5'd0;
            run_low <= 1'b0;
            run_first_gap <= 1'b0;
            run_last_gap <= 1'b0;
            best_last <= 4'd0;
            best_low <= 1'b0;
            best_high <= 1'b0;
            search_cycle <= 7'd0;
            search_bit <= 2'd0;
            next_cycle <= 7'd0;
            next_bit <= 2'd0;
            loadn <= 1'b1;
            move <= 1'b0;
            tap_clear <= 1'b0;
            tap_step <= 1'b0;
            candidate_new <= 2'b00;
        end else begin
            candidate_new <= adopt;
            stop <= 2'b00;
            loadn <= 1'b1;
            tap_clear <= 1'b0;
            tap_step <= 1'b0;
            center_wait <= 2'd0;
            count <= count + 7'd1;

            // requests wait here until served, an eye request drops the eye at once
            next_pending <= next_pending | next_request;
            eye_pending <= eye_pending | eye_request;
            eye_done <= eye_done & ~eye_request;
            stop <= eye_request;

            case (state)
                // serve eye requests first, then candidate searches
                S_IDLE: begin
                    if (|eye_pending) begin
                        select <= !eye_pending[0];
                        eye_pending[!eye_pending[0]] <= 1'b0;
                        state <= S_LOAD;
                    end else if (|next_pending) begin
                        select <= !next_pending[0];
                        next_pending[!next_pending[0]] <= 1'b0;
                        stop[!next_pending[0]] <= 1'b1;
                        probe_mode <= 1'b0;
                        attempts <= 3'd0;
                        state <= S_START;
                    end
                end

                // search from the offset after the pair's candidate, from
                // offset 0 after an eye search
                S_START: begin
                    if (fresh[select]) begin
                        candidate_cycle <= 7'd71;
                        candidate_bit <= 2'd3;
                        wait_cycle <= 7'd0;
                        scan_bit <= 2'd0;
                    end else begin
                        candidate_cycle <= pair_offset[8:2];
                        candidate_bit <= pair_offset[1:0];
                        wait_cycle <= pair_offset[1:0] == 2'd3 ? (pair_offset[8:2] == 7'd71 ? 7'd0 : pair_offset[8:2] + 7'd1)
                                                               : pair_offset[8:2];
                        scan_bit <= pair_offset[1:0] + 2'd1;
                    end
                    count <= 7'd0;
                    state <= S_WAIT;
                end

                // tap 0, fresh eye search
                S_LOAD: begin
                    loadn <= 1'b0;
                    tap_clear <= 1'b1;
                    point <= 4'd0;
                    probe_mode <= 1'b1;
                    probe_valid <= 1'b0;
                    probe_missed <= 1'b0;
                    run_length <= 5'd0;
                    best_length <= 5'd0;
                    best_start <= 4'd0;
                    search_cycle <= 7'd0;
                    search_bit <= 2'd0;
                    count <= 7'd0;
                    state <= S_SETTLE;
                end

                // one tap up per two cycles, taken on the falling edge of MOVE
                S_MOVE: begin
                    move <= !move && moves != 7'd0;
                    if (move) begin
                        moves <= moves - 7'd1;
                        tap_step <= 1'b1;
                    end
                    if (!move && moves == 7'd0) begin
                        count <= 7'd0;
                        state <= move_to_idle ? S_IDLE : S_SETTLE;
                        if (move_to_idle) begin
                            eye_done[select] <= !eye_request[select];
                            fresh[select] <= 1'b1;
                            probe_mode <= 1'b0;
                        end
                    end
                end

                // A fresh probe is searched from offset 0, or from the lost
                // probe's offset, so that it is found again there or one
                // sample later before any other marker.
                S_SETTLE: begin
                    wait_cycle <= candidate_cycle;
                    check_next <= 1'b0;
                    point_fresh <= !probe_valid;
                    if (count == 7'd7) begin
                        if (probe_valid)
                            state <= S_CHECK;
                        else begin
                            attempts <= 3'd0;
                            candidate_cycle <= 7'd71;
                            candidate_bit <= 2'd3;
                            wait_cycle <= search_cycle;
                            scan_bit <= search_bit;
                            count <= 7'd0;
                            state <= S_WAIT;
                        end
                    end
                end

                // probe at o and o+1 during one frame
                S_CHECK: begin
                    if (check_next) begin
                        point_result <= seen_here ? POINT_SAME : hit[0] ? POINT_SHIFT : POINT_MISS;
                        state <= S_EVALUATE;
                    end else if (at_cycle) begin
                        seen_here <= hit[3];
                        check_next <= candidate_bit == 2'd3;
                        point_result <= check_result;
                        if (candidate_bit != 2'd3)
                            state <= S_EVALUATE;
                    end
                end

                S_EVALUATE: begin
                    if (point_result == POINT_SHIFT) begin
                        candidate_cycle <= after_cycle;
                        candidate_bit <= candidate_bit + 2'd1;
                    end
                    if (point_result == POINT_MISS) begin
                        probe_missed <= 1'b1;
                        if (probe_missed && !point_fresh) begin
                            probe_valid <= 1'b0;
                            search_cycle <= candidate_cycle;
                            search_bit <= candidate_bit;
                            next_cycle <= after_cycle;
                            next_bit <= candidate_bit + 2'd1;
                        end
                    end else begin
                        probe_missed <= 1'b0;
                        if (run_goes_on) begin
                            run_length <= run_length + {3'd0, probe_missed, !probe_missed};
                            run_last_gap <= probe_missed;
                            if (run_length == 5'd1)
                                run_first_gap <= probe_missed;
                        end else begin
                            if (run_better) begin
                                best_start <= low_anchor;
                                best_last <= high_anchor;
                                best_length <= run_length;
                                best_low <= run_low;
                                best_high <= edge_below;
                            end
                            run_start <= point;
                            run_length <= 5'd1;
                            run_low <= edge_below;
                            run_first_gap <= 1'b0;
                            run_last_gap <= 1'b0;
                        end
                    end
                    point <= point + 4'd1;
                    moves <= 7'd8;
                    move_to_idle <= 1'b0;
                    state <= point == 4'd15 ? S_CENTER : S_MOVE;
                end

                // from tap 0 to the middle of the best run
                S_CENTER: begin
                    center_wait <= center_wait + 2'd1;
                    if (center_wait == 2'd3) begin
                        loadn <= 1'b0;
                        tap_clear <= 1'b1;
                        moves <= {center_tap, 2'b00};
                        move_to_idle <= 1'b1;
                        state <= center_empty ? S_LOAD : S_MOVE;
                    end
                end

                // first cycle of the search frame
                S_WAIT: begin
                    if (was_waiting && at_cycle) begin
                        count <= 7'd1;
                        state <= S_SCAN;
                        if (|scan_hits) begin
                            candidate_cycle <= frame_count;
                            candidate_bit <= scan_first;
                            count <= 7'd0;
                            state <= S_VERIFY;
                        end
                    end
                end

                S_SCAN: begin
                    if (|scan_hits) begin
                        candidate_cycle <= frame_count;
                        candidate_bit <= scan_first;
                        count <= 7'd0;
                        state <= S_VERIFY;
                    end else if (count_72) begin
                        attempts <= attempts + 3'd1;
                        count <= 7'd0;
                        state <= S_WAIT;
                        if (search_over) begin
                            point_result <= POINT_MISS;
                            state <= probe_mode ? S_EVALUATE : S_LOAD;
                            if (!probe_mode)
                                eye_done[select] <= 1'b0;
                        end
                    end
                end

                // same offset one frame later
                S_VERIFY: begin
                    if (count_71) begin
                        if (hit_candidate) begin
                            if (probe_mode) begin
                                probe_valid <= 1'b1;
                                point_result <= POINT_SAME;
                                state <= S_EVALUATE;
                            end else begin
                                fresh[select] <= 1'b0;
                                state <= S_IDLE;
                            end
                        end else begin
                            // on from the failed offset, in its own cycle if bits are left
                            attempts <= attempts + 3'd1;
                            scan_bit <= candidate_bit + 2'd1;
                            count <= candidate_bit == 2'd3 ? 7'd0 : 7'd1;
                            state <= S_SCAN;
                            if (|later_hits) begin
                                candidate_bit <= later_first;
                                count <= 7'd0;
                                state <= S_VERIFY;
                            end
                            if (search_over) begin
                                point_result <= POINT_MISS;
                                state <= probe_mode ? S_EVALUATE : S_LOAD;
                                if (!probe_mode)
                                    eye_done[select] <= 1'b0;
                            end
                        end
                    end
                end

                default: state <= S_IDLE;
            endcase

            // an eye request for the pair being served restarts its eye search
            if (eye_request[select] && state != S_IDLE) begin
                eye_pending[select] <= 1'b0;
                state <= S_LOAD;
            end

        end
    end

endmodule

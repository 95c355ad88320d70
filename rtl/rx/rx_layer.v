// One layer: candidate combination search, lock, verdict and event buffer writes.
//
// The layer holds the candidate of its first pair while the second pair steps
// through all of its candidates, then steps the first pair, so every
// combination is tried in each round. After a relock the failed combination
// is the last of its round. Every word of an event, cells and verdict, goes
// into the block of the write pointer, which steps when the verdict is
// written and crosses to core_clk in Gray code.
module rx_layer (
    input  wire        clk,
    input  wire        reset,
    input  wire        config_reset,
    input  wire [4:0]  counter_phase,

    // first pair
    input  wire        first_eye_done,
    input  wire        first_candidate_new,
    input  wire        first_adopt,
    input  wire [8:0]  first_offset,
    input  wire        first_frame_end,
    input  wire        first_marker,
    input  wire [15:0] first_crc,
    input  wire        first_cell_valid,
    input  wire [3:0]  first_cell_index,
    input  wire [19:0] first_cell_raw,
    input  wire [7:0]  first_tail,
    output reg         first_next,
    output reg         first_eye,

    // second pair
    input  wire        second_eye_done,
    input  wire        second_candidate_new,
    input  wire        second_adopt,
    input  wire [8:0]  second_offset,
    input  wire [8:0]  adopt_offset,
    input  wire        second_frame_end,
    input  wire        second_marker,
    input  wire [15:0] second_crc,
    input  wire        second_cell_valid,
    input  wire [3:0]  second_cell_index,
    input  wire [19:0] second_cell_raw,
    output reg         second_next,
    output reg         second_eye,

    output reg         locked,
    output reg         frame_done,

    output reg         ram_write,
    output reg  [9:0]  ram_address,
    output reg  [17:0] ram_data,
    output reg  [3:0]  pointer_gray,

    output wire [31:0] first_alignment_errors,
    output wire [31:0] second_alignment_errors,
    output wire [31:0] crc_errors,
    output wire [31:0] relocks
);

    localparam [1:0] SKEW_LIMIT = 2'd3;
    localparam [1:0] LOCK_EVENTS = 2'd3;
    localparam [1:0] FAIL_EVENTS = 2'd3;

    // Event completion: both frame ends within SKEW_LIMIT cycles. A pair
    // holds its marker check and final CRC until its next boundary, so both
    // are still valid at completion.
    reg        first_ended, second_ended;
    reg [1:0]  skew_count;

    wire first_done = first_ended || first_frame_end;
    wire second_done = second_ended || second_frame_end;
    wire complete = first_done && second_done;
    wire timeout = (first_ended ^ second_ended) && !complete && skew_count == SKEW_LIMIT;
    wire crc_good = first_crc == second_crc;
    wire event_good = complete && first_marker && second_marker && crc_good;
    wire event_seen = complete || timeout;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            first_ended <= 1'b0;
            second_ended <= 1'b0;
            skew_count <= 2'd0;
        end else if (event_seen) begin
            first_ended <= 1'b0;
            second_ended <= 1'b0;
            skew_count <= 2'd0;
        end else begin
            first_ended <= first_done;
            second_ended <= second_done;
            skew_count <= (first_done || second_done) ? skew_count + 2'd1 : 2'd0;
        end
    end

    // Write pointer, configuration init only, so a reset never makes the
    // pointer seen on core_clk jump. It is also the block being written, so
    // a reset that cuts an event before its verdict leaves the pointer on
    // that block and the next event overwrites it.
    reg [3:0] pointer = 4'd0;
    initial pointer_gray = 4'd0;

    // Pending writes. A pair holds its cell until its next one, at least four
    // cycles, which is longer than any wait here.
    reg        first_pending, second_pending, middle_pending, verdict_pending;
    reg [8:0]  middle_low;
    reg [16:0] middle_data;
    reg [3:0]  verdict_data;
    reg        verdict_written;

    // cell 0 has shift 0
    always @(posedge clk) begin
        if (second_cell_valid && second_cell_index == 4'd0)
            middle_low <= second_cell_raw[11:3];
        if (first_frame_end)
            middle_data <= {first_tail, middle_low};
        if (complete)
            verdict_data <= {locked, first_marker, second_marker, crc_good};
    end

    // cell of the pair being written, aligned by its shift of -index modulo 4
    wire [19:0] cell_raw = first_pending ? first_cell_raw : second_cell_raw;
    wire [1:0]  cell_phase = first_pending ? first_cell_index[1:0] : second_cell_index[1:0];
    wire [1:0]  cell_shift = {cell_phase[1] ^ cell_phase[0], cell_phase[0]};
    reg  [16:0] cell_aligned;
    always @* begin
        case (cell_shift)
            2'd1: cell_aligned = cell_raw[16:0];
            2'd2: cell_aligned = cell_raw[17:1];
            2'd3: cell_aligned = cell_raw[18:2];
            default: cell_aligned = cell_raw[19:3];
        endcase
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            first_pending <= 1'b0;
            second_pending <= 1'b0;
            middle_pending <= 1'b0;
            verdict_pending <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= 10'd0;
            ram_data <= 18'd0;
            frame_done <= 1'b0;
            verdict_written <= 1'b0;
        end else begin
            frame_done <= event_good && locked;
            verdict_written <= 1'b0;
            ram_write <= 1'b1;

            // One write per cycle, first pair first. The next event's first
            // cell is set up at least a cycle after the pointer has stepped
            // (slot 0 ends in payload word 4), so every cell goes to the block
            // that its own verdict closes.
            if (first_pending) begin
                ram_address <= {pointer, 2'b00, first_cell_index};
                ram_data <= {1'b0, cell_aligned};
            end else if (second_pending) begin
                ram_address <= {pointer, 2'b01, second_cell_index};
                ram_data <= {1'b0, cell_aligned};
            end else if (middle_pending) begin
                ram_address <= {pointer, 6'd16};
                ram_data <= {1'b0, middle_data};
            end else if (verdict_pending) begin
                ram_address <= {pointer, 6'd32};
                ram_data <= {14'd0, verdict_data};
                verdict_written <= 1'b1;
            end else
                ram_write <= 1'b0;

            first_pending <= first_cell_valid;
            second_pending <= (second_cell_valid && second_cell_index != 4'd0) || (second_pending && first_pending);
            middle_pending <= first_frame_end || (middle_pending && (first_pending || second_pending));
            verdict_pending <= complete || (verdict_pending && (first_pending || second_pending || middle_pending));
        end
    end

    // The pointer steps on the edge that writes the verdict word, and a
    // reset clears ram_write and verdict_written together.
    always @(posedge clk) begin
        if (verdict_written) begin
            pointer <= pointer + 4'd1;
            pointer_gray <= (pointer + 4'd1) ^ ((pointer + 4'd1) >> 1);
        end
    end

    // Combination search and lock
    localparam [1:0] L_WAIT = 2'd0, L_GET = 2'd1, L_TRIAL = 2'd2, L_LOCKED = 2'd3;

    reg [1:0] state;
    reg       first_waiting, second_waiting;
    reg       first_new_round, second_new_round;
    reg [8:0] first_round, second_round;
    reg       start_untried;
    reg [1:0] skip_events;
    reg [1:0] event_count;
    reg       trial_bad;
    reg       verdict_seen, verdict_good;
    reg       first_adopted, second_adopted;
    reg       first_round_over, second_round_over;
    wire      relock = state == L_LOCKED && verdict_seen && !verdict_good && event_count == FAIL_EVENTS - 2'd1;

    // A round ends when a search reaches or passes its first offset, which
    // then lies in the cyclic range (from, to] of the search. Landing on it
    // is not enough, because that candidate may be gone (a false marker of a
    // calibration payload) and no search would return to it.
    //
    // The compares are written out bit by bit so that they map to LUTs.
    // As carry chains the six of them cost 24 CCU2C per layer.
    function above;
        input [8:0] a, b;
        integer i;
        begin
            above = 1'b0;
            for (i = 0; i < 9; i = i + 1)
                above = (a[i] && !b[i]) || (a[i] == b[i] && above);
        end
    endfunction

    function passed;
        input [8:0] from, to, round;
        begin
            passed = above(to, from) ? above(round, from) && !above(round, to)
                                     : above(round, from) || !above(round, to);
        end
    endfunction

    // The event verdict, a new candidate and the round test are taken a
    // cycle late through registers, to keep the CRC and offset compares off
    // the paths into the state machine.
    //
    // The round test compares the pair's offset, which is the start of its
    // search until the adoption, with the engine's adopt_offset, which holds
    // the new candidate for at least 70 cycles before it. The result is held
    // from the adoption until it is used, the cycle after candidate_new.
    always @(posedge clk or posedge reset) begin
        if (reset) begin
            verdict_seen <= 1'b0;
            verdict_good <= 1'b0;
            first_adopted <= 1'b0;
            second_adopted <= 1'b0;
            first_round_over <= 1'b0;
            second_round_over <= 1'b0;
        end else begin
            verdict_seen <= event_seen;
            verdict_good <= event_good;
            first_adopted <= first_candidate_new;
            second_adopted <= second_candidate_new;
            if (!(first_adopt || first_candidate_new))
                first_round_over <= passed(first_offset, adopt_offset, first_round);
            if (!(second_adopt || second_candidate_new))
                second_round_over <= passed(second_offset, adopt_offset, second_round);
        end
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= L_WAIT;
            first_waiting <= 1'b0;
            second_waiting <= 1'b0;
            first_new_round <= 1'b1;
            second_new_round <= 1'b1;
            first_round <= 9'd0;
            second_round <= 9'd0;
            start_untried <= 1'b0;
            skip_events <= 2'd2;
            event_count <= 2'd0;
            trial_bad <= 1'b0;
            first_next <= 1'b0;
            second_next <= 1'b0;
            first_eye <= 1'b0;
            second_eye <= 1'b0;
            locked <= 1'b0;
        end else begin
            first_next <= 1'b0;
            second_next <= 1'b0;
            first_eye <= 1'b0;
            second_eye <= 1'b0;

            if (state != L_WAIT && !(first_eye_done && second_eye_done)) begin
                state <= L_WAIT;
                locked <= 1'b0;
            end else case (state)
                L_WAIT: begin
                    locked <= 1'b0;
                    start_untried <= 1'b0;
                    if (first_eye_done && second_eye_done && !first_eye && !second_eye) begin
                        first_next <= 1'b1;
                        second_next <= 1'b1;
                        first_waiting <= 1'b1;
                        second_waiting <= 1'b1;
                        first_new_round <= 1'b1;
                        second_new_round <= 1'b1;
                        state <= L_GET;
                    end
                end

                L_GET: begin
                    if (first_adopted) begin
                        first_waiting <= 1'b0;
                        first_new_round <= 1'b0;
                        if (first_new_round)
                            first_round <= first_offset;
                        else if (first_round_over) begin
                            // every combination tried, search the eyes again,
                            // after a relock first the combination that failed
                            start_untried <= 1'b0;
                            if (!start_untried) begin
                                first_eye <= 1'b1;
                                second_eye <= 1'b1;
                                state <= L_WAIT;
                            end
                        end
                    end
                    if (second_adopted) begin
                        second_waiting <= 1'b0;
                        second_new_round <= 1'b0;
                        if (second_new_round)
                            second_round <= second_offset;
                        else if (second_round_over) begin
                            // round of the second pair complete, step the first
                            first_next <= 1'b1;
                            second_next <= 1'b1;
                            first_waiting <= 1'b1;
                            second_waiting <= 1'b1;
                            second_new_round <= 1'b1;
                        end
                    end
                    if (!first_waiting && !second_waiting && !first_adopted && !second_adopted) begin
                        skip_events <= 2'd2;
                        event_count <= 2'd0;
                        trial_bad <= 1'b0;
                        state <= L_TRIAL;
                    end
                end

                // A single bad event is forgiven, so one broken frame of the
                // front end does not cost a round and a pair of eye searches.
                L_TRIAL: begin
                    if (verdict_seen) begin
                        if (skip_events != 2'd0)
                            skip_events <= skip_events - 2'd1;
                        else if (verdict_good) begin
                            event_count <= event_count + 2'd1;
                            if (event_count == LOCK_EVENTS - 2'd1) begin
                                event_count <= 2'd0;
                                locked <= 1'b1;
                                state <= L_LOCKED;
                            end
                        end else if (!trial_bad)
                            trial_bad <= 1'b1;
                        else begin
                            second_next <= 1'b1;
                            second_waiting <= 1'b1;
                            state <= L_GET;
                        end
                    end
                end

                L_LOCKED: begin
                    if (verdict_seen) begin
                        event_count <= verdict_good ? 2'd0 : event_count + 2'd1;
                        if (relock) begin
                            locked <= 1'b0;
                            first_round <= first_offset;
                            second_round <= second_offset;
                            first_new_round <= 1'b0;
                            second_new_round <= 1'b0;
                            start_untried <= 1'b1;
                            second_next <= 1'b1;
                            second_waiting <= 1'b1;
                            state <= L_GET;
                        end
                    end
                end
            endcase
        end
    end

    // Error counters, cleared by the board reset only. The turn start is
    // registered here, so the shared phase counter drives one load per layer.
    reg counter_start = 1'b0;
    always @(posedge clk)
        counter_start <= counter_phase == 5'd31;

    wire counting = !reset && locked;
    rx_counter first_alignment (
        .clk(clk), .reset(config_reset), .start(counter_start),
        .increment(counting && (timeout || (complete && !first_marker))),
        .value(first_alignment_errors)
    );
    rx_counter second_alignment (
        .clk(clk), .reset(config_reset), .start(counter_start),
        .increment(counting && (timeout || (complete && !second_marker))),
        .value(second_alignment_errors)
    );
    rx_counter crc_failures (
        .clk(clk), .reset(config_reset), .start(counter_start),
        .increment(counting && complete && first_marker && second_marker && !crc_good),
        .value(crc_errors)
    );
    rx_counter relock_count (
        .clk(clk), .reset(config_reset), .start(counter_start),
        .increment(!reset && relock),
        .value(relocks)
    );

endmodule

// Event phase, phase cases and event-start strobes for every domain.
// The bx_clk domain counts crossings modulo 24 and sends the event edge to the
// other domains as two markers launched from both edges of bx_shift_clk, away
// from every sampling edge. Each domain places its strobe from the capture of
// the marker and measures its phase case from the marker spacing. The phase
// itself is taken from the layer frames of an event, at the cycle in which
// most layers have completed, measured in rx_sclk cycles. The chosen
// distance is held across every reset and is taken again when the arrival
// moves against the bunch clock while the phase is acquired, when more
// layers deliver than when it was taken, or when most layers have moved to
// other frames before a bx reset. Only a whole group, with as many
// layers as the last one that set it, takes an edge.
module timing_unit #(
    parameter integer TX_START = 0,
    parameter integer CORE_START = 0,
    parameter integer LINK_START = 0,
    parameter integer GUARD_RX = 3,
    parameter integer ARRIVAL_RX = 78,
    parameter integer OUTPUT_BX = 0
) (
    input  wire        bx_clk,
    input  wire        bx_reset,
    input  wire        bx_shift_clk,
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        link_clk,
    input  wire        link_reset,
    input  wire        tx_sclk,
    input  wire        tx_reset,
    input  wire        rx_sclk,
    input  wire        rx_reset,
    input  wire [13:0] layer_frame_done,
    input  wire        bx_clock_present,
    output wire        core_event_start,
    output wire        link_event_start,
    output wire        tx_event_start,
    output reg  [23:0] event_number,
    output reg         tx_enable,
    output reg         phase_acquired,
    output wire [3:0]  phase_case,
    output reg  [7:0]  latency_bx
);

    // ------------------------------------------------------------------
    // bx_clk domain
    // ------------------------------------------------------------------

    (* async_reg = "true" *) reg [1:0] present_bx = 2'b00;
    always @(posedge bx_clk)
        present_bx <= {present_bx[0], bx_clock_present};

    reg [4:0] bx_phase;
    reg       event_pre;
    reg       shift_apply;
    reg [4:0] shift_crossings;

    wire [5:0] phase_shifted = {1'b0, bx_phase} + 6'd25 - {1'b0, shift_crossings};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] phase_wrapped = phase_shifted >= 6'd24 ? phase_shifted - 6'd24 : phase_shifted;
    wire [4:0] phase_next = shift_apply ? phase_wrapped[4:0]
                          : (bx_phase == 5'd23) ? 5'd0 : bx_phase + 1'b1;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge bx_clk or posedge bx_reset)
        if (bx_reset) begin
            bx_phase <= 5'd0;
            event_pre <= 1'b0;
        end else begin
            bx_phase <= phase_next;
            event_pre <= phase_next == 5'd23;
        end

    // markers
    reg mark_fall = 1'b0;
    reg mark_rise = 1'b0;
    always @(negedge bx_shift_clk)
        mark_fall <= event_pre;
    always @(posedge bx_shift_clk)
        mark_rise <= mark_fall;

    // stored distance, kept through every reset
    reg       held_valid = 1'b0;
    reg [6:0] held_distance = 7'd0;
    reg [3:0] held_group = 4'd0;
    reg [13:0] held_layers = 14'd0;
    reg        held_toggle = 1'b0;

    // measurement handshake
    reg        measure_request;
    wire       measure_ack;
    wire [6:0] measure_count;
    wire [3:0] measure_group;
    wire [3:0] measure_after;
    wire [3:0] measure_moved;
    wire       measure_compact;
    wire [13:0] measure_layers;
    wire       measure_matched;
    wire       measure_own_matched;
    (* async_reg = "true" *) reg [1:0] ack_bx = 2'b00;
    always @(posedge bx_clk)
        ack_bx <= {ack_bx[0], measure_ack};

    // The edge choice divides by three with repeated subtraction, which
    // takes at most 45 cycles and keeps the bx_clk logic short. The
    // measurements go on while the phase is acquired. Two in a row that do
    // not confirm, each in a group larger than half of the confirmed group,
    // end the acquisition, so a falsely locked layer left alone while the
    // others relock is no move.
    // A confirmation lowers the confirmed group by one layer when its group
    // is compact, so layers that fail for good one at a time are followed
    // down, while a group with outlying false layers, or the first few
    // layers back after a stop, keep it up. After 256 slots without a
    // shrink any measurement lowers it to its group at once.
    localparam [2:0] SETTLE = 3'd0, ASK = 3'd1, DIVIDE = 3'd2, DECIDE = 3'd3, SHIFT = 3'd5;
    reg [2:0] state;
    reg [6:0] settle_count;
    reg [6:0] count_bx;
    reg [3:0] group_bx;
    reg [3:0] after_bx;
    reg [3:0] moved_bx;
    reg       compact_bx;
    reg [13:0] layers_bx;
    reg       matched_bx;
    reg       own_matched_bx;
    reg [3:0] confirmed_group;
    reg [3:0] edge_group;
    reg [7:0] remainder;
    reg [5:0] quotient;
    reg       fresh;
    reg       moved_once;
    reg       store_distance;
    reg       take_group;
    reg       regroup;
    reg       edge_known;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] edge_distance = {quotient, 1'b0} + {2'b00, quotient} - {1'b0, count_bx} - 8'd3;
    wire [5:0] edge_wrapped = quotient >= 6'd48 ? quotient - 6'd48
                            : quotient >= 6'd24 ? quotient - 6'd24 : quotient;
    /* verilator lint_on UNUSEDSIGNAL */

    // arrival within four cycles of the next event edge's place, which is
    // the candidate next to it on either side
    wire in_reach = edge_wrapped == 6'd0 || edge_wrapped == 6'd1 || edge_wrapped == 6'd23;

    // Only a whole group, both groups of a measurement at least as large as
    // the group the edge was last taken from, takes an edge. While the phase
    // is acquired, a group larger than the one it was acquired with, or one
    // in which most layers have moved from their own places, must find the
    // arrival within one cycle of its place, and any other part confirms
    // with the wide reach. A whole group larger than the one the distance
    // came from that finds the arrival farther away from an edge placed
    // since the last bx reset takes the distance afresh. Before any edge
    // is placed after a bx reset or a loss of the bunch clock, such a group
    // or one in which most layers have moved takes it afresh at once. Once
    // the groups have not shrunk for 256 slots, the layers that deliver
    // become the whole group.
    reg  [3:0] whole_group = 4'd0;
    reg  [3:0] least_group = 4'd0;
    reg  [8:0] whole_age = 9'd0;
    wire [3:0] smaller = after_bx < group_bx ? after_bx : group_bx;
    wire       settled = whole_age[8] && smaller >= least_group;
    wire       whole = smaller >= whole_group || (!phase_acquired && settled);
    wire       grown = held_valid && whole && after_bx > held_group;
    // Half of the group is enough from three moved layers up, so that one
    // of two layers left does not lead.
    wire [4:0] moved_twice = {moved_bx, 1'b0};
    wire       moved_most = moved_twice > {1'b0, after_bx}
                         || (moved_twice == {1'b0, after_bx} && moved_bx >= 4'd3);
    wire       tight = smaller > edge_group || moved_most;
    wire       confirms = !phase_acquired || tight ? edge_wrapped == 6'd0 : in_reach;

    // A group whose layers lie apart counts only when at least half of the
    // whole group, and two layers or more, have moved, so layers that come
    // back at false frames beside the true ones do not end the acquisition.
    wire       group_counts = {group_bx, 1'b0} > {1'b0, confirmed_group}
                           && (compact_bx || ({moved_bx, 1'b0} >= {1'b0, whole_group} && moved_bx >= 4'd2));

    always @(posedge bx_clk or posedge bx_reset)
        if (bx_reset) begin
            state <= SETTLE;
            settle_count <= 7'd64;
            measure_request <= 1'b0;
            phase_acquired <= 1'b0;
            shift_apply <= 1'b0;
            shift_crossings <= 5'd0;
            count_bx <= 7'd0;
            group_bx <= 4'd0;
            after_bx <= 4'd0;
            moved_bx <= 4'd0;
            compact_bx <= 1'b0;
            layers_bx <= 14'd0;
            matched_bx <= 1'b0;
            own_matched_bx <= 1'b0;
            confirmed_group <= 4'd0;
            edge_group <= 4'd0;
            remainder <= 8'd0;
            quotient <= 6'd0;
            fresh <= 1'b0;
            moved_once <= 1'b0;
            store_distance <= 1'b0;
            take_group <= 1'b0;
            regroup <= 1'b0;
            edge_known <= 1'b0;
        end else begin
            shift_apply <= 1'b0;
            store_distance <= 1'b0;
            take_group <= 1'b0;
            regroup <= 1'b0;
            if (!present_bx[1]) begin
                state <= SETTLE;
                settle_count <= 7'd64;
                measure_request <= 1'b0;
                phase_acquired <= 1'b0;
                moved_once <= 1'b0;
                edge_known <= 1'b0;
            end else case (state)
                SETTLE: begin
                    if (settle_count != 0)
                        settle_count <= settle_count - 1'b1;
                    else if (!ack_bx[1]) begin
                        measure_request <= 1'b1;
                        state <= ASK;
                    end
                end
                ASK: begin
                    if (ack_bx[1]) begin
                        measure_request <= 1'b0;
                        count_bx <= measure_count;
                        group_bx <= measure_group;
                        after_bx <= measure_after;
                        moved_bx <= measure_moved;
                        compact_bx <= measure_compact;
                        layers_bx <= measure_layers;
                        matched_bx <= measure_matched;
                        own_matched_bx <= measure_own_matched;
                        remainder <= held_valid ? {1'b0, measure_count} + {1'b0, held_distance} + 8'd4
                                                : {1'b0, measure_count} + GUARD_RX[7:0] + 8'd5;
                        quotient <= 6'd0;
                        fresh <= !held_valid;
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (remainder >= 8'd3) begin
                        remainder <= remainder - 8'd3;
                        quotient <= quotient + 1'b1;
                    end else
                        state <= DECIDE;
                end
                DECIDE: begin
                    take_group <= phase_acquired ? (whole && confirms) || settled : whole;
                    if (phase_acquired && settled && group_bx < confirmed_group)
                        confirmed_group <= group_bx;
                    if (!fresh && !phase_acquired && !whole) begin
                        settle_count <= 7'd0;
                        state <= SETTLE;
                    end else if (!fresh && (edge_known ? grown && edge_wrapped != 6'd0 : !matched_bx || moved_most)) begin
                        // More layers deliver than when the distance was
                        // taken, so it is taken afresh from them. After a
                        // bx reset or a loss of the bunch clock there is no
                        // edge to compare with. The distance is then kept
                        // only when the layers that stored it arrive within
                        // one cycle of the group and most layers have not
                        // moved, because a move by two cycles cannot be
                        // told from drift by one against the bunch clock.
                        remainder <= {1'b0, count_bx} + GUARD_RX[7:0] + 8'd5;
                        quotient <= 6'd0;
                        fresh <= 1'b1;
                        state <= DIVIDE;
                    end else if (!fresh && confirms) begin
                        if (!phase_acquired || group_bx >= confirmed_group || settled
                                || (compact_bx && group_bx + 4'd1 == confirmed_group))
                            confirmed_group <= group_bx;
                        if (!phase_acquired || smaller > edge_group)
                            edge_group <= smaller;
                        regroup <= grown;
                        edge_known <= 1'b1;
                        phase_acquired <= 1'b1;
                        moved_once <= 1'b0;
                        settle_count <= 7'd0;
                        state <= SETTLE;
                    end else if (fresh && phase_acquired && edge_wrapped == 6'd0) begin
                        store_distance <= 1'b1;
                        take_group <= 1'b1;
                        edge_group <= smaller;
                        settle_count <= 7'd0;
                        state <= SETTLE;
                    end else if (!fresh && phase_acquired && (!moved_once || !group_counts)) begin
                        if (group_counts)
                            moved_once <= 1'b1;
                        settle_count <= 7'd0;
                        state <= SETTLE;
                    end else if (phase_acquired && bx_phase > 5'd20) begin
                        // The acquisition ends four crossings or more before
                        // an event edge, so that the link domain sees the
                        // count stop before the strobe of that edge.
                        state <= DECIDE;
                    end else if (!fresh && phase_acquired && edge_distance[6:0] != held_distance) begin
                        // The arrival has moved against the bunch clock, not
                        // only the count, so the distance is taken afresh.
                        phase_acquired <= 1'b0;
                        moved_once <= 1'b0;
                        remainder <= {1'b0, count_bx} + GUARD_RX[7:0] + 8'd5;
                        quotient <= 6'd0;
                        fresh <= 1'b1;
                        state <= DIVIDE;
                    end else begin
                        phase_acquired <= 1'b0;
                        moved_once <= 1'b0;
                        store_distance <= fresh;
                        take_group <= fresh || phase_acquired || whole;
                        shift_crossings <= edge_wrapped[4:0];
                        state <= SHIFT;
                    end
                end
                // The count is set back only where it stays at or below 22
                // and does not wrap, so the coming edge and its marker move
                // later by the shift and no domain sees a short slot. The
                // shift takes effect one cycle after it is requested here.
                SHIFT: begin
                    if (shift_crossings == 5'd0) begin
                        edge_known <= 1'b1;
                        settle_count <= 7'd0;
                        state <= SETTLE;
                    end else if (bx_phase <= 5'd21 && {1'b0, bx_phase} + 6'd2 >= {1'b0, shift_crossings}) begin
                        edge_known <= 1'b1;
                        shift_apply <= 1'b1;
                        settle_count <= 7'd48;
                        state <= SETTLE;
                    end
                end
                default: ;
            endcase
        end

    // Quotient and count still hold the decision in the cycle after it. The
    // layers of the group are kept only when its own majority edge lies
    // within a cycle of the arrival, so that they arrive with the distance.
    // Otherwise none are kept, and the first group after a bx reset takes
    // the distance afresh.
    wire [13:0] arriving_layers = own_matched_bx ? layers_bx : 14'd0;
    always @(posedge bx_clk)
        if (store_distance) begin
            held_valid <= 1'b1;
            held_distance <= edge_distance[6:0];
            held_group <= smaller;
            held_layers <= arriving_layers;
            held_toggle <= !held_toggle;
        end else if (regroup) begin
            held_group <= smaller;
            held_layers <= arriving_layers;
        end

    // Every loss of the edge toggles a level for the rx_sclk domain, which
    // then treats its next marker as moved whatever the spacing it counted.
    reg known_last = 1'b0;
    reg restart_toggle = 1'b0;
    always @(posedge bx_clk) begin
        known_last <= edge_known;
        if (known_last && !edge_known)
            restart_toggle <= !restart_toggle;
    end

    // whole group, the least group since, and the slots since either was
    // set, kept like the distance
    always @(posedge bx_clk)
        if (take_group || (state == DECIDE && smaller < least_group)) begin
            if (take_group)
                whole_group <= smaller;
            least_group <= smaller;
            whole_age <= 9'd0;
        end else if (event_pre && !whole_age[8])
            whole_age <= whole_age + 1'b1;

    // latency figure, divided again whenever the distance is stored
    reg [8:0] latency_remainder = 9'd0;
    reg [7:0] latency_quotient = 8'd0;
    reg       latency_busy = 1'b0;
    initial latency_bx = 8'd0;
    always @(posedge bx_clk)
        if (store_distance) begin
            latency_remainder <= {2'b00, edge_distance[6:0]} + ARRIVAL_RX[8:0];
            latency_quotient <= 8'd0;
            latency_busy <= 1'b1;
        end else if (latency_busy) begin
            if (latency_remainder >= 9'd3) begin
                latency_remainder <= latency_remainder - 9'd3;
                latency_quotient <= latency_quotient + 1'b1;
            end else begin
                latency_bx <= OUTPUT_BX[7:0] + latency_quotient + 8'd1;
                latency_busy <= 1'b0;
            end
        end

    // event slots since the acquisition, counted at each event edge
    reg [23:0] slot_count;
    reg        slot_counting;
    always @(posedge bx_clk or posedge bx_reset)
        if (bx_reset) begin
            slot_count <= 24'd0;
            slot_counting <= 1'b0;
        end else if (!phase_acquired) begin
            slot_count <= 24'd0;
            slot_counting <= 1'b0;
        end else if (phase_next == 5'd0) begin
            slot_count <= slot_counting ? slot_count + 1'b1 : 24'd0;
            slot_counting <= 1'b1;
        end

    // ------------------------------------------------------------------
    // rx_sclk domain: arrival of the first layer frame of an event
    // ------------------------------------------------------------------

    (* async_reg = "true" *) reg [2:0] mark_rx = 3'b000;
    (* async_reg = "true" *) reg [1:0] request_rx = 2'b00;
    always @(posedge rx_sclk) begin
        mark_rx <= {mark_rx[1:0], mark_rise};
        request_rx <= {request_rx[0], measure_request};
    end
    wire marker_edge = mark_rx[1] & ~mark_rx[2];

    // Layers completing in each cycle, counted one cycle later. The marker
    // edge is delayed by the same cycle, so the measured count is unchanged.
    integer layer;
    reg [3:0] pulses_now;
    always @* begin
        pulses_now = 4'd0;
        for (layer = 0; layer < 14; layer = layer + 1)
            pulses_now = pulses_now + {3'd0, layer_frame_done[layer]};
    end

    // The layers that stored the distance are taken when a request is
    // seen, and the bx_clk domain changes them only while no request is up.
    reg [13:0] stored_layers = 14'd0;

    reg [3:0]  pulses;
    reg        frame_any;
    reg [13:0] done_rx;
    reg        marker_rx;
    always @(posedge rx_sclk) begin
        pulses <= pulses_now;
        frame_any <= |layer_frame_done;
        done_rx <= layer_frame_done;
        marker_rx <= marker_edge;
    end

    reg [6:0] since_marker = 7'd127;
    reg [6:0] since_frame;
    reg       quiet;
    reg       stale;
    reg       far;
    reg [3:0] group_count;
    reg [3:0] group_needed;
    reg [3:0] previous_total;

    // The arrival is the cycle in which more than half of the layers that
    // completed the previous event have completed this one, so a single
    // layer locked at a false offset does not set the event phase. A group
    // after an event without any completion gives no arrival. The
    // measurement keeps an arrival when two or more of the missing pulses
    // came together, or else when it is also the majority cycle of its own
    // group, counted once the group has ended.
    wire       group_first = frame_any && quiet;
    wire [3:0] last_total = stale ? 4'd0 : group_count;
    reg  [3:0] needed_first;
    wire [3:0] needed_now = group_first ? needed_first : group_needed;
    wire       arrival = frame_any && needed_now != 4'd0 && pulses >= needed_now;
    wire [4:0] group_sum = {1'b0, group_count} + {1'b0, pulses};
    // far is since_frame >= 99 a cycle early, and stale is always set by
    // the time since_frame saturates.
    wire       stale_next = !frame_any && far;
    wire [3:0] count_before = group_first ? 4'd0 : group_count;
    wire [3:0] count_after = group_first ? pulses : group_sum[4] ? 4'd15 : group_sum[3:0];
    // The group has been quiet for 36 cycles when this is used, so the
    // register lags nothing that matters.
    reg  [3:0] needed_final;
    always @(posedge rx_sclk)
        needed_final <= {1'b0, group_count[3:1]} + 4'd1;

    always @(posedge rx_sclk or posedge rx_reset)
        if (rx_reset) begin
            since_frame <= 7'd127;
            quiet <= 1'b1;
            stale <= 1'b1;
            far <= 1'b1;
            needed_first <= 4'd0;
            group_count <= 4'd0;
            group_needed <= 4'd0;
            previous_total <= 4'd0;
        end else begin
            stale <= stale_next;
            far <= !frame_any && since_frame >= 7'd98;
            if (frame_any) begin
                since_frame <= 7'd0;
                quiet <= 1'b0;
            end else if (since_frame != 7'd127) begin
                since_frame <= since_frame + 1'b1;
                quiet <= since_frame >= 7'd35;
            end

            // Registered ahead of the first pulse of a group, which comes only
            // after 36 quiet cycles, so the count behind it is settled.
            needed_first <= stale_next || group_count == 4'd0 ? 4'd0 : {1'b0, group_count[3:1]} + 4'd1;
            if (group_first)
                previous_total <= last_total;
            if (frame_any) begin
                group_count <= count_after;
                group_needed <= pulses >= needed_now ? 4'd0 : needed_now - pulses;
            end
        end

    // Completions of the stored layers in the group, counted in halves and
    // one cycle behind the pulses, so the count reaches the cycle two
    // before the current one.
    reg [13:0] stored_done = 14'd0;
    reg [2:0]  stored_low = 3'd0;
    reg [2:0]  stored_high = 3'd0;
    reg        first_late = 1'b0;
    reg [3:0]  stored_count = 4'd0;

    // A function keeps the count defined from time 0 in simulation, where
    // an always block would wait for its first input change.
    function [2:0] count_seven(input [6:0] bits);
        integer bit_index;
        begin
            count_seven = 3'd0;
            for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
                count_seven = count_seven + {2'd0, bits[bit_index]};
        end
    endfunction
    wire [2:0] stored_low_now = count_seven(stored_done[6:0]);
    wire [2:0] stored_high_now = count_seven(stored_done[13:7]);
    wire [4:0] stored_sum = {1'b0, first_late ? 4'd0 : stored_count} + {2'b00, stored_low} + {2'b00, stored_high};

    // the same count for every layer of the group
    reg [3:0]  pulses_late = 4'd0;
    reg [3:0]  own_count = 4'd0;
    wire [4:0] own_sum = {1'b0, first_late ? 4'd0 : own_count} + {1'b0, pulses_late};
    always @(posedge rx_sclk) begin
        stored_done <= layer_frame_done & stored_layers;
        stored_low <= stored_low_now;
        stored_high <= stored_high_now;
        first_late <= group_first;
        stored_count <= stored_sum[4] ? 4'd15 : stored_sum[3:0];
        pulses_late <= pulses;
        own_count <= own_sum[4] ? 4'd15 : own_sum[3:0];
    end

    // first and last pulse of the group, against the marker like the arrival
    reg [6:0] first_at, last_at;
    always @(posedge rx_sclk) begin
        if (group_first)
            first_at <= since_marker;
        if (frame_any)
            last_at <= since_marker;
    end

    // Each layer's completion against its own place. A layer that comes
    // back two cycles or more from where it was has moved, as a relock at
    // other frames does, and keeps its old place until the marker moves.
    // Within one cycle the place follows drift. A marker spacing longer
    // than 72 cycles is a shift of the phase, a bx reset or a loss of the
    // bunch clock, and forgets every place. A shorter one only means that
    // rx_sclk stopped, which moves neither the marker nor the frames, but a
    // stop that hides a whole marker can read as longer and forget them too.
    // The first marker after a bx reset or a loss of the bunch clock forgets
    // them whatever spacing was counted, because rx_sclk may have stopped
    // while the marker moved. The
    // places are cleared in the two cycles after the marker, so that the
    // spacing compare has a cycle of its own and no completion from before
    // the marker is written after the clear. A completion more than 71
    // cycles after the last marker, while the markers are absent, has
    // nothing to be compared with and is left out.
    // The compare with the place is registered before it is used, which is
    // safe because a layer completes once in 72 cycles.
    reg [13:0] group_mask;
    reg [13:0] done_late, done_later;
    reg [6:0]  done_at, done_at_later;
    reg        done_in_slot, done_in_slot_later;
    reg [6:0]  place [0:13];
    reg [13:0] place_valid = 14'd0;
    reg [13:0] place_near;
    reg [13:0] layer_moved = 14'd0;
    reg [3:0]  moved_total;
    reg        marker_moved;
    reg        marker_moved_later;
    reg        places_forget = 1'b0;

    // Layers seen to have moved when the places are forgotten, kept until
    // the bx_clk domain places an edge again. Until then they count as
    // moved, so that a move seen before a bx reset or a loss of the bunch
    // clock still takes the distance afresh after it.
    (* async_reg = "true" *) reg [1:0] known_rx = 2'b00;
    (* async_reg = "true" *) reg [1:0] restart_rx = 2'b00;
    reg        restart_seen = 1'b0;
    reg        restart_pending = 1'b0;
    reg [13:0] moved_kept = 14'd0;
    always @(posedge rx_sclk) begin
        known_rx <= {known_rx[0], edge_known};
        restart_rx <= {restart_rx[0], restart_toggle};
        restart_seen <= restart_rx[1];
        if (restart_rx[1] != restart_seen)
            restart_pending <= 1'b1;
        else if (marker_rx)
            restart_pending <= 1'b0;
        if (known_rx[1])
            moved_kept <= 14'd0;
        else if (marker_moved || marker_moved_later)
            moved_kept <= moved_kept | layer_moved;
    end
    wire [13:0] moved_any = layer_moved | moved_kept;

    // The marker count and the places go on through rx_reset, so that a
    // layer that relocks at other frames after it is seen to have moved.
    always @(posedge rx_sclk)
        if (marker_rx)
            since_marker <= 7'd0;
        else if (since_marker != 7'd127)
            since_marker <= since_marker + 1'b1;

    always @(posedge rx_sclk) begin
        marker_moved <= marker_rx && (since_marker > 7'd71 || restart_pending);
        marker_moved_later <= marker_moved;
        group_mask <= group_first ? done_rx : group_mask | done_rx;
        done_late <= done_rx;
        done_at <= since_marker;
        done_in_slot <= since_marker <= 7'd71;
        done_later <= done_late;
        done_at_later <= done_at;
        done_in_slot_later <= done_in_slot;
    end

    genvar layer_index;
    generate
        for (layer_index = 0; layer_index < 14; layer_index = layer_index + 1) begin : layer_place
            wire [6:0] shift = done_at - place[layer_index];
            always @(posedge rx_sclk)
                place_near[layer_index] <= shift == 7'd0 || shift == 7'd1 || shift == 7'd127
                                        || shift == 7'd71 || shift == 7'd57;
            always @(posedge rx_sclk)
                if (marker_moved || marker_moved_later || places_forget)
                    place_valid[layer_index] <= 1'b0;
                else if (done_later[layer_index] && done_in_slot_later) begin
                    if (!place_valid[layer_index] || place_near[layer_index]) begin
                        place[layer_index] <= done_at_later;
                        place_valid[layer_index] <= 1'b1;
                        layer_moved[layer_index] <= 1'b0;
                    end else
                        layer_moved[layer_index] <= 1'b1;
                end
        end
    endgenerate

    // Counted in two stages, because it is read only once the group has
    // been quiet for 36 cycles.
    integer moved_layer;
    reg [2:0] moved_low_now, moved_high_now;
    reg [2:0] moved_low, moved_high;
    always @* begin
        moved_low_now = 3'd0;
        moved_high_now = 3'd0;
        for (moved_layer = 0; moved_layer < 7; moved_layer = moved_layer + 1) begin
            moved_low_now = moved_low_now + {2'd0, moved_any[moved_layer] & group_mask[moved_layer]};
            moved_high_now = moved_high_now + {2'd0, moved_any[moved_layer + 7] & group_mask[moved_layer + 7]};
        end
    end
    always @(posedge rx_sclk) begin
        moved_low <= moved_low_now;
        moved_high <= moved_high_now;
        moved_total <= {1'b0, moved_low} + {1'b0, moved_high};
    end

    localparam [2:0] RX_IDLE = 3'd0, RX_MARK = 3'd1, RX_ARRIVAL = 3'd2, RX_CLOSE = 3'd3, RX_ACK = 3'd4;
    reg [2:0] rx_state;
    reg [6:0] count_held;
    reg [3:0] held_before;
    reg [3:0] held_after;
    reg       held_kept;
    reg       marker_again;
    reg       ack_rx;
    reg [6:0] count_rx;
    reg [3:0] group_rx;
    reg [3:0] after_rx;
    reg [3:0] moved_rx;
    reg       compact_rx;
    reg [3:0] held_total;
    reg [3:0] stored_early;
    reg [3:0] stored_near;
    reg [13:0] layers_rx;
    reg       matched_rx;
    reg       own_matched_rx;
    reg [3:0] own_early;
    reg [3:0] own_near;
    assign measure_ack = ack_rx;
    assign measure_count = count_rx;
    assign measure_group = group_rx;
    assign measure_after = after_rx;
    assign measure_moved = moved_rx;
    assign measure_compact = compact_rx;
    assign measure_layers = layers_rx;
    assign measure_matched = matched_rx;
    assign measure_own_matched = own_matched_rx;

    // Every pulse of the closed group within four cycles of the arrival.
    // Registered in two stages, because the group closes only 36 cycles
    // after its last pulse.
    reg [6:0] lead, lag;
    reg       compact;
    always @(posedge rx_sclk) begin
        lead <= count_held - first_at;
        lag <= last_at - count_held;
        compact <= lead <= 7'd4 && lag <= 7'd4;
    end

    // kept arrival, or the majority cycle of its closed group
    reg        held_majority;
    always @(posedge rx_sclk)
        held_majority <= held_kept || (held_before < needed_final && needed_final <= held_after);

    // The majority cycle of the stored layers lies within one cycle of the
    // arrival when at most half of them came two cycles or more before it
    // and more than half by the cycle after it.
    reg        stored_matched = 1'b0;
    always @(posedge rx_sclk)
        stored_matched <= {stored_early, 1'b0} <= {1'b0, stored_count}
                       && {stored_near, 1'b0} > {1'b0, stored_count};
    reg        own_matched = 1'b0;
    always @(posedge rx_sclk)
        own_matched <= {own_early, 1'b0} <= {1'b0, own_count}
                    && {own_near, 1'b0} > {1'b0, own_count};

    // A distance stored since the last request forgets the places, because
    // a move counts against the arrival that the distance was taken from.
    reg stored_toggle = 1'b0;
    always @(posedge rx_sclk) begin
        places_forget <= 1'b0;
        if (request_rx[1] && rx_state == RX_IDLE) begin
            stored_layers <= held_layers;
            stored_toggle <= held_toggle;
            places_forget <= held_toggle != stored_toggle;
        end
    end

    // arrival registered before the sequence acts on it
    reg       arrival_seen = 1'b0;
    reg       arrival_together;
    reg [6:0] arrival_count;
    reg [3:0] arrival_before;
    reg [3:0] arrival_total;
    reg [3:0] arrival_after;
    reg [3:0] arrival_stored_early;
    reg [3:0] arrival_own_early;
    always @(posedge rx_sclk) begin
        arrival_seen <= arrival && rx_state == RX_ARRIVAL;
        arrival_stored_early <= group_first || first_late ? 4'd0 : stored_count;
        arrival_own_early <= group_first || first_late ? 4'd0 : own_count;
        arrival_together <= needed_now >= 4'd2;
        arrival_count <= since_marker;
        arrival_before <= count_before;
        arrival_total <= group_first ? last_total : previous_total;
        arrival_after <= count_after;
    end

    // count up to the cycle after the arrival, ready three cycles after it
    reg [1:0] near_wait = 2'b00;
    always @(posedge rx_sclk) begin
        near_wait <= {near_wait[0], arrival_seen && rx_state == RX_ARRIVAL && arrival_count <= 7'd71};
        if (near_wait[1]) begin
            stored_near <= stored_count;
            own_near <= own_count;
        end
    end

    always @(posedge rx_sclk or posedge rx_reset)
        if (rx_reset) begin
            rx_state <= RX_IDLE;
            ack_rx <= 1'b0;
            count_rx <= 7'd0;
            group_rx <= 4'd0;
            after_rx <= 4'd0;
            moved_rx <= 4'd0;
            compact_rx <= 1'b0;
            held_total <= 4'd0;
            stored_early <= 4'd0;
            layers_rx <= 14'd0;
            matched_rx <= 1'b0;
            own_matched_rx <= 1'b0;
            own_early <= 4'd0;
            count_held <= 7'd0;
            held_before <= 4'd0;
            held_after <= 4'd0;
            held_kept <= 1'b0;
            marker_again <= 1'b0;
        end else if (!request_rx[1]) begin
            rx_state <= RX_IDLE;
            ack_rx <= 1'b0;
        end else case (rx_state)
            RX_IDLE:
                if (!ack_rx)
                    rx_state <= RX_MARK;
            RX_MARK:
                if (marker_rx)
                    rx_state <= RX_ARRIVAL;
            // An arrival that still needed two pulses or more in its own
            // cycle is kept, because a single outlying layer cannot supply
            // them. Every arrival waits for its group to close, so that the
            // spread of the group is known.
            RX_ARRIVAL:
                if (arrival_seen) begin
                    if (arrival_count > 7'd71)
                        rx_state <= RX_MARK;
                    else begin
                        count_held <= arrival_count;
                        held_before <= arrival_before;
                        held_after <= arrival_after;
                        held_total <= arrival_total;
                        held_kept <= arrival_together;
                        stored_early <= arrival_stored_early;
                        own_early <= arrival_own_early;
                        marker_again <= marker_rx;
                        rx_state <= RX_CLOSE;
                    end
                end
            // group closed after 36 quiet cycles, count still that of the group
            RX_CLOSE: begin
                if (marker_rx)
                    marker_again <= 1'b1;
                if (quiet) begin
                    if (held_majority) begin
                        count_rx <= count_held;
                        group_rx <= held_total;
                        after_rx <= group_count;
                        moved_rx <= moved_total;
                        compact_rx <= compact;
                        layers_rx <= group_mask;
                        matched_rx <= stored_matched;
                        own_matched_rx <= own_matched;
                        ack_rx <= 1'b1;
                        rx_state <= RX_ACK;
                    end else
                        rx_state <= marker_again || marker_rx ? RX_ARRIVAL : RX_MARK;
                end
            end
            default: ;
        endcase

    // ------------------------------------------------------------------
    // tx_sclk domain
    // ------------------------------------------------------------------

    (* async_reg = "true" *) reg [2:0] fall_tx = 3'b000;
    (* async_reg = "true" *) reg [2:0] rise_tx = 3'b000;
    (* async_reg = "true" *) reg [1:0] acquired_tx = 2'b00;
    (* async_reg = "true" *) reg [1:0] present_tx = 2'b00;
    (* async_reg = "true" *) reg [1:0] valid_core_tx = 2'b00;
    (* async_reg = "true" *) reg [1:0] valid_link_tx = 2'b00;
    wire core_valid;
    wire link_valid;
    always @(posedge tx_sclk) begin
        fall_tx <= {fall_tx[1:0], mark_fall};
        rise_tx <= {rise_tx[1:0], mark_rise};
        acquired_tx <= {acquired_tx[0], phase_acquired};
        present_tx <= {present_tx[0], bx_clock_present};
        valid_core_tx <= {valid_core_tx[0], core_valid};
        valid_link_tx <= {valid_link_tx[0], link_valid};
    end
    wire fall_rise_tx = fall_tx[1] & ~fall_tx[2];
    wire rise_rise_tx = rise_tx[1] & ~rise_tx[2];

    // case from the spacing of the two marker rises
    reg [2:0] spacing;
    reg [1:0] last_tx_count;
    reg       tx_case;
    reg       tx_valid;
    wire [1:0] tx_count = spacing == 3'd2 ? 2'b10 : spacing == 3'd1 ? 2'b11 : 2'b00;

    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset) begin
            spacing <= 3'd7;
            last_tx_count <= 2'b00;
            tx_case <= 1'b0;
            tx_valid <= 1'b0;
        end else begin
            if (fall_rise_tx)
                spacing <= 3'd1;
            else if (spacing != 3'd7)
                spacing <= spacing + 1'b1;
            if (rise_rise_tx) begin
                last_tx_count <= tx_count;
                tx_case <= tx_count[0];
                tx_valid <= tx_count[1] && tx_count == last_tx_count;
            end
        end

    wire tx_strobe_next;
    event_strobe #(.CYCLES(72), .START(TX_START)) tx_strobe (
        .clk(tx_sclk),
        .reset(tx_reset),
        .marker_rise(rise_rise_tx),
        .strobe(tx_event_start),
        .strobe_next(tx_strobe_next)
    );

    // The output waits for the fourth tx strobe after the acquisition is
    // seen, so that the first frame sent is that of an event whose layer
    // window came after the last shift of the phase.
    reg [1:0] strobes_acquired = 2'd0;
    always @(posedge tx_sclk)
        if (!acquired_tx[1])
            strobes_acquired <= 2'd0;
        else if (tx_event_start && strobes_acquired != 2'd3)
            strobes_acquired <= strobes_acquired + 1'b1;

    // both conditions registered, to keep the strobe path short
    reg tx_allowed = 1'b0;
    reg enable_ready = 1'b0;
    always @(posedge tx_sclk) begin
        tx_allowed <= acquired_tx[1] && present_tx[1] && tx_valid;
        enable_ready <= strobes_acquired == 2'd3;
    end

    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset)
            tx_enable <= 1'b0;
        else if (!tx_allowed)
            tx_enable <= 1'b0;
        else if (tx_strobe_next && enable_ready)
            tx_enable <= 1'b1;


    // ------------------------------------------------------------------
    // core_clk domain
    // ------------------------------------------------------------------

    (* async_reg = "true" *) reg [2:0] rise_core = 3'b000;
    always @(posedge core_clk)
        rise_core <= {rise_core[1:0], mark_rise};
    wire rise_rise_core = rise_core[1] & ~rise_core[2];
    wire fall_rise_core = ~rise_core[1] & rise_core[2];

    reg [2:0] width_core;
    reg [1:0] last_core_count;
    reg       core_case;
    reg       core_valid_reg;
    assign core_valid = core_valid_reg;
    wire [1:0] core_count = width_core == 3'd2 ? 2'b10 : width_core == 3'd3 ? 2'b11 : 2'b00;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            width_core <= 3'd7;
            last_core_count <= 2'b00;
            core_case <= 1'b0;
            core_valid_reg <= 1'b0;
        end else begin
            if (rise_rise_core)
                width_core <= 3'd1;
            else if (rise_core[1] && width_core != 3'd7)
                width_core <= width_core + 1'b1;
            if (fall_rise_core) begin
                last_core_count <= core_count;
                core_case <= core_count[0];
                core_valid_reg <= core_count[1] && core_count == last_core_count;
            end
        end

    /* verilator lint_off UNUSEDSIGNAL */
    wire core_strobe_next;
    /* verilator lint_on UNUSEDSIGNAL */
    event_strobe #(.CYCLES(60), .START(CORE_START)) core_strobe (
        .clk(core_clk),
        .reset(core_reset),
        .marker_rise(rise_rise_core),
        .strobe(core_event_start),
        .strobe_next(core_strobe_next)
    );

    // ------------------------------------------------------------------
    // link_clk domain
    // ------------------------------------------------------------------

    (* async_reg = "true" *) reg [2:0] rise_link = 3'b000;
    always @(posedge link_clk)
        rise_link <= {rise_link[1:0], mark_rise};
    wire rise_rise_link = rise_link[1] & ~rise_link[2];
    wire fall_rise_link = ~rise_link[1] & rise_link[2];

    reg [2:0] width_link;
    reg [1:0] last_link_count;
    reg       link_case;
    reg       link_valid_reg;
    assign link_valid = link_valid_reg;
    wire [1:0] link_count = width_link == 3'd1 ? 2'b10 : width_link == 3'd2 ? 2'b11 : 2'b00;

    always @(posedge link_clk or posedge link_reset)
        if (link_reset) begin
            width_link <= 3'd7;
            last_link_count <= 2'b00;
            link_case <= 1'b0;
            link_valid_reg <= 1'b0;
        end else begin
            if (rise_rise_link)
                width_link <= 3'd1;
            else if (rise_link[1] && width_link != 3'd7)
                width_link <= width_link + 1'b1;
            if (fall_rise_link) begin
                last_link_count <= link_count;
                link_case <= link_count[0];
                link_valid_reg <= link_count[1] && link_count == last_link_count;
            end
        end

    wire link_strobe_next;
    event_strobe #(.CYCLES(36), .START(LINK_START)) link_strobe (
        .clk(link_clk),
        .reset(link_reset),
        .marker_rise(rise_rise_link),
        .strobe(link_event_start),
        .strobe_next(link_strobe_next)
    );

    // Event number. The slot count changed at the event edge and stays put
    // for the whole slot, so it is taken when the marker rise is seen, at
    // least two link_clk cycles after the edge, and needs no synchronizer.
    reg [23:0] number_held;
    reg        counting_held;
    always @(posedge link_clk)
        if (rise_rise_link) begin
            number_held <= slot_count;
            counting_held <= slot_counting;
        end

    // With LINK_START below 2 the strobe of a slot comes before its marker
    // is seen, so it takes the count of the slot before and adds one. The
    // counting level then also comes through a synchronizer, so a strobe
    // after the acquisition has ended carries 0.
    wire [23:0] number_now;
    wire        counting_now;
    generate
        if (LINK_START >= 2) begin : number_after_marker
            assign number_now = rise_rise_link ? slot_count : number_held;
            assign counting_now = rise_rise_link ? slot_counting : counting_held;
        end else begin : number_before_marker
            (* async_reg = "true" *) reg [1:0] counting_link = 2'b00;
            always @(posedge link_clk)
                counting_link <= {counting_link[0], slot_counting};
            assign number_now = number_held + 1'b1;
            assign counting_now = counting_held && counting_link[1];
        end
    endgenerate
    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            event_number <= 24'd0;
        else if (link_strobe_next)
            event_number <= counting_now ? number_now : 24'd0;

    // case report, bit 3 in tx_sclk
    assign phase_case = {tx_valid && valid_core_tx[1] && valid_link_tx[1], link_case, core_case, tx_case};

endmodule

// Receive logic of the 28 pairs and 14 layers, without the I/O primitives
module rx_logic #(
    parameter WINDOW_END = 3
) (
    input  wire           rx_sclk,
    input  wire           rx_reset,
    input  wire           rx_config_reset,
    input  wire [28*4-1:0] rx_words,
    output wire [27:0]    delay_loadn,
    output wire [27:0]    delay_move,
    output wire           eclk_stop,
    output wire           divider_reset,

    input  wire           core_clk,
    input  wire           core_reset,
    input  wire           core_event_start,

    output wire [13:0]    layer_frame_done,
    output wire [13:0]    cell_valid,
    output wire [13:0]    cell_first,
    output wire [14*5-1:0] cell_slot,
    output wire [14*9-1:0] cell_address,
    output wire [14*8-1:0] cell_energy,
    output wire [13:0]    layer_verdict,
    output wire [14*3-1:0] layer_flags,

    output wire [28*32-1:0] pair_status,
    output wire [28*32-1:0] pair_alignment_errors,
    output wire [14*32-1:0] layer_crc_errors,
    output wire [14*32-1:0] layer_relocks
);

    // Clock monitor and receive reset
    wire restart_reset;
    rx_restart restart (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .rx_sclk(rx_sclk),
        .eclk_stop(eclk_stop),
        .divider_reset(divider_reset),
        .rx_restart_reset(restart_reset)
    );

    wire reset = rx_reset | restart_reset;

    // Frame counter one cycle ahead of the layer copies. It has no reset,
    // so every copy runs in step with it from configuration on.
    reg [6:0] frame_ahead = 7'd2;
    always @(posedge rx_sclk)
        frame_ahead <= frame_ahead == 7'd71 ? 7'd0 : frame_ahead + 7'd1;

    // Turn of the bit-serial error counters
    reg [4:0] counter_phase = 5'd0;
    always @(posedge rx_sclk)
        counter_phase <= counter_phase + 5'd1;

    // Core event schedule. Cycle k of a slot has since == k, cycle 0 has 60.
    // The sequence of an event runs at positions 0 to 35 from cycle
    // WINDOW_END - 33, which lies in the previous slot: reads of the cells
    // at 0 to 31 and of the verdict word at 32, the window at 10 to 33, the
    // decision at 34. Cells leave at 3 to 34 and the verdict at 35.
    localparam integer LEAD_START = WINDOW_END + 26;

    reg [5:0] since = 6'd63;
    wire [5:0] since_next = core_event_start ? 6'd1 : since != 6'd63 ? since + 6'd1 : since;
    always @(posedge core_clk)
        since <= since_next;

    // position plus one
    reg [5:0] lead = 6'd63;
    always @(posedge core_clk) begin
        if (core_reset)
            lead <= 6'd63;
        else if ({26'd0, since_next} == LEAD_START)
            lead <= 6'd0;
        else if (lead != 6'd63)
            lead <= lead == 6'd36 ? 6'd63 : lead + 6'd1;
    end

    // Read order: slot 0, then slot k and 16+k as the two pairs decode them,
    // slot 16 last because its upper bits end the first pair's frame, then
    // the verdict word.
    function [5:0] read_order;
        input [5:0] position;
        begin
            if (position == 6'd0)
                read_order = 6'd0;
            else if (position <= 6'd30)
                read_order = position[0] ? {2'b00, position[4:1]} + 6'd1 : {2'b01, position[4:1]};
            else if (position == 6'd31)
                read_order = 6'd16;
            else
                read_order = 6'd32;
        end
    endfunction

    reg [5:0] read_word = 6'd32;
    reg       in_window = 1'b0;
    reg       decide = 1'b0;
    always @(posedge core_clk) begin
        read_word <= read_order(lead);
        in_window <= lead >= 6'd10 && lead <= 6'd33;
        decide <= lead == 6'd34;
    end

    // stream strobes and slot numbers, common to all layers
    reg       stream_valid = 1'b0;
    reg       stream_first = 1'b0;
    reg       stream_verdict = 1'b0;
    reg [4:0] slot_delay [0:1];
    reg [4:0] stream_slot = 5'd0;
    always @(posedge core_clk) begin
        stream_valid <= lead >= 6'd3 && lead <= 6'd34;
        stream_first <= lead == 6'd3;
        stream_verdict <= lead == 6'd35;
        slot_delay[0] <= read_word[4:0];
        slot_delay[1] <= slot_delay[0];
        stream_slot <= slot_delay[1];
    end

    assign cell_valid = {14{stream_valid}};
    assign cell_first = {14{stream_first}};
    assign cell_slot = {14{stream_slot}};
    assign layer_verdict = {14{stream_verdict}};

    genvar l;
    generate
        for (l = 0; l < 14; l = l + 1) begin : layer
            wire        first_eye_done, second_eye_done;
            wire        first_candidate_new, second_candidate_new;
            wire [8:0]  first_offset, second_offset;
            wire        first_frame_end, second_frame_end;
            wire        first_marker, second_marker;
            wire        first_in_place, second_in_place;
            wire [15:0] first_crc, second_crc;
            wire        first_cell_valid, second_cell_valid;
            wire [3:0]  first_cell_index, second_cell_index;
            wire [19:0] first_cell_raw, second_cell_raw;
            wire [7:0]  first_tail;
            wire        first_next, second_next, first_eye, second_eye;
            wire [6:0]  first_tap, second_tap;
            wire        locked;

            wire [3:0]  first_hit, second_hit;
            wire [1:0]  adopt, stop, candidate_new, eye_done, loadn, move;
            wire [8:0]  adopt_offset;

            // The receive reset reaches each layer through its own
            // synchronizer, so that the release is a short local net and not
            // one that crosses the die and then fans out to every layer.
            (* async_reg = "true" *) reg [1:0] reset_chain = 2'b11;
            always @(posedge rx_sclk or posedge reset)
                if (reset)
                    reset_chain <= 2'b11;
                else
                    reset_chain <= {reset_chain[0], 1'b0};
            wire layer_reset = reset_chain[1];

            // Frame counter, the reference of all bit offsets. Every layer
            // has its own copy to keep the compares in the pairs local.
            wire [6:0] frame_late, frame_count, frame_next;
            rx_frame_copy frame (
                .clk(rx_sclk), .frame_ahead(frame_ahead),
                .frame_next(frame_next), .frame_count(frame_count), .frame_late(frame_late)
            );

            rx_search search (
                .clk(rx_sclk), .reset(layer_reset), .frame_count(frame_late), .frame_next(frame_count),
                .next_request({second_next, first_next}), .eye_request({second_eye, first_eye}),
                .eye_done(eye_done),
                .first_hit(first_hit), .second_hit(second_hit),
                .first_offset(first_offset), .second_offset(second_offset),
                .adopt(adopt), .stop(stop), .adopt_offset(adopt_offset), .candidate_new(candidate_new),
                .delay_loadn(loadn), .delay_move(move),
                .first_tap(first_tap), .second_tap(second_tap)
            );

            assign delay_loadn[2*l+1 -: 2] = loadn;
            assign delay_move[2*l+1 -: 2] = move;
            assign {second_eye_done, first_eye_done} = eye_done;
            assign {second_candidate_new, first_candidate_new} = candidate_new;

            rx_pair #(.SECOND(0)) first (
                .clk(rx_sclk), .reset(layer_reset),
                .word(rx_words[8*l+3 -: 4]), .frame_next(frame_next), .hit(first_hit),
                .adopt(adopt[0]), .stop(stop[0]), .adopt_offset(adopt_offset), .offset(first_offset),
                .frame_end(first_frame_end), .end_marker(first_marker), .marker_in_place(first_in_place),
                .crc_final(first_crc), .cell_valid(first_cell_valid), .cell_index(first_cell_index),
                .cell_raw(first_cell_raw), .tail(first_tail)
            );

            rx_pair #(.SECOND(1)) second (
                .clk(rx_sclk), .reset(layer_reset),
                .word(rx_words[8*l+7 -: 4]), .frame_next(frame_next), .hit(second_hit),
                .adopt(adopt[1]), .stop(stop[1]), .adopt_offset(adopt_offset), .offset(second_offset),
                .frame_end(second_frame_end), .end_marker(second_marker), .marker_in_place(second_in_place),
                .crc_final(second_crc), .cell_valid(second_cell_valid), .cell_index(second_cell_index),
                .cell_raw(second_cell_raw), .tail()
            );

            wire        ram_write;
            wire [9:0]  ram_address;
            wire [17:0] ram_data;
            wire [3:0]  pointer_gray;

            rx_layer control (
                .clk(rx_sclk), .reset(layer_reset), .config_reset(rx_config_reset), .counter_phase(counter_phase),
                .first_eye_done(first_eye_done), .first_candidate_new(first_candidate_new), .first_adopt(adopt[0]),
                .first_offset(first_offset), .first_frame_end(first_frame_end),
                .first_marker(first_marker), .first_crc(first_crc),
                .first_cell_valid(first_cell_valid), .first_cell_index(first_cell_index),
                .first_cell_raw(first_cell_raw), .first_tail(first_tail),
                .first_next(first_next), .first_eye(first_eye),
                .second_eye_done(second_eye_done), .second_candidate_new(second_candidate_new), .second_adopt(adopt[1]),
                .adopt_offset(adopt_offset),
                .second_offset(second_offset), .second_frame_end(second_frame_end),
                .second_marker(second_marker), .second_crc(second_crc),
                .second_cell_valid(second_cell_valid), .second_cell_index(second_cell_index),
                .second_cell_raw(second_cell_raw),
                .second_next(second_next), .second_eye(second_eye),
                .locked(locked), .frame_done(layer_frame_done[l]),
                .ram_write(ram_write), .ram_address(ram_address), .ram_data(ram_data),
                .pointer_gray(pointer_gray),
                .first_alignment_errors(pair_alignment_errors[64*l+31 -: 32]),
                .second_alignment_errors(pair_alignment_errors[64*l+63 -: 32]),
                .crc_errors(layer_crc_errors[32*l+31 -: 32]),
                .relocks(layer_relocks[32*l+31 -: 32])
            );

            wire [3:0]  read_block;
            wire [17:0] read_data;

            rx_event_ram buffer (
                .write_clock(rx_sclk), .write_enable(ram_write),
                .write_address(ram_address), .write_data(ram_data),
                .read_clock(core_clk), .read_address({read_block, read_word}),
                .read_data(read_data)
            );

            rx_reader reader (
                .clk(core_clk), .reset(core_reset),
                .pointer_gray(pointer_gray), .in_window(in_window), .decide(decide),
                .read_block(read_block), .read_data(read_data),
                .cell_address(cell_address[9*l+8 -: 9]), .cell_energy(cell_energy[8*l+7 -: 8]),
                .layer_flags(layer_flags[3*l+2 -: 3])
            );

            assign pair_status[64*l+31 -: 32] = {7'd0, first_offset, 1'b0, first_tap, 6'd0, first_in_place, locked};
            assign pair_status[64*l+63 -: 32] = {7'd0, second_offset, 1'b0, second_tap, 6'd0, second_in_place, locked};
        end
    endgenerate

endmodule

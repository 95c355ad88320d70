// Fabric part of the output framer: frame buffer, commit crossing, word
// pipeline with marker, zero field and frame CRC insertion.
// Finalize writes frames into two buffer halves on link_clk and commits each
// one, with its first word pair. In the decision cycle of every tx slot the
// framer takes the half of the latest commit seen since the previous decision,
// or idles for the whole slot, and streams its 72 words towards the ODDRX2F
// inputs, one per tx_sclk cycle, behind the writes that are still going on.
// A link reset stops those writes, so it cuts the frame like tx_enable low.
module tx_framer_core #(
    parameter integer READ_OFFSET = 0
) (
    input  wire        tx_sclk,
    input  wire        tx_reset,
    input  wire        link_clk,
    input  wire        link_reset,
    input  wire        frame_write_enable,
    input  wire [6:0]  frame_write_address,
    input  wire [47:0] frame_write_data,
    input  wire        frame_write_commit,
    input  wire        tx_event_start,
    input  wire        tx_enable,
    output reg  [23:0] out_word,
    output reg  [3:0]  out_clock
);

    // ------------------------------------------------------------------
    // link_clk side
    // ------------------------------------------------------------------

    // The writer is alive from the first link_clk edge after link_reset and
    // drops asynchronously with it, so a stopped link_clk reads as lost too.
    reg writer_alive = 1'b0;
    always @(posedge link_clk or posedge link_reset)
        if (link_reset)
            writer_alive <= 1'b0;
        else
            writer_alive <= 1'b1;

    // two halves of 36 word pairs, word 2p in the upper half
    reg [47:0] buffer [0:127];

    always @(posedge link_clk)
        if (frame_write_enable && writer_alive)
            buffer[frame_write_address] <= frame_write_data;

    // The commit crossing has no reset, so a reset on either side can never
    // produce a commit edge.
    reg last_half = 1'b0;
    reg commit_toggle = 1'b0;
    reg commit_half = 1'b0;
    always @(posedge link_clk)
        if (writer_alive) begin
            if (frame_write_enable)
                last_half <= frame_write_address[6];
            if (frame_write_commit) begin
                commit_toggle <= ~commit_toggle;
                commit_half <= frame_write_enable ? frame_write_address[6] : last_half;
            end
        end

    // ------------------------------------------------------------------
    // tx_sclk side
    // ------------------------------------------------------------------

    (* async_reg = "true" *) reg [2:0] commit_sync = 3'b000;
    always @(posedge tx_sclk)
        commit_sync <= {commit_sync[1:0], commit_toggle};
    wire commit_seen = commit_sync[1] ^ commit_sync[2];

    // Losing the writer acts like tx_enable low and also drops the frame
    // that is available, because the pairs behind its first one may never be
    // written. Three flip-flops (25 ns) fit in the 54.2 ns by which every
    // pair is written ahead of its read.
    (* async_reg = "true" *) reg [2:0] alive_sync = 3'b000;
    always @(posedge tx_sclk)
        alive_sync <= {alive_sync[1:0], writer_alive};
    wire writer_seen = alive_sync[2];
    wire send_enable = tx_enable && writer_seen;

    // slot position
    reg [6:0] slot_count;
    wire [6:0] slot = tx_event_start ? 7'd0 : slot_count;
    wire decide = slot == READ_OFFSET[6:0];

    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset)
            slot_count <= 7'd127;
        else if (tx_event_start)
            slot_count <= 7'd1;
        else if (slot_count != 7'd127)
            slot_count <= slot_count + 1'b1;

    // availability
    // A commit seen in the decision cycle itself is taken at once, which
    // brings the last commit in time for a slot 8.3 ns closer to its decision.
    reg  available;
    reg  latest_half;
    wire frame_ready = available || commit_seen;
    wire ready_half = commit_seen ? commit_half : latest_half;

    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset) begin
            available <= 1'b0;
            latest_half <= 1'b0;
        end else begin
            if (commit_seen)
                latest_half <= commit_half;
            if (decide || !writer_seen)
                available <= 1'b0;
            else if (commit_seen)
                available <= 1'b1;
        end

    // read address
    reg       reading;
    reg       read_half;
    reg [6:0] read_word;
    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset) begin
            reading <= 1'b0;
            read_half <= 1'b0;
            read_word <= 7'd0;
        end else if (!send_enable) begin
            reading <= 1'b0;
        end else if (decide) begin
            reading <= frame_ready;
            read_half <= ready_half;
            read_word <= 7'd0;
        end else if (reading) begin
            if (read_word == 7'd71)
                reading <= 1'b0;
            else
                read_word <= read_word + 1'b1;
        end

    // Buffer read, with a second register because the EBR output without
    // its own register leaves no time for logic at 160 MHz.
    reg [47:0] buffer_data;
    reg        buffer_low;
    reg [47:0] read_pair;
    reg        read_low;
    always @(posedge tx_sclk) begin
        buffer_data <= buffer[{read_half, read_word[6:1]}];
        buffer_low <= read_word[0];
        read_pair <= buffer_data;
        read_low <= buffer_low;
    end

    // word of the pair, chosen after the second register to keep the EBR
    // output path free of logic
    wire [23:0] read_data = read_low ? read_pair[23:0] : read_pair[47:24];

    reg       buffer_valid;
    reg [6:0] buffer_word;
    reg       data_valid;
    reg [6:0] data_word;
    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset) begin
            buffer_valid <= 1'b0;
            buffer_word <= 7'd0;
            data_valid <= 1'b0;
            data_word <= 7'd0;
        end else begin
            buffer_valid <= reading && send_enable;
            buffer_word <= read_word;
            data_valid <= buffer_valid && tx_enable;
            data_word <= buffer_word;
        end

    // insertion of the zero field and the marker
    reg [23:0] frame_word;
    always @(*)
        if (data_word < 7'd56)
            frame_word = read_data;
        else if (data_word == 7'd56)
            frame_word = {read_data[23:5], 5'b00000};
        else if (data_word == 7'd70)
            frame_word = {16'h0000, 8'hC5};
        else
            frame_word = 24'h000000;

    reg [23:0] send_word;
    reg        send_valid;
    reg        send_last;
    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset) begin
            send_word <= 24'h000000;
            send_valid <= 1'b0;
            send_last <= 1'b0;
        end else begin
            send_word <= frame_word;
            send_valid <= data_valid && send_enable;
            send_last <= data_word == 7'd71;
        end

    // frame CRC, CRC-16/CCITT-FALSE, most significant bit first
    function [15:0] crc_bit;
        input [15:0] crc;
        input        data;
        crc_bit = {crc[14:0], 1'b0} ^ ((crc[15] ^ data) ? 16'h1021 : 16'h0000);
    endfunction

    function [15:0] crc_word;
        input [15:0] crc;
        input [23:0] data;
        integer i;
        begin
            crc_word = crc;
            for (i = 23; i >= 0; i = i - 1)
                crc_word = crc_bit(crc_word, data[i]);
        end
    endfunction

    function [15:0] crc_marker;
        input [15:0] crc;
        integer i;
        reg [7:0] marker;
        begin
            marker = 8'hA3;
            crc_marker = crc;
            for (i = 7; i >= 0; i = i - 1)
                crc_marker = crc_bit(crc_marker, marker[i]);
        end
    endfunction

    // The register returns to the initial value after word 71, which is
    // never fed in, so back-to-back frames need no idle cycle.
    reg [15:0] crc;
    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset)
            crc <= 16'hFFFF;
        else if (!send_valid || send_last)
            crc <= 16'hFFFF;
        else
            crc <= crc_word(crc, send_word);

    // ODDRX2F inputs
    always @(posedge tx_sclk or posedge tx_reset)
        if (tx_reset) begin
            out_word <= 24'h000000;
            out_clock <= 4'b0000;
        end else if (send_valid && send_enable) begin
            out_word <= send_last ? {8'hA3, crc_marker(crc)} : send_word;
            out_clock <= 4'b1010;
        end else begin
            out_word <= 24'h000000;
            out_clock <= 4'b0000;
        end

endmodule

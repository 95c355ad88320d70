// One input pair: marker detection, payload words, CRC and cells.
//
// The pair detects the marker at each of the four sample positions of a word
// for its layer's search engine. Once the engine adopts an offset the pair
// runs its own frame from the marker, feeds the 70 payload words through a
// four-bit CRC and cuts them into 17-bit cells. A cell leaves as the 20 bits
// of the gearbox that hold it, and the layer aligns the cell that it writes,
// so one aligner serves both pairs. The shift follows from the cell index,
// because every frame starts the gearbox at a multiple of 4 bits.
module rx_pair #(
    parameter SECOND = 0
) (
    input  wire        clk,
    input  wire        reset,

    input  wire [3:0]  word,
    input  wire [6:0]  frame_next,
    output reg  [3:0]  hit,

    input  wire        adopt,
    input  wire        stop,
    input  wire [8:0]  adopt_offset,
    output reg  [8:0]  offset,

    output reg         frame_end,
    output reg         end_marker,
    output wire        marker_in_place,
    output reg  [15:0] crc_final,
    output reg         cell_valid,
    output reg  [3:0]  cell_index,
    output reg  [19:0] cell_raw,
    output wire [7:0]  tail
);

    localparam [7:0] MARKER = 8'hE4;
    localparam integer CRC_ADVANCE = SECOND ? 0 : 280;
    localparam [15:0] CRC_START = SECOND ? 16'h0000 : 16'hFFFF;

    // CRC-16/CCITT-FALSE
    function [15:0] crc_step;
        input [15:0] value;
        input        data;
        begin
            crc_step = {value[14:0], 1'b0} ^ ((value[15] ^ data) ? 16'h1021 : 16'h0000);
        end
    endfunction

    function [15:0] crc_nibble;
        input [15:0] value;
        input [3:0]  data;
        integer i;
        begin
            crc_nibble = value;
            for (i = 3; i >= 0; i = i - 1)
                crc_nibble = crc_step(crc_nibble, data[i]);
        end
    endfunction

    function [15:0] crc_advance;
        input [15:0] value;
        input integer bits;
        integer i;
        begin
            crc_advance = value;
            for (i = 0; i < bits; i = i + 1)
                crc_advance = crc_step(crc_advance, 1'b0);
        end
    endfunction

    // Column k is the effect of data bit k, advanced by CRC_ADVANCE zero bits.
    localparam [15:0] COLUMN0 = crc_advance(crc_nibble(16'h0000, 4'b0001), CRC_ADVANCE);
    localparam [15:0] COLUMN1 = crc_advance(crc_nibble(16'h0000, 4'b0010), CRC_ADVANCE);
    localparam [15:0] COLUMN2 = crc_advance(crc_nibble(16'h0000, 4'b0100), CRC_ADVANCE);
    localparam [15:0] COLUMN3 = crc_advance(crc_nibble(16'h0000, 4'b1000), CRC_ADVANCE);
    localparam [15:0] START_ADVANCED = crc_advance(CRC_START, CRC_ADVANCE);

    // Sample history and marker detection. A marker seen in hit[b] in the
    // cycle of common counter value c has the offset 4c + b, which is its
    // start position plus 12.
    reg [15:0] history;
    always @(posedge clk) begin
        history <= {history[11:0], word};
        hit[0] <= history[11:4] == MARKER;
        hit[1] <= history[10:3] == MARKER;
        hit[2] <= history[9:2] == MARKER;
        hit[3] <= history[8:1] == MARKER;
    end

    // Frame from the marker of the adopted offset: the boundary cycle and
    // the one after it hold the marker, the next 70 the payload words.
    reg        after_boundary;
    reg        frame_started;
    reg        frame_marker;
    reg  [3:0] payload;
    always @* begin
        case (offset[1:0])
            2'd0: payload = history[15:12];
            2'd1: payload = history[14:11];
            2'd2: payload = history[13:10];
            default: payload = history[12:9];
        endcase
    end

    reg  [15:0] crc_register;
    reg  [19:0] gear;
    reg  [4:0]  gear_fill;
    wire [19:0] gear_next = {gear[15:0], payload};
    wire [4:0]  fill_next = gear_fill + 5'd4;
    // run state and frame boundary, compared a cycle ahead
    reg running, at_boundary;
    always @(posedge clk)
        at_boundary <= frame_next == offset[8:2] && !adopt;

    wire boundary = running && at_boundary;

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            running <= 1'b0;
            offset <= 9'd0;
        end else begin
            if (adopt) begin
                running <= 1'b1;
                offset <= adopt_offset;
            end else if (stop)
                running <= 1'b0;
        end
    end

    always @(posedge clk or posedge reset) begin
        if (reset) begin
            after_boundary <= 1'b0;
            frame_started <= 1'b0;
            frame_marker <= 1'b0;
            frame_end <= 1'b0;
            end_marker <= 1'b0;
            crc_register <= 16'h0000;
            crc_final <= 16'h0000;
            gear_fill <= 5'd0;
            cell_valid <= 1'b0;
            cell_index <= 4'd0;
            cell_raw <= 20'd0;
        end else begin
            frame_end <= 1'b0;
            cell_valid <= 1'b0;
            after_boundary <= boundary;

            if (boundary) begin
                frame_end <= frame_started;
                end_marker <= frame_marker;
                crc_final <= crc_register;
                crc_register <= START_ADVANCED;
                frame_marker <= hit[offset[1:0]];
                frame_started <= 1'b1;
                gear_fill <= SECOND ? 5'd8 : 5'd0;
                cell_index <= 4'd15;
            end else if (!running || adopt) begin
                frame_started <= 1'b0;
            end else if (frame_started && !after_boundary) begin
                crc_register <= crc_nibble(crc_register, 4'b0000)
                              ^ (payload[0] ? COLUMN0 : 16'h0000) ^ (payload[1] ? COLUMN1 : 16'h0000)
                              ^ (payload[2] ? COLUMN2 : 16'h0000) ^ (payload[3] ? COLUMN3 : 16'h0000);
                gear <= gear_next;
                gear_fill <= fill_next;
                if (fill_next >= 5'd17) begin
                    gear_fill <= fill_next - 5'd17;
                    cell_valid <= 1'b1;
                    cell_index <= cell_index + 4'd1;
                    cell_raw <= gear_next;
                end
            end
        end
    end

    assign tail = gear[7:0];
    assign marker_in_place = frame_marker;

`ifndef SYNTHESIS
    // the gearbox shift of cell k is -k modulo 4
    wire [3:0] next_index = cell_index + 4'd1;
    always @(posedge clk)
        if (!reset && !boundary && running && !adopt && frame_started && !after_boundary && fill_next >= 5'd17
                && fill_next[1:0] != {next_index[1] ^ next_index[0], next_index[0]})
            $error("rx_pair: cell %0d with gearbox shift %0d", next_index, fill_next[1:0]);
`endif

endmodule

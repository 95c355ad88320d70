// Core side of one layer: arrival window, block choice and verdict.
//
// An event arrives when the write pointer, synchronized from rx_sclk in Gray
// code, steps by one. The cells are read from the block being written, at
// fixed cycles shared by all layers, before the arrival is known. Once the
// window has closed the layer decides whether exactly one event arrived in
// it and sends the verdict word's flags, or flags both pairs when not.
module rx_reader (
    input  wire        clk,
    input  wire        reset,

    input  wire [3:0]  pointer_gray,
    input  wire        in_window,
    input  wire        decide,

    output wire [3:0]  read_block,
    input  wire [17:0] read_data,

    output reg  [8:0]  cell_address,
    output reg  [7:0]  cell_energy,
    output reg  [2:0]  layer_flags
);

    // pointer crossing
    (* async_reg = "true" *) reg [3:0] pointer_meta;
    (* async_reg = "true" *) reg [3:0] pointer_sync;
    always @(posedge clk) begin
        pointer_meta <= pointer_gray;
        pointer_sync <= pointer_meta;
    end

    wire [3:0] pointer = {pointer_sync[3],
                          pointer_sync[3] ^ pointer_sync[2],
                          pointer_sync[3] ^ pointer_sync[2] ^ pointer_sync[1],
                          pointer_sync[3] ^ pointer_sync[2] ^ pointer_sync[1] ^ pointer_sync[0]};

    reg  [3:0] last_pointer;
    reg        arrived, out_of_order, armed;
    reg  [3:0] arrived_block;
    wire       arrival = pointer != last_pointer;
    wire       step = pointer == last_pointer + 4'd1;

    // An arrival between the release of reset and the first window belongs
    // to a sequence that the reset cut, so it is ignored instead of spoiling
    // the first decision.
    always @(posedge clk) begin
        last_pointer <= pointer;
        if (reset) begin
            arrived <= 1'b0;
            out_of_order <= 1'b0;
            armed <= 1'b0;
        end else begin
            if (in_window)
                armed <= 1'b1;
            if (decide) begin
                arrived <= 1'b0;
                out_of_order <= arrival;
            end else if (arrival) begin
                if (in_window && step && !arrived) begin
                    arrived <= 1'b1;
                    arrived_block <= last_pointer;
                end else if (armed || in_window)
                    out_of_order <= 1'b1;
            end
        end
    end

    // Until the event arrives, the block being written is the one the
    // pointer will step past. The arrival cycle itself still reads it
    // through last_pointer.
    assign read_block = arrived ? arrived_block : last_pointer;

    // The verdict word is in read_data in the decision cycle
    wire valid = arrived && !out_of_order && read_data[3];

    always @(posedge clk) begin
        cell_address <= read_data[16:8];
        cell_energy <= read_data[7:0];
        if (reset)
            layer_flags <= 3'b110;
        else if (decide) begin
            layer_flags[2] <= !(valid && read_data[2]);
            layer_flags[1] <= !(valid && read_data[1]);
            layer_flags[0] <= valid && read_data[2] && read_data[1] && !read_data[0];
        end
    end

endmodule

// Geometry table writes in core_clk, accepted only in the configuration state
module core_registers (
    input  wire            clock,
    input  wire            reset,
    input  wire            configuration,
    input  wire            local_valid,
    input  wire            local_write,
    input  wire [31:0]     local_address,
    input  wire [31:0]     local_write_data,
    output reg             local_done,
    output wire [31:0]     local_read_data,
    output reg             local_error,
    output reg  [13:0]     geometry_write_enable,
    output reg  [10:0]     geometry_write_address,
    output reg  [31:0]     geometry_write_data
);

    // 0x0010_0000 + (layer << 13) + (cell << 4) + (word << 2)
    wire [3:0] layer = local_address[16:13];
    wire [1:0] word = local_address[3:2];
    wire       table_address = local_address[31:17] == 15'h0008 && layer < 4'd14 && word != 2'd3
                               && local_address[1:0] == 2'd0;

    // The tables have no read port, so a read completes with an error.
    wire accepted = local_write && table_address && configuration;

    always @(posedge clock or posedge reset)
        if (reset) begin
            local_done <= 1'b0;
            local_error <= 1'b0;
            geometry_write_enable <= 14'd0;
        end else begin
            local_done <= local_valid;
            geometry_write_enable <= 14'd0;
            if (local_valid) begin
                local_error <= !accepted;
                if (accepted)
                    geometry_write_enable[layer] <= 1'b1;
            end
        end

    always @(posedge clock) begin
        geometry_write_address <= {local_address[12:4], word};
        geometry_write_data <= local_write_data;
    end

    assign local_read_data = 32'd0;

endmodule

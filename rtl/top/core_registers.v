// Geometry table access in core_clk, accepted only in the configuration state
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
    output reg  [31:0]     geometry_write_data,
    output reg  [13:0]     geometry_read_enable,
    input  wire [14*32-1:0] geometry_read_data
);

    // 0x0010_0000 + (layer << 13) + (cell << 4) + (word << 2)
    wire [3:0] layer = local_address[16:13];
    wire [1:0] word = local_address[3:2];
    wire       table_address = local_address[31:17] == 15'h0008 && layer < 4'd14 && word != 2'd3
                               && local_address[1:0] == 2'd0;

    wire accepted = table_address && configuration;

    // A read borrows the clusterer's pass port for one cycle and gets its
    // data three cycles later, so the request completes four cycles late.
    reg [2:0]  read_stage;
    reg [3:0]  read_layer;
    reg [31:0] read_data;

    always @(posedge clock or posedge reset)
        if (reset) begin
            local_done <= 1'b0;
            local_error <= 1'b0;
            geometry_write_enable <= 14'd0;
            geometry_read_enable <= 14'd0;
            read_stage <= 3'd0;
        end else begin
            local_done <= 1'b0;
            geometry_write_enable <= 14'd0;
            geometry_read_enable <= 14'd0;
            read_stage <= {read_stage[1:0], |geometry_read_enable};
            if (local_valid) begin
                if (accepted && local_write) begin
                    geometry_write_enable[layer] <= 1'b1;
                    local_error <= 1'b0;
                    local_done <= 1'b1;
                end else if (accepted)
                    geometry_read_enable[layer] <= 1'b1;
                else begin
                    local_error <= 1'b1;
                    local_done <= 1'b1;
                end
            end
            if (read_stage[2]) begin
                local_error <= 1'b0;
                local_done <= 1'b1;
            end
        end

    always @(posedge clock) begin
        geometry_write_address <= {local_address[12:4], word};
        geometry_write_data <= local_write_data;
        if (local_valid)
            read_layer <= layer;

        // zero unless a read completes
        if (read_stage[2])
            read_data <= geometry_read_data[32*read_layer +: 32];
        else if (local_valid)
            read_data <= 32'd0;
    end

    assign local_read_data = read_data;

endmodule

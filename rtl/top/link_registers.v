// Linker settings and the electron table in link_clk, kept through link resets
module link_registers (
    input  wire        clock,
    input  wire        config_reset,
    input  wire        reset,
    input  wire        configuration,
    input  wire        local_valid,
    input  wire        local_write,
    input  wire [31:0] local_address,
    input  wire [31:0] local_write_data,
    output reg         local_done,
    output reg  [31:0] local_read_data,
    output reg         local_error,
    output reg  [10:0] cone_radius,
    output reg  [12:0] seed_threshold,
    output reg         electron_write_enable,
    output reg  [11:0] electron_write_address,
    output reg         electron_write_data,
    output wire [11:0] electron_read_address,
    input  wire        electron_read_data
);

    // settings
    always @(posedge clock or posedge config_reset)
        if (config_reset) begin
            cone_radius <= 11'd0;
            seed_threshold <= 13'd0;
        end else if (local_valid && local_write) begin
            if (local_address == 32'h0000_0010)
                cone_radius <= local_write_data[10:0];
            if (local_address == 32'h0000_0014)
                seed_threshold <= local_write_data[12:0];
        end

    // Electron table, 0x0020_0000 + 4i, written only in the configuration
    // state. A read takes one cycle more, because the entry comes out of the
    // table's own read port a cycle after the address.
    wire electron_address = local_address[31:14] == 18'h00080 && local_address[1:0] == 2'd0;
    wire electron_write = local_write && electron_address && configuration;
    wire electron_read = !local_write && electron_address;

    assign electron_read_address = local_address[13:2];

    always @(posedge clock or posedge reset)
        if (reset)
            electron_write_enable <= 1'b0;
        else
            electron_write_enable <= local_valid && electron_write;

    always @(posedge clock) begin
        electron_write_address <= local_address[13:2];
        electron_write_data <= local_write_data[0];
    end

    reg electron_reading;

    always @(posedge clock or posedge reset)
        if (reset) begin
            local_done <= 1'b0;
            local_read_data <= 32'd0;
            local_error <= 1'b0;
            electron_reading <= 1'b0;
        end else begin
            local_done <= (local_valid && !electron_read) || electron_reading;
            electron_reading <= local_valid && electron_read;
            if (electron_reading) begin
                local_read_data <= {31'd0, electron_read_data};
                local_error <= 1'b0;
            end else if (local_valid) begin
                local_error <= 1'b0;
                case (local_address)
                    32'h0000_0010: local_read_data <= {21'd0, cone_radius};
                    32'h0000_0014: local_read_data <= {19'd0, seed_threshold};
                    default: begin
                        local_read_data <= 32'd0;
                        local_error <= !electron_write;
                    end
                endcase
            end
        end

endmodule

// Timing unit results, read through the bx_clk slice
module bx_registers (
    input  wire        clock,
    input  wire        reset,
    input  wire        local_valid,
    input  wire        local_write,
    input  wire [31:0] local_address,
    output reg         local_done,
    output reg  [31:0] local_read_data,
    output reg         local_error,
    input  wire [7:0]  latency_bx,
    input  wire [3:0]  phase_case
);

    always @(posedge clock or posedge reset)
        if (reset) begin
            local_done <= 1'b0;
            local_read_data <= 32'd0;
            local_error <= 1'b0;
        end else begin
            local_done <= local_valid;
            if (local_valid) begin
                local_read_data <= 32'd0;
                local_error <= local_write;
                case (local_address)
                    32'h0000_000C: if (!local_write) local_read_data <= {24'd0, latency_bx};
                    32'h0000_002C: if (!local_write) local_read_data <= {28'd0, phase_case};
                    default: local_error <= 1'b1;
                endcase
            end
        end

endmodule

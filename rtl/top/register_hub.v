// Register bus decoder and the eth_clk registers
//
// One request at a time comes in from the bus master. Addresses of other
// clock domains go to that domain's register slice, and the rest are
// answered here in the next cycle. Unmapped, misaligned and read-only writes
// complete with an error.
module register_hub (
    input  wire         clock,
    input  wire         reset,
    input  wire         config_reset,

    // bus master
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [31:0]  reg_address,
    input  wire [31:0]  reg_write_data,
    output reg          reg_done,
    output reg  [31:0]  reg_read_data,
    output reg          reg_error,

    // slices: bx, rx, core, link, tx, mem
    output reg  [5:0]   slice_valid,
    output reg          slice_write,
    output reg  [31:0]  slice_address,
    output reg  [31:0]  slice_write_data,
    input  wire [5:0]   slice_done,
    input  wire [6*32-1:0] slice_read_data,
    input  wire [5:0]   slice_error,

    // run control
    output reg          config_state,
    output reg  [6:0]   domain_reset_request,

    // status, asynchronous unless noted
    input  wire         table_error,
    input  wire         checking,
    input  wire         run_active,
    input  wire         run_refused,
    input  wire         bx_present,
    input  wire         phase_acquired,
    input  wire         rx_present,
    input  wire [2:0]   pll_locked,
    input  wire [6:0]   domain_in_reset,
    input  wire         bx_lost,
    input  wire         rx_lost
);

    localparam IDENTIFIER = 32'h4341_4C4F;

    localparam BX = 0;
    localparam RX = 1;
    localparam CORE = 2;
    localparam LINK = 3;
    localparam TX = 4;
    localparam MEM = 5;

    // status synchronizers
    wire [14:0] status_seen;

    sync_level #(.WIDTH(15)) status_sync (
        .clock(clock),
        .level_in({run_refused, run_active, checking, domain_in_reset, pll_locked, phase_acquired, table_error}),
        .level_out(status_seen)
    );

    wire [31:0] status = {9'd0, status_seen[11:5], 6'd0, status_seen[14:12], status_seen[4:2], rx_present,
                          status_seen[1], bx_present, status_seen[0]};

    // error counters, never cleared
    reg [31:0] bx_loss_count;
    reg [31:0] rx_loss_count;
    reg [31:0] error_count;

    always @(posedge clock or posedge config_reset)
        if (config_reset) begin
            bx_loss_count <= 32'd0;
            rx_loss_count <= 32'd0;
            error_count <= 32'd0;
        end else begin
            bx_loss_count <= bx_loss_count + bx_lost;
            rx_loss_count <= rx_loss_count + rx_lost;
            error_count <= error_count + (reg_done && reg_error);
        end

    // decode
    wire aligned = reg_address[1:0] == 2'd0;
    wire low_page = reg_address[31:10] == 22'd0;
    wire to_bx = reg_address == 32'h0000_000C || reg_address == 32'h0000_002C;
    wire to_rx = low_page && reg_address[9:8] != 2'd0;
    wire to_link = reg_address == 32'h0000_0010 || reg_address == 32'h0000_0014
                   || reg_address[31:20] == 12'h002;
    wire to_core = reg_address[31:20] == 12'h001;
    wire to_tx = reg_address[31:22] == 10'd1;
    wire to_mem = reg_address[31:23] == 9'd1;
    wire [5:0] target = aligned ? {to_mem, to_tx, to_link, to_core, to_rx, to_bx} : 6'd0;

    reg waiting;

    // eth_clk registers, read-only but for run control
    reg [31:0] eth_read_data;
    reg        eth_error;

    always @* begin
        eth_read_data = 32'd0;
        eth_error = reg_write;
        case (reg_address)
            32'h0000_0000: eth_read_data = IDENTIFIER;
            32'h0000_0004: begin
                eth_read_data = {17'd0, domain_reset_request, 7'd0, config_state};
                eth_error = 1'b0;
            end
            32'h0000_0008: eth_read_data = status;
            32'h0000_0020: eth_read_data = bx_loss_count;
            32'h0000_0024: eth_read_data = rx_loss_count;
            32'h0000_0028: eth_read_data = error_count;
            default: eth_error = 1'b1;
        endcase
    end

    // Run control, kept through an eth reset. Only the host writes it. A
    // refused run leaves bit 0 clear and shows in status, so a write by value
    // that changes only a domain reset bit never starts another check.
    always @(posedge clock or posedge config_reset)
        if (config_reset) begin
            config_state <= 1'b1;
            domain_reset_request <= 7'd0;
        end else if (reg_valid && reg_write && reg_address == 32'h0000_0004 && !waiting && !reset) begin
            config_state <= reg_write_data[0];
            domain_reset_request <= reg_write_data[14:8];
        end

    // slice replies
    wire        slice_failed = |(slice_done & slice_error);
    wire [31:0] slice_data = slice_read_data[32*BX +: 32] & {32{slice_done[BX]}}
                           | slice_read_data[32*RX +: 32] & {32{slice_done[RX]}}
                           | slice_read_data[32*CORE +: 32] & {32{slice_done[CORE]}}
                           | slice_read_data[32*LINK +: 32] & {32{slice_done[LINK]}}
                           | slice_read_data[32*TX +: 32] & {32{slice_done[TX]}}
                           | slice_read_data[32*MEM +: 32] & {32{slice_done[MEM]}};

    // bus
    always @(posedge clock or posedge reset)
        if (reset) begin
            waiting <= 1'b0;
            slice_valid <= 6'd0;
            slice_write <= 1'b0;
            slice_address <= 32'd0;
            slice_write_data <= 32'd0;
            reg_done <= 1'b0;
            reg_read_data <= 32'd0;
            reg_error <= 1'b0;
        end else begin
            reg_done <= 1'b0;
            slice_valid <= 6'd0;
            if (waiting) begin
                if (slice_done != 6'd0) begin
                    waiting <= 1'b0;
                    reg_done <= 1'b1;
                    reg_error <= slice_failed;
                    reg_read_data <= slice_failed ? 32'd0 : slice_data;
                end
            end else if (reg_valid) begin
                if (target != 6'd0) begin
                    waiting <= 1'b1;
                    slice_valid <= target;
                    slice_write <= reg_write;
                    slice_address <= reg_address;
                    slice_write_data <= reg_write_data;
                end else begin
                    reg_done <= 1'b1;
                    reg_error <= eth_error;
                    reg_read_data <= eth_error ? 32'd0 : eth_read_data;
                end
            end
        end

endmodule

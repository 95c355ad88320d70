// Receive logic with its register block, as the image connects them, for
// out-of-context area and timing
module rx_unit #(
    parameter WINDOW_END = 3
) (
    input  wire             rx_sclk,
    input  wire             rx_reset,
    input  wire             rx_config_reset,
    input  wire [28*4-1:0]  rx_words,
    output wire [27:0]      delay_loadn,
    output wire [27:0]      delay_move,
    output wire             eclk_stop,
    output wire             divider_reset,

    input  wire             core_clk,
    input  wire             core_reset,
    input  wire             core_event_start,

    output wire [13:0]      layer_frame_done,
    output wire [13:0]      cell_valid,
    output wire [13:0]      cell_first,
    output wire [14*5-1:0]  cell_slot,
    output wire [14*9-1:0]  cell_address,
    output wire [14*8-1:0]  cell_energy,
    output wire [13:0]      layer_verdict,
    output wire [14*3-1:0]  layer_flags,

    input  wire             register_reset,
    input  wire             local_valid,
    input  wire             local_write,
    input  wire [31:0]      local_address,
    output wire             local_done,
    output wire [31:0]      local_read_data,
    output wire             local_error
);

    wire [28*32-1:0] pair_status, pair_alignment_errors;
    wire [14*32-1:0] layer_crc_errors, layer_relocks;

    rx_logic #(.WINDOW_END(WINDOW_END)) receive (
        .rx_sclk(rx_sclk), .rx_reset(rx_reset), .rx_config_reset(rx_config_reset), .rx_words(rx_words),
        .delay_loadn(delay_loadn), .delay_move(delay_move),
        .eclk_stop(eclk_stop), .divider_reset(divider_reset),
        .core_clk(core_clk), .core_reset(core_reset), .core_event_start(core_event_start),
        .layer_frame_done(layer_frame_done),
        .cell_valid(cell_valid), .cell_first(cell_first), .cell_slot(cell_slot),
        .cell_address(cell_address), .cell_energy(cell_energy),
        .layer_verdict(layer_verdict), .layer_flags(layer_flags),
        .pair_status(pair_status), .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors), .layer_relocks(layer_relocks)
    );

    rx_registers registers (
        .clock(rx_sclk), .reset(register_reset),
        .local_valid(local_valid), .local_write(local_write), .local_address(local_address),
        .local_done(local_done), .local_read_data(local_read_data), .local_error(local_error),
        .pair_status(pair_status), .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors), .layer_relocks(layer_relocks)
    );

endmodule

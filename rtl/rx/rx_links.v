// Link receivers: I/O primitives of the 28 pairs and the forwarded clock
module rx_links #(
    parameter WINDOW_END = 3
) (
    input  wire [27:0]      rx_data,
    input  wire             rx_clk_in,
    input  wire             rx_reset,
    input  wire             rx_config_reset,
    input  wire             core_clk,
    input  wire             core_reset,
    input  wire             core_event_start,

    output wire             rx_sclk,
    output wire [13:0]      layer_frame_done,
    output wire [13:0]      cell_valid,
    output wire [13:0]      cell_first,
    output wire [14*5-1:0]  cell_slot,
    output wire [14*9-1:0]  cell_address,
    output wire [14*8-1:0]  cell_energy,
    output wire [13:0]      layer_verdict,
    output wire [14*3-1:0]  layer_flags,
    output wire [28*32-1:0] pair_status,
    output wire [28*32-1:0] pair_alignment_errors,
    output wire [14*32-1:0] layer_crc_errors,
    output wire [14*32-1:0] layer_relocks
);

    wire eclk_stop, divider_reset;
    wire [1:0] rx_eclk;

    // Edge clocks of banks 6 and 7, word clock from bank 6
    ECLKSYNCB bank6_sync (.ECLKI(rx_clk_in), .STOP(eclk_stop), .ECLKO(rx_eclk[0]));
    ECLKSYNCB bank7_sync (.ECLKI(rx_clk_in), .STOP(eclk_stop), .ECLKO(rx_eclk[1]));

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(rx_eclk[0]), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
    );

    // Pairs 0 to 15 sit in bank 6, 16 to 27 in bank 7
    wire [28*4-1:0] rx_words;
    wire [27:0]     delay_loadn, delay_move;

    genvar p;
    generate
        for (p = 0; p < 28; p = p + 1) begin : pair
            wire delayed;

            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(rx_data[p]), .LOADN(delay_loadn[p]), .MOVE(delay_move[p]),
                .DIRECTION(1'b0), .Z(delayed), .CFLAG()
            );

            IDDRX2F capture (
                .D(delayed), .SCLK(rx_sclk), .ECLK(rx_eclk[p < 16 ? 0 : 1]),
                .RST(divider_reset), .ALIGNWD(1'b0),
                .Q0(rx_words[4*p+3]), .Q1(rx_words[4*p+2]),
                .Q2(rx_words[4*p+1]), .Q3(rx_words[4*p])
            );
        end
    endgenerate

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

endmodule

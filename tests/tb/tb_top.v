// Top-level testbench: the pins of chickweed_top, receive path checked on the
// cell streams inside it
`timescale 1ns/1ps

module tb_top;

    `include "tb_report.vh"

    localparam integer PAIRS = 28;
    localparam integer LAYERS = 14;
    localparam integer MAX_EVENTS = 256;

    // Pins
    wire [PAIRS-1:0] rx_data;
    wire rx_clk_in, bunch_clock;
    link_driver driver (.data(rx_data), .clock(rx_clk_in), .bunch_clock(bunch_clock));

    reg osc_125 = 1'b0;
    reg board_reset_n = 1'b0;
    reg rgmii_rxc = 1'b0;
    wire [5:0] tx_data;
    wire tx_clk_out;
    wire [3:0] led;
    wire rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
    wire [3:0] rgmii_txd;
    wire mdio;
    wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0] sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;

    chickweed_top dut (
        .rx_data(rx_data), .rx_clk_in(rx_clk_in), .bx_clk_in(bunch_clock),
        .tx_data(tx_data), .tx_clk_out(tx_clk_out),
        .osc_125(osc_125), .board_reset_n(board_reset_n), .led(led),
        .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0),
        .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
        .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
    );

    // Local oscillator and PHY receive clock, unrelated to the bunch clock
    initial forever #4.0 osc_125 = ~osc_125;
    initial begin
        #1.3;
        forever #4.0 rgmii_rxc = ~rgmii_rxc;
    end
    initial #100.0 board_reset_n = 1'b1;

    // Receive path, tapped inside the image
    wire core_clk = dut.core_clk;
    wire core_reset = dut.core_reset;
    wire rx_reset = dut.rx_reset;
    wire rx_sclk = dut.rx_sclk;
    wire core_event_start = dut.core_event_start;
    wire [LAYERS-1:0] layer_frame_done = dut.layer_frame_done;
    wire [LAYERS-1:0] cell_valid = dut.cell_valid;
    wire [LAYERS-1:0] cell_first = dut.cell_first;
    wire [LAYERS*5-1:0] cell_slot = dut.cell_slot;
    wire [LAYERS-1:0] layer_verdict = dut.layer_verdict;
    wire [LAYERS*9-1:0] cell_address = dut.cell_address;
    wire [LAYERS*8-1:0] cell_energy = dut.cell_energy;
    wire [LAYERS*3-1:0] layer_flags = dut.layer_flags;
    wire [PAIRS*32-1:0] pair_status = dut.pair_status;
    wire [PAIRS*32-1:0] pair_alignment_errors = dut.pair_alignment_errors;
    wire [LAYERS*32-1:0] layer_crc_errors = dut.layer_crc_errors;
    wire [LAYERS*32-1:0] layer_relocks = dut.layer_relocks;

    // The receiver's lock bounds count from the release of core_reset, which
    // follows the lock of the PLLs. The check waits for the longest bound.
    integer pll_lock_ns = 20000;
    integer lock_limit_ns;
    initial begin
        if ($value$plusargs("pll_lock_ns=%d", pll_lock_ns)) ;
        lock_limit_ns = 66000 + 2 * pll_lock_ns;
    end

    always @(dut.phase_acquired or dut.latency_bx)
        $display("%0.1f ns: phase acquired %b, latency register %0d", $realtime, dut.phase_acquired,
                 dut.latency_bx);

    `include "rx_checks.vh"

endmodule

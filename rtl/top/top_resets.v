// Domain resets, asserted asynchronously and released on each domain's clock
module top_resets (
    input  wire       board_reset,
    input  wire       pll_a_locked,
    input  wire       pll_b_locked,
    input  wire       pll_c_locked,
    input  wire       bx_present,
    input  wire       rx_present,
    input  wire [6:0] domain_reset_request,
    input  wire       phy_running,

    input  wire       bx_clk,
    input  wire       rx_sclk,
    input  wire       core_clk,
    input  wire       link_clk,
    input  wire       tx_sclk,
    input  wire       eth_clk,
    input  wire       mem_clk,
    input  wire       rgmii_rxc,

    output wire       bx_reset,
    output wire       rx_reset,
    output wire       core_reset,
    output wire       link_reset,
    output wire       tx_reset,
    output wire       eth_reset,
    output wire       mem_reset,
    output wire       rgmii_rx_reset,
    output wire       eth_config_reset,
    output wire       link_config_reset,
    output wire       rx_config_reset
);

    // sources
    wire bunch_down = board_reset | !pll_a_locked | !bx_present;
    wire core_down = bunch_down | !pll_b_locked;
    wire local_down = board_reset | !pll_c_locked;

    reset_sync bx_sync (.clock(bx_clk), .reset_source(bunch_down | domain_reset_request[0]), .reset(bx_reset));
    reset_sync rx_sync (.clock(rx_sclk), .reset_source(board_reset | !rx_present | domain_reset_request[1]), .reset(rx_reset));
    reset_sync core_sync (.clock(core_clk), .reset_source(core_down | domain_reset_request[2]), .reset(core_reset));
    reset_sync link_sync (.clock(link_clk), .reset_source(core_down | domain_reset_request[3]), .reset(link_reset));
    reset_sync tx_sync (.clock(tx_sclk), .reset_source(bunch_down | domain_reset_request[4]), .reset(tx_reset));
    reset_sync eth_sync (.clock(eth_clk), .reset_source(local_down), .reset(eth_reset));
    reset_sync mem_sync (.clock(mem_clk), .reset_source(local_down | domain_reset_request[5]), .reset(mem_reset));
    reset_sync rgmii_sync (.clock(rgmii_rxc), .reset_source(board_reset | !phy_running | domain_reset_request[6]), .reset(rgmii_rx_reset));

    // Settings and counters follow the board reset only, so a clock loss
    // keeps what the host loaded.
    reset_sync eth_config_sync (.clock(eth_clk), .reset_source(board_reset), .reset(eth_config_reset));
    reset_sync link_config_sync (.clock(link_clk), .reset_source(board_reset), .reset(link_config_reset));
    reset_sync rx_config_sync (.clock(rx_sclk), .reset_source(board_reset), .reset(rx_config_reset));

endmodule

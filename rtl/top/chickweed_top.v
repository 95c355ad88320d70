// Sector backend image, top level
//
// The top holds the pins, the three PLLs, the domain resets with their clock
// monitors and the register bus with one slice per clock domain, and connects
// the link receivers, the timing unit, the trigger path and the output framer.
// Interfaces of units not built yet keep their pins with the outputs held
// inactive.
module chickweed_top (
    // input links
    input  wire [27:0] rx_data,
    input  wire        rx_clk_in,

    // bunch clock
    input  wire        bx_clk_in,

    // output links
    output wire [5:0]  tx_data,
    output wire        tx_clk_out,

    // local oscillator and board
    input  wire        osc_125,
    input  wire        board_reset_n,
    output wire [3:0]  led,

    // Ethernet PHY
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    inout  wire [15:0] sdram_dq,
    output wire [1:0]  sdram_dqm
);

`include "rtl/top/trigger_schedule.vh"

    // --------------------------------------------------------------- clocks

    wire bx_clk;
    wire bx_shift_clk;
    wire tx_eclk;
    wire tx_sclk;
    wire core_clk;
    wire link_clk;
    wire rx_sclk;
    wire eth_clk;
    wire mem_clk;
    wire mem_shift_clk;
    wire pll_a_locked;
    wire pll_b_locked;
    wire pll_c_locked;

    top_clocks clocks (
        .bx_clk_in(bx_clk_in),
        .osc_125(osc_125),
        .bx_clk(bx_clk),
        .bx_shift_clk(bx_shift_clk),
        .tx_eclk(tx_eclk),
        .core_clk(core_clk),
        .link_clk(link_clk),
        .eth_clk(eth_clk),
        .mem_clk(mem_clk),
        .mem_shift_clk(mem_shift_clk),
        .pll_a_locked(pll_a_locked),
        .pll_b_locked(pll_b_locked),
        .pll_c_locked(pll_c_locked)
    );

    // ---------------------------------------------------- monitors and resets

    wire bx_reset;
    wire rx_reset;
    wire core_reset;
    wire link_reset;
    wire tx_reset;
    wire eth_reset;
    wire mem_reset;
    wire rgmii_rx_reset;
    wire eth_config_reset;
    wire link_config_reset;
    wire rx_config_reset;

    wire bx_clk_running;
    wire bx_clk_stopped;
    wire rx_present;
    wire rx_lost;

    clock_monitor bx_monitor (
        .monitored_clock(bx_clk),
        .clock(eth_clk),
        .reset(eth_config_reset),
        .present(bx_clk_running),
        .lost(bx_clk_stopped)
    );

    clock_monitor rx_monitor (
        .monitored_clock(rx_sclk),
        .clock(eth_clk),
        .reset(eth_config_reset),
        .present(rx_present),
        .lost(rx_lost)
    );

    // PLL A keeps its VCO running when the bunch clock goes away, so its
    // output alone does not show the loss. Its lock is taken into account.
    wire pll_a_locked_seen;

    sync_level lock_sync (.clock(eth_clk), .level_in(pll_a_locked), .level_out(pll_a_locked_seen));

    // A gap of a few periods leaves PLL A locked and the divided clock
    // running, but PLL A may drop output edges while it lines up again, so
    // the crossing count would fall behind. A missing edge at the pin counts
    // as a loss of the bunch clock.
    wire bx_gap;

    bunch_gap_monitor bx_gap_monitor (
        .bunch_clock(bx_clk_in),
        .clock(eth_clk),
        .reset(eth_reset),
        .gap(bx_gap)
    );

    wire bx_good = bx_clk_running && pll_a_locked_seen && !bx_gap;
    reg  bx_present;
    reg  bx_lost;

    always @(posedge eth_clk or posedge eth_config_reset)
        if (eth_config_reset) begin
            bx_present <= 1'b0;
            bx_lost <= 1'b0;
        end else begin
            bx_present <= bx_good;
            bx_lost <= bx_present && !bx_good;
        end

    wire [6:0] domain_reset_request;
    wire       phy_running = 1'b0;

    top_resets resets (
        .board_reset(!board_reset_n),
        .pll_a_locked(pll_a_locked),
        .pll_b_locked(pll_b_locked),
        .pll_c_locked(pll_c_locked),
        .bx_present(bx_present),
        .rx_present(rx_present),
        .domain_reset_request(domain_reset_request),
        .phy_running(phy_running),
        .bx_clk(bx_clk),
        .rx_sclk(rx_sclk),
        .core_clk(core_clk),
        .link_clk(link_clk),
        .tx_sclk(tx_sclk),
        .eth_clk(eth_clk),
        .mem_clk(mem_clk),
        .rgmii_rxc(rgmii_rxc),
        .bx_reset(bx_reset),
        .rx_reset(rx_reset),
        .core_reset(core_reset),
        .link_reset(link_reset),
        .tx_reset(tx_reset),
        .eth_reset(eth_reset),
        .mem_reset(mem_reset),
        .rgmii_rx_reset(rgmii_rx_reset),
        .eth_config_reset(eth_config_reset),
        .link_config_reset(link_config_reset),
        .rx_config_reset(rx_config_reset)
    );

    // ---------------------------------------------------------- trigger path

    wire        core_event_start;
    wire        link_event_start;
    wire        tx_event_start;
    wire [23:0] event_number;
    wire        tx_enable;
    wire        phase_acquired;
    wire [3:0]  phase_case;
    wire [7:0]  latency_bx;

    wire [13:0]        layer_frame_done;
    wire [13:0]        cell_valid;
    wire [13:0]        cell_first;
    wire [14*5-1:0]    cell_slot;
    wire [14*9-1:0]    cell_address;
    wire [14*8-1:0]    cell_energy;
    wire [13:0]        layer_verdict;
    wire [14*3-1:0]    layer_flags;
    wire [28*32-1:0]   pair_status;
    wire [28*32-1:0]   pair_alignment_errors;
    wire [14*32-1:0]   layer_crc_errors;
    wire [14*32-1:0]   layer_relocks;

    rx_links rx (
        .rx_data(rx_data),
        .rx_clk_in(rx_clk_in),
        .rx_reset(rx_reset),
        .rx_config_reset(rx_config_reset),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_event_start(core_event_start),
        .rx_sclk(rx_sclk),
        .layer_frame_done(layer_frame_done),
        .cell_valid(cell_valid),
        .cell_first(cell_first),
        .cell_slot(cell_slot),
        .layer_verdict(layer_verdict),
        .cell_address(cell_address),
        .cell_energy(cell_energy),
        .layer_flags(layer_flags),
        .pair_status(pair_status),
        .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors),
        .layer_relocks(layer_relocks)
    );

    // The core slot starts later than the default, so the layer completions
    // fall inside the receivers' window with margin on both sides. The link
    // slot is placed behind the sorter's commit and the framer's read behind
    // finalize's first pair, as the schedule derives.
    timing_unit #(
        .CORE_START(CORE_START),
        .LINK_START(LINK_START),
        .TX_START(TX_START),
        .OUTPUT_BX(OUTPUT_BX)
    ) timing (
        .bx_clk(bx_clk),
        .bx_reset(bx_reset),
        .bx_shift_clk(bx_shift_clk),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .link_clk(link_clk),
        .link_reset(link_reset),
        .tx_sclk(tx_sclk),
        .tx_reset(tx_reset),
        .rx_sclk(rx_sclk),
        .rx_reset(rx_reset),
        .layer_frame_done(layer_frame_done),
        .bx_clock_present(bx_present),
        .core_event_start(core_event_start),
        .link_event_start(link_event_start),
        .tx_event_start(tx_event_start),
        .event_number(event_number),
        .tx_enable(tx_enable),
        .phase_acquired(phase_acquired),
        .phase_case(phase_case),
        .latency_bx(latency_bx)
    );

    // run control into the trigger path's domains
    wire config_state;
    wire configuration_core;
    wire configuration_link;
    wire running;
    wire checking;
    wire table_error;
    wire run_refused;
    wire output_enable;
    wire output_enable_tx;

    // The core copy starts set, as run control does, so a configuration
    // state left before core_clk first runs still gives the falling edge
    // that starts the table check.
    wire configuration_left_core;

    sync_level configuration_core_sync (.clock(core_clk), .level_in(!config_state), .level_out(configuration_left_core));
    assign configuration_core = !configuration_left_core;
    sync_level configuration_link_sync (.clock(link_clk), .level_in(config_state), .level_out(configuration_link));
    sync_level output_enable_sync (.clock(tx_sclk), .level_in(output_enable), .level_out(output_enable_tx));

    wire [13:0]      geometry_write_enable;
    wire [10:0]      geometry_write_address;
    wire [31:0]      geometry_write_data;
    wire [13:0]      geometry_read_enable;
    wire [14*32-1:0] geometry_read_data;
    wire [10:0]      cone_radius;
    wire [12:0]      seed_threshold;
    wire             electron_write_enable;
    wire [11:0]      electron_write_address;
    wire             electron_write_data;
    wire [11:0]      electron_read_address;
    wire             electron_read_data;
    wire             frame_write_enable;
    wire [6:0]       frame_write_address;
    wire [47:0]      frame_write_data;
    wire             frame_write_commit;

    trigger_path trigger (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .core_event_start(core_event_start),
        .cell_valid(cell_valid),
        .cell_first(cell_first),
        .cell_slot(cell_slot),
        .cell_address(cell_address),
        .cell_energy(cell_energy),
        .layer_verdict(layer_verdict),
        .layer_flags(layer_flags),
        .geometry_write_enable(geometry_write_enable),
        .geometry_write_address(geometry_write_address),
        .geometry_write_data({14{geometry_write_data}}),
        .geometry_read_enable(geometry_read_enable),
        .geometry_read_data(geometry_read_data),
        .configuration(configuration_core),
        .running(running),
        .checking(checking),
        .table_error(table_error),
        .run_refused(run_refused),
        .output_enable(output_enable),
        .link_clk(link_clk),
        .link_reset(link_reset),
        .link_event_start(link_event_start),
        .event_number(event_number),
        .cone_radius(cone_radius),
        .seed_threshold(seed_threshold),
        .electron_write_enable(electron_write_enable),
        .electron_write_address(electron_write_address),
        .electron_write_data(electron_write_data),
        .electron_read_address(electron_read_address),
        .electron_read_data(electron_read_data),
        .frame_write_enable(frame_write_enable),
        .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data),
        .frame_write_commit(frame_write_commit)
    );

    // The outputs idle in the configuration state, during the table check,
    // after a refused run and until the first event clustered after the check.
    tx_framer #(.READ_OFFSET(READ_OFFSET)) framer (
        .tx_eclk(tx_eclk),
        .tx_reset(tx_reset),
        .link_clk(link_clk),
        .link_reset(link_reset),
        .frame_write_enable(frame_write_enable),
        .frame_write_address(frame_write_address),
        .frame_write_data(frame_write_data),
        .frame_write_commit(frame_write_commit),
        .tx_event_start(tx_event_start),
        .tx_enable(tx_enable && output_enable_tx),
        .tx_sclk(tx_sclk),
        .tx_data(tx_data),
        .tx_clk_out(tx_clk_out)
    );

    // ------------------------------------------------------------ register bus

    // Bus master port. The testbench drives these by hierarchical reference
    // until the Ethernet unit is built.
    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [31:0] reg_address = 32'd0;
    reg  [31:0] reg_write_data = 32'd0;
    wire        reg_done;
    wire [31:0] reg_read_data;
    wire        reg_error;

    wire [5:0]      slice_valid;
    wire            slice_write;
    wire [31:0]     slice_address;
    wire [31:0]     slice_write_data;
    wire [5:0]      slice_done;
    wire [6*32-1:0] slice_read_data;
    wire [5:0]      slice_error;
    wire [5:0]      slice_up;

    register_hub hub (
        .clock(eth_clk),
        .reset(eth_reset),
        .config_reset(eth_config_reset),
        .reg_valid(reg_valid),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_done(reg_done),
        .reg_read_data(reg_read_data),
        .reg_error(reg_error),
        .slice_valid(slice_valid),
        .slice_write(slice_write),
        .slice_address(slice_address),
        .slice_write_data(slice_write_data),
        .slice_done(slice_done),
        .slice_read_data(slice_read_data),
        .slice_error(slice_error),
        .config_state(config_state),
        .domain_reset_request(domain_reset_request),
        .table_error(table_error),
        .checking(checking),
        .run_active(running),
        .run_refused(run_refused),
        .bx_present(bx_present),
        .phase_acquired(phase_acquired),
        .rx_present(rx_present),
        .pll_locked({pll_c_locked, pll_b_locked, pll_a_locked}),
        .domain_in_reset({rgmii_rx_reset, mem_reset, tx_reset, link_reset, core_reset, rx_reset, bx_reset}),
        .bx_lost(bx_lost),
        .rx_lost(rx_lost)
    );

    // slices in the order bx, rx, core, link, tx, mem

    wire [5:0]      local_valid;
    wire [5:0]      local_write;
    wire [6*32-1:0] local_address;
    wire [6*32-1:0] local_write_data;
    wire [5:0]      local_done;
    wire [6*32-1:0] local_read_data;
    wire [5:0]      local_error;
    wire [5:0]      local_reset;

    genvar domain;
    generate
        for (domain = 0; domain < 6; domain = domain + 1) begin : slice
            wire far_clock = domain == 0 ? bx_clk : domain == 1 ? rx_sclk : domain == 2 ? core_clk
                           : domain == 3 ? link_clk : domain == 4 ? tx_sclk : mem_clk;
            wire far_reset = domain == 0 ? bx_reset : domain == 1 ? rx_reset : domain == 2 ? core_reset
                           : domain == 3 ? link_reset : domain == 4 ? tx_reset : mem_reset;

            register_slice bridge (
                .near_clock(eth_clk),
                .near_reset(eth_reset),
                .request_valid(slice_valid[domain]),
                .request_write(slice_write),
                .request_address(slice_address),
                .request_write_data(slice_write_data),
                .request_done(slice_done[domain]),
                .request_read_data(slice_read_data[32*domain +: 32]),
                .request_error(slice_error[domain]),
                .far_up(slice_up[domain]),
                .far_clock(far_clock),
                .far_reset(far_reset),
                .local_valid(local_valid[domain]),
                .local_write(local_write[domain]),
                .local_address(local_address[32*domain +: 32]),
                .local_write_data(local_write_data[32*domain +: 32]),
                .local_done(local_done[domain]),
                .local_read_data(local_read_data[32*domain +: 32]),
                .local_error(local_error[domain]),
                .local_reset(local_reset[domain])
            );
        end
    endgenerate

    bx_registers bx_block (
        .clock(bx_clk),
        .reset(local_reset[0]),
        .local_valid(local_valid[0]),
        .local_write(local_write[0]),
        .local_address(local_address[0 +: 32]),
        .local_done(local_done[0]),
        .local_read_data(local_read_data[0 +: 32]),
        .local_error(local_error[0]),
        .latency_bx(latency_bx),
        .phase_case(phase_case)
    );

    rx_registers rx_block (
        .clock(rx_sclk),
        .reset(local_reset[1]),
        .local_valid(local_valid[1]),
        .local_write(local_write[1]),
        .local_address(local_address[32 +: 32]),
        .local_done(local_done[1]),
        .local_read_data(local_read_data[32 +: 32]),
        .local_error(local_error[1]),
        .pair_status(pair_status),
        .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors),
        .layer_relocks(layer_relocks)
    );

    core_registers core_block (
        .clock(core_clk),
        .reset(local_reset[2]),
        .configuration(configuration_core),
        .local_valid(local_valid[2]),
        .local_write(local_write[2]),
        .local_address(local_address[64 +: 32]),
        .local_write_data(local_write_data[64 +: 32]),
        .local_done(local_done[2]),
        .local_read_data(local_read_data[64 +: 32]),
        .local_error(local_error[2]),
        .geometry_write_enable(geometry_write_enable),
        .geometry_write_address(geometry_write_address),
        .geometry_write_data(geometry_write_data),
        .geometry_read_enable(geometry_read_enable),
        .geometry_read_data(geometry_read_data)
    );

    link_registers link_block (
        .clock(link_clk),
        .config_reset(link_config_reset),
        .reset(local_reset[3]),
        .configuration(configuration_link),
        .local_valid(local_valid[3]),
        .local_write(local_write[3]),
        .local_address(local_address[96 +: 32]),
        .local_write_data(local_write_data[96 +: 32]),
        .local_done(local_done[3]),
        .local_read_data(local_read_data[96 +: 32]),
        .local_error(local_error[3]),
        .cone_radius(cone_radius),
        .seed_threshold(seed_threshold),
        .electron_write_enable(electron_write_enable),
        .electron_write_address(electron_write_address),
        .electron_write_data(electron_write_data),
        .electron_read_address(electron_read_address),
        .electron_read_data(electron_read_data)
    );

    register_absent tx_block (
        .clock(tx_sclk),
        .reset(local_reset[4]),
        .local_valid(local_valid[4]),
        .local_done(local_done[4]),
        .local_read_data(local_read_data[128 +: 32]),
        .local_error(local_error[4])
    );

    register_absent mem_block (
        .clock(mem_clk),
        .reset(local_reset[5]),
        .local_valid(local_valid[5]),
        .local_done(local_done[5]),
        .local_read_data(local_read_data[160 +: 32]),
        .local_error(local_error[5])
    );

    // ---------------------------------------------------------------- SDRAM

    // The clock runs from the shifted PLL output. Every other pin idles:
    // CKE low, chip select high, data released.
    ODDRX1F sdram_clock_out (
        .SCLK(mem_shift_clk),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(sdram_clk)
    );

    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = 2'd0;
    assign sdram_a = 13'd0;
    assign sdram_dqm = 2'b11;
    assign sdram_dq = 16'bz;

    // ------------------------------------------------------------- Ethernet

    // PHY held in reset until the MAC is built
    assign phy_reset_n = 1'b0;
    assign rgmii_txc = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = 4'd0;
    assign mdc = 1'b0;
    assign mdio = 1'bz;

    // ----------------------------------------------------------------- LEDs

    reg [26:0] heartbeat;

    always @(posedge eth_clk or posedge eth_reset)
        if (eth_reset)
            heartbeat <= 27'd0;
        else
            heartbeat <= heartbeat + 27'd1;

    assign led = {phase_acquired, rx_present, bx_present, heartbeat[26]};

endmodule

// Link receivers (rx_links) against the model's layer payloads
`timescale 1ns/1ps

module tb_rx;

    `include "tb_report.vh"

    localparam integer PAIRS = 28;
    localparam integer LAYERS = 14;
    localparam integer MAX_EVENTS = 256;

    // Pins and clocks
    wire [PAIRS-1:0] rx_data, link_data;
    wire rx_clk_in, bunch_clock;
    link_driver driver (.data(link_data), .clock(rx_clk_in), .bunch_clock(bunch_clock));

    reg core_clk = 1'b0;
    reg core_reset = 1'b1;
    reg rx_reset = 1'b1;
    reg core_event_start = 1'b0;

    wire rx_sclk;
    wire [LAYERS-1:0] layer_frame_done, cell_valid, cell_first, layer_verdict;
    wire [LAYERS*5-1:0] cell_slot;
    wire [LAYERS*9-1:0] cell_address;
    wire [LAYERS*8-1:0] cell_energy;
    wire [LAYERS*3-1:0] layer_flags;
    wire [PAIRS*32-1:0] pair_status, pair_alignment_errors;
    wire [LAYERS*32-1:0] layer_crc_errors, layer_relocks;

    rx_links dut (
        .rx_data(rx_data), .rx_clk_in(rx_clk_in), .rx_reset(rx_reset), .rx_config_reset(1'b0),
        .core_clk(core_clk), .core_reset(core_reset), .core_event_start(core_event_start),
        .rx_sclk(rx_sclk), .layer_frame_done(layer_frame_done),
        .cell_valid(cell_valid), .cell_first(cell_first), .cell_slot(cell_slot),
        .cell_address(cell_address), .cell_energy(cell_energy),
        .layer_verdict(layer_verdict), .layer_flags(layer_flags),
        .pair_status(pair_status), .pair_alignment_errors(pair_alignment_errors),
        .layer_crc_errors(layer_crc_errors), .layer_relocks(layer_relocks)
    );

    // The core clock and the event start come from the bunch clock. The start
    // is placed 155 ns after a frame ends on the wire, so the frame reaches
    // the core side about 65 ns before it, in the middle of the receiver's
    // window.
    real core_phase = 0.0;
    integer start_shift = 0;
    integer start_cycle;
    integer core_cycle = 0;

    initial begin
        if ($value$plusargs("core_phase=%f", core_phase)) ;
        if ($value$plusargs("start_shift=%d", start_shift)) ;
        wait (driver.ready);
        start_cycle = ($rtoi(driver.link_phase + 140.0 - core_phase) / 10 + start_shift + 60) % 60;
        #(core_phase);
        forever begin
            #5.0 core_clk = 1'b1;
            #5.0 core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        core_event_start <= (core_cycle + 1) % 60 == start_cycle;
    end

    // Resets. The receive reset is released on rx_sclk once the core side has
    // started the edge clock.
    initial begin
        #200.0 core_reset = 1'b0;
        #800.0;
        @(posedge rx_sclk) rx_reset <= 1'b0;
    end

    // The check waits for the longest lock bound of the specification, 66 us
    // after the release of core_reset at 200 ns
    integer lock_limit_ns = 66200;

    // the testbench places the core event start from the first cycle
    wire events_placed = 1'b1;

    `include "rx_checks.vh"

    // With late frames each pair carries random bits until the first frame
    // of its layer. A bit that would complete the marker is inverted, unless
    // +preamble_markers lets the random bits hold the marker now and then.
    genvar g;
    generate
        for (g = 0; g < PAIRS; g = g + 1) begin : lane
            reg framed = 1'b1;
            reg random_bit = 1'b0;
            assign rx_data[g] = framed ? link_data[g] : random_bit;

            initial begin : preamble
                integer n, lane_seed;
                reg [7:0] recent;
                real first_bit;
                wait (driver.go);
                if (late_frames) begin
                    framed = 1'b0;
                    lane_seed = driver.seed * 7727 + g;
                    recent = 8'd0;
                    first_bit = driver.bit_time(g, first_frame[g / 2] * 288);
                    for (n = 0; driver.bit_time(g, n) < first_bit; n = n + 1) begin
                        if (driver.bit_time(g, n) > $realtime)
                            #(driver.bit_time(g, n) - $realtime);
                        recent = {recent[6:0], 1'b0} | ($random(lane_seed) & 1);
                        if (recent == 8'hE4 && !preamble_markers)
                            recent[0] = 1'b1;
                        random_bit = recent[0];
                    end
                    #(first_bit - $realtime);
                    framed = 1'b1;
                end
            end
        end
    endgenerate

    // first cell WINDOW_END - 30 cycles from the event start, so in the slot before
    initial specified_first_cycle = (dut.WINDOW_END + 30) % 60;

endmodule

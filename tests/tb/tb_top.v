// Top-level testbench: the pins of chickweed_top, the receive path checked on
// the cell streams inside it, then the register bus through its resets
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

    // ------------------------------------------------------- register bus

    wire eth_clk = dut.eth_clk;
    `include "register_port.vh"

    function automatic string request_name(input bit write, input [31:0] address);
        if (write)
            request_name = $sformatf("write %h", address);
        else
            request_name = $sformatf("read %h", address);
    endfunction

    always @(negedge eth_clk)
        if (dut.reg_done === 1'b1 && dut.reg_error === 1'b1)
            check("failed requests return zero read data", dut.reg_read_data === 32'd0,
                  $sformatf("%s: read data %h", request_name(dut.reg_write, dut.reg_address), dut.reg_read_data));

    // A failure right after a good read of a nonzero word, so that data held
    // from that read would show
    task automatic failure_expect(input string name, input [31:0] held_address, input bit write,
                                  input [31:0] address);
        reg [31:0] data;
        bit error;
        register_access(1'b0, held_address, 32'd0, data, error);
        check("nonzero word read before each failure", error === 1'b0 && data !== 32'd0 && !$isunknown(data),
              $sformatf("read %h: %h, error %b", held_address, data, error));
        register_access(write, address, 32'h5A5A_A5A4, data, error);
        check(name, error === 1'b1 && data === 32'd0,
              $sformatf("%s: error %b, read data %h", request_name(write, address), error, data));
    endtask

    task automatic failures_expect(input string name, input [31:0] held_address, input [31:0] address);
        failure_expect(name, held_address, 1'b0, address);
        failure_expect(name, held_address, 1'b1, address);
    endtask

    // A read in the first cycles after a far reset ends may fail, and a
    // repeat within 1 us of the release must be answered.
    task automatic read_after_release(input [31:0] address, output [31:0] data, output bit error);
        realtime released;
        released = $realtime;
        register_access(1'b0, address, 32'd0, data, error);
        while (error && $realtime - released < 1000.0) begin
            #50.0;
            register_access(1'b0, address, 32'd0, data, error);
        end
    endtask

    // Polls status until none of the given domains is in reset, at most 10 us
    task automatic wait_domains_up(input [6:0] domains, output bit up);
        reg [31:0] status;
        bit error;
        realtime started;
        started = $realtime;
        up = 1'b0;
        while (!up && $realtime - started < 10000.0) begin
            register_access(1'b0, 32'h0000_0008, 32'd0, status, error);
            up = !error && (status[22:16] & domains) == 7'd0;
        end
    endtask

    task automatic run_control(input [31:0] value);
        reg [31:0] unused;
        bit error;
        register_access(1'b1, 32'h0000_0004, value, unused, error);
        check("run control written", error === 1'b0, $sformatf("write %h: error %b", value, error));
    endtask

    // receiver error counters: alignment errors of pair p, then CRC errors
    // and relocks of layer l
    localparam integer COUNTERS = PAIRS + 2 * LAYERS;

    function automatic [31:0] counter_address(input integer index);
        if (index < PAIRS)
            counter_address = 32'h0000_0200 + 4 * index;
        else if (index < PAIRS + LAYERS)
            counter_address = 32'h0000_0300 + 4 * (index - PAIRS);
        else
            counter_address = 32'h0000_0380 + 4 * (index - PAIRS - LAYERS);
    endfunction

    function automatic [31:0] counter_value(input integer index);
        if (index < PAIRS)
            counter_value = pair_alignment_errors[32 * index +: 32];
        else if (index < PAIRS + LAYERS)
            counter_value = layer_crc_errors[32 * (index - PAIRS) +: 32];
        else
            counter_value = layer_relocks[32 * (index - PAIRS - LAYERS) +: 32];
    endfunction

    // ------------------------------------------- failed requests, far side

    // Requests that the bx and rx blocks refuse, while the receive checks
    // run, once pair 0 has locked and the latency register is set. They
    // change nothing that the receive checks see.
    reg early_failures_done = 1'b0;

    initial begin : early_failures
        reg [31:0] status, latency;
        bit error;
        integer k;
        declare("failed requests return zero read data");
        declare("nonzero word read before each failure");
        declare("read-only register written");
        declare("unmapped or misaligned address");
        declare("domain in reset");
        declare("error counters nonzero before the resets");
        declare("rx reset keeps the error counters");
        declare("board reset clears every error counter");
        declare("register bus answers after the board reset");
        declare("run control written");
        declare("register bus answers every request");

        wait (board_reset_n === 1'b1 && dut.eth_reset === 1'b0);
        status = 32'd0;
        latency = 32'd0;
        while ((status[0] !== 1'b1 || latency == 32'd0) && $realtime < 100000.0) begin
            #1000.0;
            register_access(1'b0, 32'h0000_0100, 32'd0, status, error);
            register_access(1'b0, 32'h0000_000C, 32'd0, latency, error);
        end

        failure_expect("read-only register written", 32'h0000_000C, 1'b1, 32'h0000_000C);
        failure_expect("read-only register written", 32'h0000_000C, 1'b1, 32'h0000_002C);
        for (k = 0; k < 4; k = k + 1)
            failure_expect("read-only register written", 32'h0000_0100, 1'b1, 32'h0000_0100 + 32'h100 * k);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_0170);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_01FC);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_0270);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_02FC);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_0338);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_037C);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_03B8);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_03FC);
        failures_expect("unmapped or misaligned address", 32'h0000_0100, 32'h0000_0102);
        early_failures_done = 1'b1;
    end

    // ------------------------------------------------ counters and resets

    // After the receive checks: the bx and rx domains held in reset alone,
    // the counters read back after the rx reset, and then a board reset of
    // 1 us, after which every error counter must read zero.
    task register_checks;
        reg [31:0] data;
        reg [31:0] kept_from [0:COUNTERS-1];
        bit error, up;
        integer k, nonzero_alignment, nonzero_crc, nonzero_relocks, kept, cleared;

        $display("%0.1f ns: register checks", $realtime);
        wait (early_failures_done);

        // bx reset
        run_control(32'h0000_0101);
        repeat (40) @(negedge eth_clk);
        failure_expect("domain in reset", 32'h0000_0000, 1'b0, 32'h0000_000C);
        failure_expect("domain in reset", 32'h0000_0000, 1'b0, 32'h0000_002C);
        run_control(32'h0000_0001);

        // rx reset, with the counters taken just before it
        for (k = 0; k < COUNTERS; k = k + 1)
            kept_from[k] = counter_value(k);
        run_control(32'h0000_0201);
        repeat (40) @(negedge eth_clk);
        failure_expect("domain in reset", 32'h0000_0000, 1'b0, 32'h0000_0100);
        failure_expect("domain in reset", 32'h0000_0000, 1'b0, counter_address(PAIRS));
        run_control(32'h0000_0001);
        wait_domains_up(7'b0000011, up);
        check("rx reset keeps the error counters", up, "bx or rx domain still in reset 10 us after the release");

        nonzero_alignment = 0;
        nonzero_crc = 0;
        nonzero_relocks = 0;
        kept = 0;
        for (k = 0; k < COUNTERS; k = k + 1) begin
            read_after_release(counter_address(k), data, error);
            if (!error && data >= kept_from[k])
                kept = kept + 1;
            else
                $display("%0.1f ns: counter %h read %h, error %b, %h before the rx reset", $realtime,
                         counter_address(k), data, error, kept_from[k]);
            if (!error && data != 0) begin
                if (k < PAIRS)
                    nonzero_alignment = nonzero_alignment + 1;
                else if (k < PAIRS + LAYERS)
                    nonzero_crc = nonzero_crc + 1;
                else
                    nonzero_relocks = nonzero_relocks + 1;
            end
        end
        $display("%0.1f ns: nonzero before the board reset: %0d alignment, %0d CRC and %0d relock counters",
                 $realtime, nonzero_alignment, nonzero_crc, nonzero_relocks);
        check("rx reset keeps the error counters", kept == COUNTERS,
              $sformatf("%0d of %0d counters kept", kept, COUNTERS));
        check("error counters nonzero before the resets", nonzero_alignment > 0 && nonzero_crc > 0 && nonzero_relocks > 0,
              $sformatf("%0d alignment, %0d CRC and %0d relock counters nonzero", nonzero_alignment, nonzero_crc,
                        nonzero_relocks));
        register_access(1'b0, 32'h0000_0028, 32'd0, data, error);
        check("error counters nonzero before the resets", !error && data != 0,
              $sformatf("request error count %h, error %b", data, error));

        // board reset
        board_reset_n = 1'b0;
        #1000.0 board_reset_n = 1'b1;
        k = 0;
        while (dut.eth_reset !== 1'b0 && k < 2000) begin
            @(negedge eth_clk);
            k = k + 1;
        end
        register_access(1'b0, 32'h0000_0000, 32'd0, data, error);
        check("register bus answers after the board reset", !error && data == 32'h4341_4C4F,
              $sformatf("identifier %h, error %b", data, error));

        // The request error count comes first, before any failed read adds to it.
        cleared = 0;
        for (k = 0; k < 3; k = k + 1) begin
            register_access(1'b0, 32'h0000_0028 - 4 * k, 32'd0, data, error);
            check("board reset clears every error counter", !error && data == 32'd0,
                  $sformatf("read %h: %h, error %b", 32'h0000_0028 - 4 * k, data, error));
        end
        wait_domains_up(7'b0000010, up);
        check("register bus answers after the board reset", up, "rx domain still in reset 10 us after the board reset");
        for (k = 0; k < COUNTERS; k = k + 1) begin
            read_after_release(counter_address(k), data, error);
            if (!error && data == 32'd0)
                cleared = cleared + 1;
            else
                $display("%0.1f ns: counter %h read %h, error %b, after the board reset", $realtime,
                         counter_address(k), data, error);
        end
        check("board reset clears every error counter", cleared == COUNTERS,
              $sformatf("%0d of %0d receiver counters read zero", cleared, COUNTERS));
        check("register bus answers every request", register_timeouts == 0,
              $sformatf("%0d requests timed out", register_timeouts));
        $display("%0.1f ns: register checks end", $realtime);
    endtask

    // The receive checks end the run through report, so their block has its
    // own report, which runs the register checks first on the image as the
    // receive checks leave it. A second call, from their time-out, waits.
    reg closing = 1'b0;

    task close_run;
        if (closing)
            wait (1'b0);
        closing = 1'b1;
        register_checks();
        report();
    endtask

    if (1) begin : receive
        task report;
            close_run();
        endtask

        wire events_placed = dut.phase_acquired;

        `include "rx_checks.vh"
    end

endmodule

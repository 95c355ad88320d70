// Bunch gap monitor: no gap on a clean bunch clock, a held gap on every missing edge
`timescale 1ns/1ps
module bunch_gap_tb;

    `include "tb_report.vh"

    // the monitor's hold, set apart only to see the hold check fail
    parameter integer HOLD = 255;

    localparam integer LOST_CYCLES = 255;
    localparam real BUNCH = 25.0;
    localparam real JITTER = 0.5;
    localparam real START = 200.0;
    localparam integer CLEAN = 20000;
    localparam integer BETWEEN = 400;

    // eth_clk from its own oscillator, 100 ppm fast, so that the sampling
    // phase sweeps across the bunch clock
    localparam real ETH = 8.0 * (1.0 - 100.0e-6);

    reg eth_clk = 0;
    initial begin : eth_gen
        integer n;
        #(0.37);
        for (n = 1; ; n = n + 1) begin
            eth_clk = 1; #(ETH / 2); eth_clk = 0;
            #(0.37 + n * ETH - $realtime);
        end
    end

    reg bunch_clock = 0;
    reg reset = 1;
    wire gap;

    bunch_gap_monitor #(.HOLD(HOLD)) monitor (
        .bunch_clock(bunch_clock), .clock(eth_clk), .reset(reset), .gap(gap)
    );

    // ------------------------------------------------------------------
    // bunch clock with independent jitter on every edge
    // ------------------------------------------------------------------

    integer duty = 36;
    integer seed = 7;
    integer period = 0;

    function real jitter(input integer unused);
        jitter = JITTER * ($random(seed) % 501) / 500.0;
    endfunction

    // One period, with its rising and falling edge each sent or left out.
    task bunch_period(input bit rise, input bit fall);
        real edge_at;
        begin
            edge_at = START + period * BUNCH + jitter(0);
            #(edge_at - $realtime);
            if (rise)
                bunch_clock = 1;
            edge_at = START + period * BUNCH + duty / 100.0 * BUNCH + jitter(0);
            #(edge_at - $realtime);
            if (fall)
                bunch_clock = 0;
            period = period + 1;
        end
    endtask

    task clean_periods(input integer count);
        integer n;
        for (n = 0; n < count; n = n + 1)
            bunch_period(1, 1);
    endtask

    // ------------------------------------------------------------------
    // gap pulses against the fault windows
    // ------------------------------------------------------------------

    // levels longer than a clean one, from the edges as sent
    real last_change = 0.0;
    real long_start = -1.0;
    real long_end = -1.0;
    always @(bunch_clock) begin
        if ($realtime - last_change > 20.0) begin
            long_start = last_change;
            long_end = $realtime;
        end
        last_change = $realtime;
    end

    // A fault window opens before the long level and closes after the
    // longest gap that the level can give, and no gap may come outside one.
    string  fault = "";
    integer pulses = 0;
    real    pulse_rise = -1.0;
    integer pulse_cycles = 0;
    integer high_cycles = 0;
    reg     gap_before = 0;
    reg     watching = 0;

    always @(posedge eth_clk) begin
        #0.1;
        if (watching) begin
            if (fault == "")
                check("no gap on a clean bunch clock", !gap, $sformatf("duty %0d%%", duty));
            if (gap && !gap_before) begin
                pulses = pulses + 1;
                pulse_rise = $realtime;
                high_cycles = 0;
            end
            if (gap)
                high_cycles = high_cycles + 1;
            else if (gap_before)
                pulse_cycles = high_cycles;
        end
        gap_before = gap;
    end

    reg with_faults = 1;

    // periods with their rising or falling edges left out, then the window
    task fault_periods(input string name, input integer missing, input bit rising);
        integer n, longest;
        real opened, level;
        begin
            fault = name;
            pulses = 0;
            pulse_cycles = 0;
            opened = $realtime;
            if (!with_faults)
                clean_periods(missing);
            else if (rising)
                for (n = 0; n < missing; n = n + 1)
                    bunch_period(0, 1);
            else
                bunch_period(1, 0);
            clean_periods(100);
            level = long_end - long_start;
            longest = LOST_CYCLES + $rtoi(level / ETH) + 1;
            check(name, long_start >= opened && pulses == 1
                        && pulse_rise >= long_start + 3 * ETH && pulse_rise <= long_end + 6 * ETH
                        && pulse_cycles >= LOST_CYCLES && pulse_cycles <= longest,
                  $sformatf("duty %0d%%, level of %0.2f ns: %0d gap pulses, first %0.2f ns into the level, %0d cycles",
                            duty, level, pulses, pulse_rise - long_start, pulse_cycles));
            $display("%s, duty %0d%%: level of %0.2f ns, gap from %0.2f ns into it for %0d cycles",
                     name, duty, level, pulse_rise - long_start, pulse_cycles);
            fault = "";
            clean_periods(BETWEEN);
        end
    endtask

    // ------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------

    initial begin
        if ($value$plusargs("duty=%d", duty)) ;
        with_faults = !$test$plusargs("plant_no_fault");

        declare("no gap on a clean bunch clock");
        declare("gap on one missing rising edge");
        declare("gap on one missing falling edge");
        declare("gap on two missing periods");
        declare("gap on three missing periods");

        // The clock starts after the reset, so the monitor first reports the
        // level before it, and the checks begin once that gap is over.
        #(100);
        reset = 0;
        clean_periods(200);
        watching = 1;
        clean_periods(CLEAN);
        fault_periods("gap on one missing rising edge", 1, 1);
        fault_periods("gap on one missing falling edge", 1, 0);
        fault_periods("gap on two missing periods", 2, 1);
        fault_periods("gap on three missing periods", 3, 1);
        clean_periods(CLEAN);
        report;
    end

endmodule

// Behavioral model of the ECP5 EHXPLLL, simulation only
`timescale 1ns/1ps
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // The feedback output is taken as connected as FEEDBK_PATH says (CLKFB
    // is not followed), and its edges line up with reference edges. The
    // output phases follow CPHASE + FPHASE/8 VCO periods, relative to the
    // feedback output. ENCLKOx, STDBY and PLLWAKESYNC are not modeled.
    localparam integer FEEDBACK = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
                                  (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
                                  (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

    function integer divider;
        input integer output_index;
        begin
            case (output_index)
                0: divider = CLKOP_DIV;
                1: divider = CLKOS_DIV;
                2: divider = CLKOS2_DIV;
                default: divider = CLKOS3_DIV;
            endcase
        end
    endfunction

    function integer eighths;
        input integer output_index;
        begin
            case (output_index)
                0: eighths = 8 * CLKOP_CPHASE + CLKOP_FPHASE;
                1: eighths = 8 * CLKOS_CPHASE + CLKOS_FPHASE;
                2: eighths = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
                default: eighths = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
            endcase
        end
    endfunction

    function integer gcd;
        input integer a, b;
        integer x, y, t;
        begin
            x = a;
            y = b;
            while (y != 0) begin
                t = x % y;
                x = y;
                y = t;
            end
            gcd = x;
        end
    endfunction

    localparam [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

    // VCO periods per comparison and per common period of the outputs. A
    // phase case is the reference edge, counted modulo the number of cases,
    // on which the common period starts.
    integer vco_per_compare, vco_per_common, cases;
    integer lock_time_ns;
    initial begin : setup
        integer k;
        vco_per_compare = CLKFB_DIV * divider(FEEDBACK);
        vco_per_common = vco_per_compare;
        for (k = 0; k < 4; k = k + 1)
            if (ENABLED[k] || k == FEEDBACK)
                vco_per_common = vco_per_common / gcd(vco_per_common, divider(k)) * divider(k);
        cases = vco_per_common / vco_per_compare * CLKI_DIV;
        lock_time_ns = 20000;
        if ($value$plusargs("pll_lock_ns=%d", lock_time_ns)) ;
    end

    // Reference period and loss
    realtime last_reference, reference_period;
    integer  reference_count;
    reg      reference_present;
    initial begin
        last_reference = 0.0;
        reference_period = 0.0;
        reference_count = 0;
        reference_present = 1'b0;
    end

    // Lock: the phase case is drawn when the reference is there and the
    // reset is released, outputs start at half the lock time, LOCK at the end.
    // +pll_phase picks the case of the first lock and +pll_phase_relock that
    // of every later one. A testbench can raise unlock_request to make the
    // PLL lose lock as if its loop had been disturbed.
    reg      unlock_request;
    integer  lock_count;
    reg      running;
    integer  phase_case;
    integer  anchor_edge;
    realtime anchor_time, common_period;
    realtime vco_period;
    realtime start_time;
    reg      acquiring;
    integer  chosen;

    initial begin
        unlock_request = 1'b0;
        lock_count = 0;
        running = 1'b0;
        acquiring = 1'b0;
        LOCK = 1'b0;
        anchor_time = 0.0;
        common_period = 0.0;
        vco_period = 0.0;
    end

    // The loss is looked for once per reference period, not every
    // nanosecond, because each poll costs a simulator time step. The poll
    // stops the outputs itself, because in Verilator a block waiting for the
    // falling edge of reference_present never ran and the outputs went on.
    always begin
        wait (reference_present);
        #(reference_period);
        if (reference_present && $realtime - last_reference > 4.0 * reference_period) begin
            reference_present = 1'b0;
            acquiring = 1'b0;
            running = 1'b0;
            LOCK = 1'b0;
        end
    end

    // one process per reference edge: period, count, then lock and anchor
    always @(posedge CLKI) begin
        if (reference_count > 0)
            reference_period = $realtime - last_reference;
        last_reference = $realtime;
        reference_count = reference_count + 1;
        reference_present = reference_count > 2;

        if (RST === 1'b1 || unlock_request || !reference_present) begin
            acquiring = 1'b0;
            running = 1'b0;
            LOCK = 1'b0;
        end else begin
            if (!acquiring) begin
                acquiring = 1'b1;
                start_time = $realtime;
                if (lock_count > 0 && $value$plusargs("pll_phase_relock=%d", chosen))
                    phase_case = chosen % cases;
                else if ($value$plusargs("pll_phase=%d", chosen))
                    phase_case = chosen % cases;
                else
                    phase_case = $urandom % cases;
                lock_count = lock_count + 1;
            end
            // each common period starts on an edge of the chosen case
            if ((reference_count - 1) % cases == phase_case) begin
                if (anchor_time > 0.0 && $realtime - anchor_time < 1.5 * cases * reference_period)
                    common_period = $realtime - anchor_time;
                else
                    common_period = cases * reference_period;
                anchor_time = $realtime;
                vco_period = common_period / vco_per_common;
                if ($realtime - start_time >= lock_time_ns / 2.0)
                    running = 1'b1;
            end
            if ($realtime - start_time >= lock_time_ns && running)
                LOCK = 1'b1;
        end
    end

    always @(posedge RST or posedge unlock_request) begin
        acquiring = 1'b0;
        running = 1'b0;
        LOCK = 1'b0;
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;

    // Dynamic phase steps, 1/8 VCO period per PHASESTEP falling edge
    integer step_eighths [0:3];
    initial begin
        step_eighths[0] = 0;
        step_eighths[1] = 0;
        step_eighths[2] = 0;
        step_eighths[3] = 0;
    end

    // PHASESEL 0 to 3 select CLKOS, CLKOS2, CLKOS3 and CLKOP
    wire [1:0] selected = {PHASESEL1, PHASESEL0} == 2'd3 ? 2'd0 : {PHASESEL1, PHASESEL0} + 2'd1;
    always @(negedge PHASESTEP)
        if (DPHASE_SOURCE == "ENABLED")
            step_eighths[selected] = step_eighths[selected] + (PHASEDIR === 1'b1 ? -1 : 1);

    always @(negedge PHASELOADREG)
        if (DPHASE_SOURCE == "ENABLED") begin
            step_eighths[0] = 0;
            step_eighths[1] = 0;
            step_eighths[2] = 0;
            step_eighths[3] = 0;
        end

    // Output k has rising edges at anchor + offset + m * period.
    function realtime next_rise;
        input integer k;
        realtime period, offset, since;
        integer m;
        begin
            period = vco_period * divider(k);
            offset = vco_period * (eighths(k) + step_eighths[k] - eighths(FEEDBACK) - step_eighths[FEEDBACK]) / 8.0;
            since = $realtime - anchor_time - offset;
            m = $rtoi($floor(since / period + 1.0e-6)) + 1;
            next_rise = anchor_time + offset + m * period;
        end
    endfunction

    realtime rise_op, rise_os, rise_os2, rise_os3;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    always begin
        wait (running);
        rise_op = next_rise(0);
        #(rise_op - $realtime);
        if (running && ENABLED[0]) CLKOP = 1'b1;
        #(vco_period * CLKOP_DIV / 2.0);
        CLKOP = 1'b0;
    end

    always begin
        wait (running);
        rise_os = next_rise(1);
        #(rise_os - $realtime);
        if (running && ENABLED[1]) CLKOS = 1'b1;
        #(vco_period * CLKOS_DIV / 2.0);
        CLKOS = 1'b0;
    end

    always begin
        wait (running);
        rise_os2 = next_rise(2);
        #(rise_os2 - $realtime);
        if (running && ENABLED[2]) CLKOS2 = 1'b1;
        #(vco_period * CLKOS2_DIV / 2.0);
        CLKOS2 = 1'b0;
    end

    always begin
        wait (running);
        rise_os3 = next_rise(3);
        #(rise_os3 - $realtime);
        if (running && ENABLED[3]) CLKOS3 = 1'b1;
        #(vco_period * CLKOS3_DIV / 2.0);
        CLKOS3 = 1'b0;
    end

    assign CLKINTFB = FEEDBACK == 0 ? CLKOP : FEEDBACK == 1 ? CLKOS : FEEDBACK == 2 ? CLKOS2 : CLKOS3;

endmodule

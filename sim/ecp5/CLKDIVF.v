// Behavioral model of the ECP5 CLKDIVF edge clock divider, simulation only
`timescale 1ns/1ps
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    // The first output rise after a reset falls on the first or the second
    // input rise, from +clkdivf_phase or at random for each reset. A pause of
    // the input clock, as while its PLL relocks, also loses the phase, which
    // +clkdivf_phase_relock then picks.
    integer hold;
    integer chosen;
    reg     align_last;
    realtime last_input, input_period;
    reg     restarted;

    task pick_phase;
        begin
            if ($value$plusargs("clkdivf_phase=%d", chosen))
                hold = chosen % 2;
            else
                hold = $urandom % 2;
        end
    endtask

    initial begin
        if (DIV != "2.0") begin
            $display("CLKDIVF model: DIV %s is not modeled", DIV);
            $finish;
        end
        CDIVX = 1'b0;
        align_last = 1'b0;
        last_input = 0.0;
        input_period = 0.0;
        pick_phase;
    end

    always @(negedge RST)
        pick_phase;

    // ALIGNWD rising edge holds the output for one more input cycle
    always @(posedge CLKI or posedge RST) begin
        if (RST === 1'b1) begin
            CDIVX <= 1'b0;
            align_last <= 1'b0;
        end else begin
            restarted = input_period > 0.0 && $realtime - last_input > 4.0 * input_period;
            if (restarted) begin
                if ($value$plusargs("clkdivf_phase_relock=%d", chosen))
                    hold = chosen % 2;
                else
                    pick_phase;
            end else if (last_input > 0.0)
                input_period = $realtime - last_input;
            last_input = $realtime;
            align_last <= ALIGNWD === 1'b1;
            if (ALIGNWD === 1'b1 && !align_last)
                hold = hold + 1;
            if (hold > 0) begin
                hold = hold - 1;
                if (restarted)
                    CDIVX <= 1'b0;
            end else
                CDIVX <= restarted ? 1'b1 : ~CDIVX;
        end
    end

endmodule

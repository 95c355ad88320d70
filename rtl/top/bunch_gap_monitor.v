// Missing edges of the bunch clock at its pin, seen from eth_clk
//
// eth_clk samples the pin every 8 ns, so a level of the 40 MHz clock is seen
// in one or two samples in a row, three at most when a sample near an edge
// resolves late. Four equal samples mean the level lasted 24 ns or more, that
// is an edge went missing, and the gap output is held high for HOLD cycles so
// the bunch domains see a loss of the bunch clock.
module bunch_gap_monitor #(
    parameter integer LIMIT = 4,
    parameter integer HOLD = 255
) (
    input  wire bunch_clock,
    input  wire clock,
    input  wire reset,
    output wire gap
);

    (* async_reg = "true" *) reg [2:0] sampled = 3'd0;
    always @(posedge clock)
        sampled <= {sampled[1:0], bunch_clock};

    // samples of the same level in a row
    reg [2:0] run;
    always @(posedge clock or posedge reset)
        if (reset)
            run <= 3'd1;
        else if (sampled[2] != sampled[1])
            run <= 3'd1;
        else if (run != LIMIT[2:0])
            run <= run + 3'd1;

    reg [7:0] hold;
    always @(posedge clock or posedge reset)
        if (reset)
            hold <= 8'd0;
        else if (run == LIMIT[2:0])
            hold <= HOLD[7:0];
        else if (hold != 8'd0)
            hold <= hold - 8'd1;

    assign gap = hold != 8'd0;

endmodule

// Forwarded clock monitor and edge clock start sequence, on core_clk.
//
// rx_sclk activity is seen through a toggle. While it is missing the receive
// logic is held in reset. Once it has run for 64 cycles the edge clock is
// stopped, the CLKDIVF and IDDRX2F are reset within the stop, and the receive
// logic is released when rx_sclk runs again. The sequence runs after
// configuration and after every loss of rx_sclk, never for core_reset alone.
module rx_restart (
    input  wire core_clk,
    input  wire core_reset,
    input  wire rx_sclk,

    output reg  eclk_stop,
    output reg  divider_reset,
    output wire rx_restart_reset
);

    // activity toggle on rx_sclk
    reg toggle = 1'b0;
    always @(posedge rx_sclk)
        toggle <= ~toggle;

    (* async_reg = "true" *) reg [2:0] toggle_sync;
    always @(posedge core_clk)
        toggle_sync <= {toggle_sync[1:0], toggle};

    reg [4:0] quiet;
    always @(posedge core_clk) begin
        if (toggle_sync[2] != toggle_sync[1])
            quiet <= 5'd0;
        else if (quiet != 5'd31)
            quiet <= quiet + 5'd1;
    end
    wire present = quiet < 5'd16;

    localparam [2:0] R_ABSENT = 3'd0, R_STOP = 3'd1, R_RESET = 3'd2, R_RELEASE = 3'd3,
                     R_START = 3'd4, R_RUN = 3'd5;

    reg [2:0] state = R_ABSENT;
    reg [6:0] count = 7'd0;
    reg       hold = 1'b1;

    // Once the sequence has finished, core_reset leaves the state machine
    // alone, because the edge clock and rx_sclk do not depend on core_clk and
    // a restart would send every pair back to its eye search. Before that,
    // core_reset starts the sequence again from the beginning.
    wire started = state == R_RUN;

    always @(posedge core_clk) begin
        if (core_reset && !started) begin
            state <= R_ABSENT;
            count <= 7'd0;
            hold <= 1'b1;
            eclk_stop <= 1'b0;
            divider_reset <= 1'b0;
        end else begin
            count <= count + 7'd1;
            case (state)
                R_ABSENT: begin
                    hold <= 1'b1;
                    eclk_stop <= 1'b0;
                    divider_reset <= 1'b0;
                    if (!present)
                        count <= 7'd0;
                    else if (count == 7'd63) begin
                        count <= 7'd0;
                        state <= R_STOP;
                    end
                end

                R_STOP: begin
                    eclk_stop <= 1'b1;
                    if (count == 7'd7) begin
                        count <= 7'd0;
                        state <= R_RESET;
                    end
                end

                R_RESET: begin
                    divider_reset <= 1'b1;
                    if (count == 7'd7) begin
                        count <= 7'd0;
                        state <= R_RELEASE;
                    end
                end

                R_RELEASE: begin
                    divider_reset <= 1'b0;
                    if (count == 7'd7) begin
                        count <= 7'd0;
                        state <= R_START;
                    end
                end

                R_START: begin
                    eclk_stop <= 1'b0;
                    if (!present && count > 7'd15)
                        count <= 7'd16;
                    else if (present && count == 7'd31) begin
                        hold <= 1'b0;
                        state <= R_RUN;
                    end
                end

                R_RUN: begin
                    if (!present) begin
                        hold <= 1'b1;
                        count <= 7'd0;
                        state <= R_ABSENT;
                    end
                end

                default: state <= R_ABSENT;
            endcase
        end
    end

    // released on rx_sclk, asserted at once
    (* async_reg = "true" *) reg [1:0] release_sync = 2'b11;
    always @(posedge rx_sclk or posedge hold)
        if (hold)
            release_sync <= 2'b11;
        else
            release_sync <= {release_sync[0], 1'b0};

    assign rx_restart_reset = release_sync[1];

endmodule

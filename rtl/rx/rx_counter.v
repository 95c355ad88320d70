// Free-running 32-bit event counter, bit-serial to save logic.
//
// The count circulates through a 32-bit shift register with a serial adder
// at its end and is copied to the output once per turn, when it is in
// place, so the output changes at most once per 32 cycles and lags an
// increment by up to 64 cycles. Increments must be at least 32 cycles apart.
// Only the board reset clears it.
module rx_counter (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        increment,
    output reg  [31:0] value
);

    reg [31:0] turning = 32'd0;
    reg        pending = 1'b0;
    reg        carry = 1'b0;
    initial value = 32'd0;

    wire carry_in = start ? pending : carry;

    always @(posedge clk or posedge reset)
        if (reset) begin
            turning <= 32'd0;
            carry <= 1'b0;
            pending <= 1'b0;
            value <= 32'd0;
        end else begin
            turning <= {turning[0] ^ carry_in, turning[31:1]};
            carry <= turning[0] & carry_in;
            pending <= increment || (pending && !start);
            if (start)
                value <= turning;
        end

endmodule

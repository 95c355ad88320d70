// One-cycle event-start strobe of a domain, placed from the event marker.
// Every strobe follows a marker, so a later marker lengthens the slot and
// never leaves an extra strobe at the old place.
module event_strobe #(
    parameter integer CYCLES = 72,
    parameter integer START = 0
) (
    input  wire clk,
    input  wire reset,
    input  wire marker_rise,
    output reg  strobe,
    output wire strobe_next
);

    reg armed;

    localparam integer WIDTH = $clog2(CYCLES);

    // The marker rise is seen two cycles after its capture edge, so reloading
    // with 2 - START puts the strobe START cycles after that edge.
    localparam integer RELOAD = ((2 - START) % CYCLES + CYCLES) % CYCLES;
    localparam integer LAST = CYCLES - 1;
    localparam integer BEFORE_LAST = CYCLES - 2;

    reg [WIDTH-1:0] phase;
    wire [WIDTH-1:0] phase_next = marker_rise ? RELOAD[WIDTH-1:0]
                                : (phase == LAST[WIDTH-1:0]) ? {WIDTH{1'b0}}
                                : phase + 1'b1;

    // The wrap is known one cycle ahead, so the strobe and the logic that
    // it enables in the domain see one LUT after the marker flip-flops.
    reg at_last;
    wire at_last_next = marker_rise ? RELOAD == LAST : phase == BEFORE_LAST[WIDTH-1:0];
    wire wrap_next = marker_rise ? RELOAD == 0 : at_last;

    assign strobe_next = (armed | marker_rise) && wrap_next;

    always @(posedge clk or posedge reset)
        if (reset) begin
            phase <= {WIDTH{1'b0}};
            at_last <= 1'b0;
            armed <= 1'b0;
            strobe <= 1'b0;
        end else begin
            phase <= phase_next;
            at_last <= at_last_next;
            strobe <= strobe_next;
            armed <= (armed | marker_rise) && !wrap_next;
        end

endmodule

// One layer's copy of the frame counter, delayed by one, two and three cycles
//
// The copies are plain registers of frame_ahead, so that the long route to a
// far layer carries no logic. The hierarchy is kept because synthesis would
// otherwise merge the 14 equal copies into one register with a fanout over
// the whole die. There is no reset, so every copy runs in step with
// frame_ahead from configuration on.
(* keep_hierarchy *)
module rx_frame_copy (
    input  wire       clk,
    input  wire [6:0] frame_ahead,
    output reg  [6:0] frame_next,
    output reg  [6:0] frame_count,
    output reg  [6:0] frame_late
);

    initial begin
        frame_next = 7'd1;
        frame_count = 7'd0;
        frame_late = 7'd71;
    end

    always @(posedge clk) begin
        frame_next <= frame_ahead;
        frame_count <= frame_next;
        frame_late <= frame_count;
    end

endmodule

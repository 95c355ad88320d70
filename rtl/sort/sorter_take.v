// Last stage of the take decision: lane 1 takes a head that no other head
// beats, lane 2 one that exactly one other head beats.
(* keep_hierarchy *)
module sorter_take (
    input  wire p,
    input  wire q,
    input  wire p_many,
    input  wire q_many,
    input  wire init,
    output wire taken,
    output wire take1,
    output wire take2
);
    wire none = !(p || q);
    wire one = (p ^ q) && !p_many && !q_many;
    assign taken = none || one;
    assign take1 = none && !init;
    assign take2 = one;
endmodule

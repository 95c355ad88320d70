// Head register enable, the take decision of sorter_take without the lanes
(* keep_hierarchy *)
module sorter_enable (
    input  wire p,
    input  wire q,
    input  wire p_many,
    input  wire q_many,
    output wire taken
);
    assign taken = !(p || q) || ((p ^ q) && !p_many && !q_many);
endmodule

// Live flag of a layer for the next cycle: its list has a head and lane 1 runs
(* keep_hierarchy *)
module sorter_live (
    input  wire taken,
    input  wire left,
    input  wire valid,
    input  wire run,
    output wire live
);
    assign live = (taken ? left : valid) && run;
endmodule

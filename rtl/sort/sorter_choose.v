// Writer choice of the second lane head, kept apart so that its copies stay
(* keep_hierarchy *)
module sorter_choose (
    input  wire first_valid,
    input  wire second_valid,
    input  wire second_wins,
    output wire choose
);
    assign choose = second_valid && (!first_valid || second_wins);
endmodule

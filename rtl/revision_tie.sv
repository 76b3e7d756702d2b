// One REVISION bit, kept as a hierarchy of its own so that synthesis leaves its tie cell in place
(* keep_hierarchy *)
module revision_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule

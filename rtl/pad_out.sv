// Output pad, 16 mA
module pad_out (
  input  logic c2p,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_cell (
    .pad   (pad),
    .c2p   (c2p)
  );

endmodule

// Input pad
module pad_in (
  input  wire  pad,
  output logic p2c
);

  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (p2c)
  );

endmodule

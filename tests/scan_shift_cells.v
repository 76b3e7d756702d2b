// Cells the shift simulation needs beyond the models made from the kit's Liberty

// Clock gate with test enable, after the Liberty statetable (transparent while CLK is low).
// read_liberty leaves it out, as it cannot read a statetable.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// Bond pad of the platform's pad ring, metal only. Its pin is read as an input, because Verilator refuses
// an inout on an input port.
module bondpad_70x70 (
  input pad
);

endmodule

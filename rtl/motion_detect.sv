// Pixel motion, port B against the vertical average (cycle 9)
module motion_detect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] cfg_mshift,

  input  logic       in_valid,
  input  logic       in_sol,
  input  logic       in_eol,
  input  logic       in_last,
  input  logic [9:0] in_ydir,
  input  logic [9:0] in_cdir,
  input  logic [9:0] in_vavg,
  input  logic [9:0] in_yorig,
  input  logic [9:0] in_corig,
  input  logic [9:0] in_pb,

  output logic       out_valid,
  output logic       out_sol,
  output logic       out_eol,
  output logic       out_last,
  output logic [3:0] out_lp,
  output logic [9:0] out_ydir,
  output logic [9:0] out_cdir,
  output logic [9:0] out_yorig,
  output logic [9:0] out_corig,
  output logic [9:0] out_pb
);

  logic [9:0] diff;
  logic [9:0] shifted;
  logic [3:0] lp;

  assign diff    = (in_pb >= in_vavg) ? in_pb - in_vavg : in_vavg - in_pb;
  assign shifted = diff >> cfg_mshift;
  assign lp      = (shifted > 10'd15) ? 4'd15 : shifted[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sol   <= 1'b0;
      out_eol   <= 1'b0;
      out_last  <= 1'b0;
      out_lp    <= '0;
      out_ydir  <= '0;
      out_cdir  <= '0;
      out_yorig <= '0;
      out_corig <= '0;
      out_pb    <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_sol   <= in_sol;
        out_eol   <= in_eol;
        out_last  <= in_last;
        out_lp    <= lp;
        out_ydir  <= in_ydir;
        out_cdir  <= in_cdir;
        out_yorig <= in_yorig;
        out_corig <= in_corig;
        out_pb    <= in_pb;
      end
    end
  end

endmodule

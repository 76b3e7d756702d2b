// Motion-adaptive blend of directional and woven luma, round and clip (cycles 10 and 11)
module blender (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic        in_last,
  input  logic [3:0]  in_lp,
  input  logic [3:0]  in_hold,
  input  logic [9:0]  in_ydir,
  input  logic [9:0]  in_cdir,
  input  logic [9:0]  in_yorig,
  input  logic [9:0]  in_corig,
  input  logic [9:0]  in_pb,

  output logic        out_valid,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_last,
  output logic [19:0] out_interp,
  output logic [19:0] out_orig
);

  logic        mid_valid;
  logic        mid_sol;
  logic        mid_eol;
  logic        mid_last;
  logic [4:0]  mid_w;
  logic [9:0]  mid_ydir;
  logic [9:0]  mid_cdir;
  logic [9:0]  mid_yorig;
  logic [9:0]  mid_corig;
  logic [9:0]  mid_pb;

  logic [3:0]         level;
  logic signed [15:0] delta;
  logic signed [15:0] weight;
  logic [15:0]        mix;
  logic [9:0]         yb;

  function automatic logic [9:0] clip(input logic [9:0] v);
    if (v < 10'd4) begin
      return 10'd4;
    end else if (v > 10'd1019) begin
      return 10'd1019;
    end
    return v;
  endfunction

  // blend weight
  assign level = (in_lp > in_hold) ? in_lp : in_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_sol   <= 1'b0;
      mid_eol   <= 1'b0;
      mid_last  <= 1'b0;
      mid_w     <= '0;
      mid_ydir  <= '0;
      mid_cdir  <= '0;
      mid_yorig <= '0;
      mid_corig <= '0;
      mid_pb    <= '0;
    end else begin
      mid_valid <= in_valid;
      if (in_valid) begin
        mid_sol   <= in_sol;
        mid_eol   <= in_eol;
        mid_last  <= in_last;
        mid_w     <= {1'b0, level} + {4'd0, level[3]};
        mid_ydir  <= in_ydir;
        mid_cdir  <= in_cdir;
        mid_yorig <= in_yorig;
        mid_corig <= in_corig;
        mid_pb    <= in_pb;
      end
    end
  end

  // ydir*w + pb*(16-w) + 8, written as 16*pb + (ydir-pb)*w + 8; the sum stays within 0..16383+8
  assign delta  = $signed({6'd0, mid_ydir}) - $signed({6'd0, mid_pb});
  assign weight = $signed({11'd0, mid_w});
  assign mix    = {2'b0, mid_pb, 4'd8} + 16'(delta * weight);
  assign yb     = mix[13:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_sol    <= 1'b0;
      out_eol    <= 1'b0;
      out_last   <= 1'b0;
      out_interp <= '0;
      out_orig   <= '0;
    end else begin
      out_valid <= mid_valid;
      if (mid_valid) begin
        out_sol    <= mid_sol;
        out_eol    <= mid_eol;
        out_last   <= mid_last;
        out_interp <= {clip(yb), clip(mid_cdir)};
        out_orig   <= {clip(mid_yorig), clip(mid_corig)};
      end
    end
  end

endmodule

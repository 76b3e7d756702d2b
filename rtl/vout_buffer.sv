// Output line buffer: original pixels in OB0 (even x) and OB1 (odd x), interpolated pixels in OB2 and OB3,
// so that one read gives both pixels of an output clock
module vout_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic        wr_sol,
  input  logic [19:0] wr_orig,
  input  logic [19:0] wr_interp,

  input  logic        rd_en,
  input  logic        rd_interp,
  input  logic [9:0]  rd_addr,
  output logic [19:0] rd_p0,
  output logic [19:0] rd_p1
);

  logic [10:0] x_cnt;
  logic [10:0] x;
  logic        sel_interp;
  logic [31:0] rd_data [4];

  // write position along the line
  assign x = wr_sol ? 11'd0 : x_cnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_cnt      <= '0;
      sel_interp <= 1'b0;
    end else begin
      if (wr_valid) begin
        x_cnt <= x + 11'd1;
      end
      if (rd_en) begin
        sel_interp <= rd_interp;
      end
    end
  end

  sram_2p_1024x32 u_ob0 (
    .wr_clk  (clk),
    .wr_en   (wr_valid && !x[0]),
    .wr_addr (x[10:1]),
    .wr_data ({12'd0, wr_orig}),
    .rd_clk  (clk),
    .rd_en   (rd_en && !rd_interp),
    .rd_addr (rd_addr),
    .rd_data (rd_data[0])
  );

  sram_2p_1024x32 u_ob1 (
    .wr_clk  (clk),
    .wr_en   (wr_valid && x[0]),
    .wr_addr (x[10:1]),
    .wr_data ({12'd0, wr_orig}),
    .rd_clk  (clk),
    .rd_en   (rd_en && !rd_interp),
    .rd_addr (rd_addr),
    .rd_data (rd_data[1])
  );

  sram_2p_1024x32 u_ob2 (
    .wr_clk  (clk),
    .wr_en   (wr_valid && !x[0]),
    .wr_addr (x[10:1]),
    .wr_data ({12'd0, wr_interp}),
    .rd_clk  (clk),
    .rd_en   (rd_en && rd_interp),
    .rd_addr (rd_addr),
    .rd_data (rd_data[2])
  );

  sram_2p_1024x32 u_ob3 (
    .wr_clk  (clk),
    .wr_en   (wr_valid && x[0]),
    .wr_addr (x[10:1]),
    .wr_data ({12'd0, wr_interp}),
    .rd_clk  (clk),
    .rd_en   (rd_en && rd_interp),
    .rd_addr (rd_addr),
    .rd_data (rd_data[3])
  );

  assign rd_p0 = sel_interp ? rd_data[2][19:0] : rd_data[0][19:0];
  assign rd_p1 = sel_interp ? rd_data[3][19:0] : rd_data[1][19:0];

endmodule

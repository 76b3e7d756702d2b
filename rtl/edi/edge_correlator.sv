// Direction costs and their pairwise order
//
// The cost of direction d is the five-pixel SAD of the inner pair (line k-2 at x+d,
// line k-1 at x-d) plus that of the outer pair (line k-3 at x+3d, line k at x-3d).
// Each window shift we add the two absolute differences of every direction for pixel
// x+2 and keep the last five of these pair sums, so the five-pixel sums slide along
// the line with one new term a pixel. The costs are then compared in every pair of
// directions, with the range checks of the directional averages beside them, so the
// choice stage gets only registered bits.
module edge_correlator #(
  parameter int N_DIR = 15
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid_w,
  input  logic                        valid_s3,
  input  logic                        valid_s4,
  input  logic                        valid_s5,
  input  logic [N_DIR-1:0][9:0]       inner_upper,
  input  logic [N_DIR-1:0][9:0]       inner_lower,
  input  logic [N_DIR-1:0][9:0]       outer_upper,
  input  logic [N_DIR-1:0][9:0]       outer_lower,
  input  logic [N_DIR-1:0][9:0]       ydir_s3,
  input  logic [9:0]                  low_s3,
  input  logic [9:0]                  high_s3,
  output logic [N_DIR-1:0][N_DIR-1:0] wins_s6,
  output logic [N_DIR-1:0]            range_ok_s6
);

  localparam int D = (N_DIR - 1) / 2;
  localparam int N_PAIRS = N_DIR * (N_DIR - 1) / 2;

  function automatic logic [9:0] abs_diff(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    return diff[10] ? ~diff[9:0] + 10'd1 : diff[9:0];
  endfunction

  // tie order: 0, -1, +1, -2, +2, ...
  function automatic int rank(input int index);
    int d;
    d = index - D;
    return (d < 0) ? -2 * d - 1 : 2 * d;
  endfunction

  function automatic int pair_index(input int a, input int b);
    return a * N_DIR - a * (a + 1) / 2 + (b - a - 1);
  endfunction

  // absolute differences for pixel x+2
  logic [N_DIR-1:0][9:0] inner_diff;
  logic [N_DIR-1:0][9:0] outer_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_diff <= '0;
      outer_diff <= '0;
    end else if (valid_w) begin
      for (int i = 0; i < N_DIR; i++) begin
        inner_diff[i] <= abs_diff(inner_upper[i], inner_lower[i]);
        outer_diff[i] <= abs_diff(outer_upper[i], outer_lower[i]);
      end
    end
  end

  // pair sums of the last five pixels, x+2 down to x-2
  logic [N_DIR-1:0][10:0] pair_sum [4];
  logic [N_DIR-1:0][11:0] near_sum;
  logic [N_DIR-1:0][11:0] far_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        pair_sum[n] <= '0;
      end
      near_sum <= '0;
      far_sum <= '0;
    end else if (valid_s3) begin
      for (int i = 0; i < N_DIR; i++) begin
        pair_sum[0][i] <= 11'(inner_diff[i]) + 11'(outer_diff[i]);
        near_sum[i] <= 12'(pair_sum[0][i]) + 12'(pair_sum[1][i]);
        far_sum[i] <= 12'(pair_sum[2][i]) + 12'(pair_sum[3][i]);
      end
      for (int n = 1; n < 4; n++) begin
        pair_sum[n] <= pair_sum[n-1];
      end
    end
  end

  // costs
  logic [N_DIR-1:0][13:0] cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost <= '0;
    end else if (valid_s4) begin
      for (int i = 0; i < N_DIR; i++) begin
        cost[i] <= 14'(pair_sum[0][i]) + 14'(near_sum[i]) + 14'(far_sum[i]);
      end
    end
  end

  // pairwise order: first_wins holds "a beats b" for index a < b
  logic [N_PAIRS-1:0] first_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_wins <= '0;
    end else if (valid_s5) begin
      for (int a = 0; a < N_DIR; a++) begin
        for (int b = a + 1; b < N_DIR; b++) begin
          if (rank(a) < rank(b)) begin
            first_wins[pair_index(a, b)] <= cost[a] <= cost[b];
          end else begin
            first_wins[pair_index(a, b)] <= cost[a] < cost[b];
          end
        end
      end
    end
  end

  for (genvar a = 0; a < N_DIR; a++) begin : g_wins_row
    for (genvar b = 0; b < N_DIR; b++) begin : g_wins_col
      if (a < b) begin : g_pair
        assign wins_s6[a][b] = first_wins[pair_index(a, b)];
      end else begin : g_none
        assign wins_s6[a][b] = 1'b0;
      end
    end
  end

  // range checks of the directional averages
  logic [N_DIR-1:0] range_ok_s4;
  logic [N_DIR-1:0] range_ok_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_ok_s4 <= '0;
      range_ok_s5 <= '0;
      range_ok_s6 <= '0;
    end else begin
      if (valid_s3) begin
        for (int i = 0; i < N_DIR; i++) begin
          range_ok_s4[i] <= (ydir_s3[i] >= low_s3) && (ydir_s3[i] <= high_s3);
        end
      end
      if (valid_s4) begin
        range_ok_s5 <= range_ok_s4;
      end
      if (valid_s5) begin
        range_ok_s6 <= range_ok_s5;
      end
    end
  end

endmodule

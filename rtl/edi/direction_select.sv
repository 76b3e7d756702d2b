// Direction choice
//
// This is the one-cycle loop: the direction chosen for pixel x sets the consistency
// mask of pixel x+1 on the next valid cycle. A direction is a candidate when its
// directional average passed the range check and it lies within the threshold of
// the previous choice, and we take the candidate that no other candidate beats.
// The vertical direction is always a candidate, and it is the previous choice for
// the first pixel of a line because every line starts with shifts that carry no pixel.
module direction_select #(
  parameter int N_DIR = 15
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        valid_s6,
  input  logic                        pixel_s6,
  input  logic [N_DIR-1:0][N_DIR-1:0] wins_s6,
  input  logic [N_DIR-1:0]            range_ok_s6,
  input  logic [3:0]                  consist,
  output logic [N_DIR-1:0]            dsel_s7
);

  localparam int D = (N_DIR - 1) / 2;
  localparam logic [N_DIR-1:0] VERTICAL = N_DIR'(1) << D;

  logic [N_DIR-1:0] consistent;
  logic [N_DIR-1:0] candidate;
  logic [N_DIR-1:0] chosen;

  // consistency mask
  always_comb begin
    for (int d = 0; d < N_DIR; d++) begin
      consistent[d] = (d == D);
      for (int e = 0; e < N_DIR; e++) begin
        if (((d > e) ? d - e : e - d) <= int'(consist)) begin
          consistent[d] = consistent[d] | dsel_s7[e];
        end
      end
    end
  end

  assign candidate = consistent & (range_ok_s6 | VERTICAL);

  // one-hot priority select
  always_comb begin
    for (int d = 0; d < N_DIR; d++) begin
      chosen[d] = candidate[d];
      for (int e = 0; e < N_DIR; e++) begin
        if (e < d) begin
          chosen[d] = chosen[d] & ~(candidate[e] & wins_s6[e][d]);
        end else if (e > d) begin
          chosen[d] = chosen[d] & ~(candidate[e] & ~wins_s6[d][e]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsel_s7 <= VERTICAL;
    end else if (valid_s6) begin
      dsel_s7 <= pixel_s6 ? chosen : VERTICAL;
    end
  end

endmodule

// Directional interpolation and partition outputs
module edi_interp #(
  parameter int N_DIR = 15,
  localparam int D = (N_DIR - 1) / 2,
  localparam int CHROMA_REACH = 2 * (D / 2),
  localparam int N_CHROMA = CHROMA_REACH + 1,
  localparam int ROOM_W = (CHROMA_REACH >= 8) ? 4 : 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     flush,
  input  logic                     valid_s7,
  input  logic                     pixel_s7,
  input  logic                     first_s7,
  input  logic                     last_s7,
  input  logic                     word_end_s7,
  input  logic [ROOM_W-1:0]        room_s7,
  input  logic [N_DIR-1:0]         dsel_s7,
  input  logic [N_DIR-1:0][9:0]    ydir_s7,
  input  logic [N_CHROMA-1:0][9:0] cdir_s7,
  input  logic [9:0]               yorig_s7,
  input  logic [9:0]               corig_s7,
  input  logic [9:0]               pb_s7,
  input  logic [9:0]               centre_k,
  input  logic                     centre_fld,
  input  logic [1:0]               centre_tail,
  output logic                     out_valid,
  output logic [10:0]              out_x,
  output logic [9:0]               out_line,
  output logic [1:0]               out_tail,
  output logic                     out_fld,
  output logic                     out_sol,
  output logic                     out_eol,
  output logic [9:0]               out_ydir,
  output logic [9:0]               out_cdir,
  output logic [9:0]               out_vavg,
  output logic [9:0]               out_yorig,
  output logic [9:0]               out_corig,
  output logic [9:0]               out_pb,
  // checks
  output logic                     slot_s8,
  output logic                     word_end_s8
);

  // chroma offset: the chosen direction rounded toward zero to even, or vertical
  // when x+dc or x-dc falls outside the line
  logic [N_CHROMA-1:0] csel;

  always_comb begin
    csel = '0;
    for (int i = 0; i < N_DIR; i++) begin
      int offset;
      int magnitude;
      offset = ((i - D) / 2) * 2;
      magnitude = (offset < 0) ? -offset : offset;
      if (magnitude <= int'(room_s7)) begin
        csel[(offset + CHROMA_REACH) / 2] = csel[(offset + CHROMA_REACH) / 2] | dsel_s7[i];
      end else begin
        csel[CHROMA_REACH / 2] = csel[CHROMA_REACH / 2] | dsel_s7[i];
      end
    end
  end

  // one-hot selects
  logic [9:0] ydir_pick;
  logic [9:0] cdir_pick;

  always_comb begin
    ydir_pick = '0;
    for (int i = 0; i < N_DIR; i++) begin
      ydir_pick = ydir_pick | (ydir_s7[i] & {10{dsel_s7[i]}});
    end
    cdir_pick = '0;
    for (int i = 0; i < N_CHROMA; i++) begin
      cdir_pick = cdir_pick | (cdir_s7[i] & {10{csel[i]}});
    end
  end

  // output registers
  logic take;

  assign take = valid_s7 & pixel_s7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_x <= '0;
      out_line <= '0;
      out_tail <= '0;
      out_fld <= 1'b0;
      out_sol <= 1'b0;
      out_eol <= 1'b0;
      out_ydir <= '0;
      out_cdir <= '0;
      out_vavg <= '0;
      out_yorig <= '0;
      out_corig <= '0;
      out_pb <= '0;
      slot_s8 <= 1'b0;
      word_end_s8 <= 1'b0;
    end else begin
      out_valid <= take & ~flush;
      slot_s8 <= valid_s7 & ~flush;
      if (valid_s7) begin
        word_end_s8 <= word_end_s7;
      end
      if (take) begin
        out_x <= first_s7 ? 11'd0 : out_x + 11'd1;
        out_line <= centre_k;
        out_tail <= centre_tail;
        out_fld <= centre_fld;
        out_sol <= first_s7;
        out_eol <= last_s7;
        out_ydir <= ydir_pick;
        out_cdir <= cdir_pick;
        out_vavg <= ydir_s7[D];
        out_yorig <= yorig_s7;
        out_corig <= corig_s7;
        out_pb <= pb_s7;
      end
    end
  end

endmodule

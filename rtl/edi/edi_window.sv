// Interpolation window
//
// Four luma rows hold field lines k-3 to k around the centre pixel x: the outer
// rows reach 3D+2 pixels either side, the inner rows D+2 and lead by a few taps so
// that their words are consumed in the same group as the outer word. A row is
// filled with the first pixel of a line and padded with the last, so every tap
// holds the clamped sample. In the cycle after pixel x reaches the centre we
// register all that x needs from the window (directional averages of Y and C,
// vertical neighbours, original pixel, port B) and carry it with the pixel until the
// direction is known.
module edi_window #(
  parameter int N_DIR = 15,
  localparam int D = (N_DIR - 1) / 2,
  localparam int CHROMA_REACH = 2 * (D / 2),
  localparam int N_CHROMA = CHROMA_REACH + 1,
  localparam int ROOM_W = (CHROMA_REACH >= 8) ? 4 : 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  // feed
  input  logic                       shift,
  input  logic [9:0]                 feed_y0,
  input  logic [9:0]                 feed_y1,
  input  logic [9:0]                 feed_c1,
  input  logic [9:0]                 feed_y2,
  input  logic [9:0]                 feed_c2,
  input  logic [9:0]                 feed_y3,
  input  logic [9:0]                 feed_c3,
  input  logic [9:0]                 feed_pb,
  input  logic                       outer_fill,
  input  logic                       inner_fill,
  input  logic                       outer_pad,
  input  logic                       inner_pad,
  input  logic                       upper_from_bottom,
  input  logic                       lower_from_bottom,
  input  logic                       centre_pixel,
  input  logic                       centre_first,
  input  logic                       centre_last,
  input  logic [ROOM_W-1:0]          centre_room,
  input  logic                       word_end,
  input  logic [9:0]                 line_k,
  input  logic                       line_fld,
  input  logic [1:0]                 line_tail,
  // cost terms for pixel x+2
  output logic [N_DIR-1:0][9:0]      inner_upper,
  output logic [N_DIR-1:0][9:0]      inner_lower,
  output logic [N_DIR-1:0][9:0]      outer_upper,
  output logic [N_DIR-1:0][9:0]      outer_lower,
  // pipeline valid bits
  output logic                       valid_w,
  output logic                       valid_s3,
  output logic                       valid_s4,
  output logic                       valid_s5,
  output logic                       valid_s6,
  output logic                       valid_s7,
  output logic                       pixel_s6,
  // range check terms
  output logic [N_DIR-1:0][9:0]      ydir_s3,
  output logic [9:0]                 low_s3,
  output logic [9:0]                 high_s3,
  // values of the pixel in the choice stage
  output logic [N_DIR-1:0][9:0]      ydir_s7,
  output logic [N_CHROMA-1:0][9:0]   cdir_s7,
  output logic [9:0]                 yorig_s7,
  output logic [9:0]                 corig_s7,
  output logic [9:0]                 pb_s7,
  output logic                       pixel_s7,
  output logic                       first_s7,
  output logic                       last_s7,
  output logic                       word_end_s7,
  output logic [ROOM_W-1:0]          room_s7,
  // line of the centre pixel
  output logic [9:0]                 centre_k,
  output logic                       centre_fld,
  output logic [1:0]                 centre_tail
);

  localparam int OUTER_REACH = 3 * D + 2;
  localparam int INNER_LAG = 3 * ((2 * D) / 3);
  localparam int OUTER_TAPS = 6 * D + 1;
  localparam int INNER_TOP = OUTER_REACH - INNER_LAG;
  localparam int INNER_TAPS = INNER_TOP + D + 1;
  localparam int CHROMA_TAPS = INNER_TOP + CHROMA_REACH + 1;
  localparam int CTRL_W = 4 + ROOM_W;

  // rows: tap 0 is the newest pixel
  logic [OUTER_TAPS-1:0][9:0]  line0;
  logic [INNER_TAPS-1:0][9:0]  line1;
  logic [INNER_TAPS-1:0][9:0]  line2;
  logic [OUTER_TAPS-1:0][9:0]  line3;
  logic [CHROMA_TAPS-1:0][9:0] chroma1;
  logic [CHROMA_TAPS-1:0][9:0] chroma2;
  logic [INNER_LAG-1:0][9:0]   chroma3;
  logic [OUTER_REACH:0][9:0]   pb_line;

  logic [9:0] next_y0;
  logic [9:0] next_y1;
  logic [9:0] next_y2;
  logic [9:0] next_y3;
  logic [9:0] next_c1;
  logic [9:0] next_c2;

  // On the tail lines the inner rows of line Hf-1 are taken from the bottom row,
  // INNER_LAG pixels behind its newest tap.
  assign next_y0 = outer_pad ? line0[0] : feed_y0;
  assign next_y3 = outer_pad ? line3[0] : feed_y3;
  assign next_y1 = inner_pad ? line1[0] : upper_from_bottom ? line3[INNER_LAG-1] : feed_y1;
  assign next_y2 = inner_pad ? line2[0] : lower_from_bottom ? line3[INNER_LAG-1] : feed_y2;
  assign next_c1 = upper_from_bottom ? chroma3[INNER_LAG-1] : feed_c1;
  assign next_c2 = lower_from_bottom ? chroma3[INNER_LAG-1] : feed_c2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line0 <= '0;
      line1 <= '0;
      line2 <= '0;
      line3 <= '0;
      chroma1 <= '0;
      chroma2 <= '0;
      pb_line <= '0;
    end else if (shift) begin
      line0 <= outer_fill ? {OUTER_TAPS{next_y0}} : {line0[OUTER_TAPS-2:0], next_y0};
      line3 <= outer_fill ? {OUTER_TAPS{next_y3}} : {line3[OUTER_TAPS-2:0], next_y3};
      line1 <= inner_fill ? {INNER_TAPS{next_y1}} : {line1[INNER_TAPS-2:0], next_y1};
      line2 <= inner_fill ? {INNER_TAPS{next_y2}} : {line2[INNER_TAPS-2:0], next_y2};
      chroma1 <= {chroma1[CHROMA_TAPS-2:0], next_c1};
      chroma2 <= {chroma2[CHROMA_TAPS-2:0], next_c2};
      pb_line <= {pb_line[OUTER_REACH-1:0], feed_pb};
    end
  end

  // bottom row chroma, kept on the tail lines only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma3 <= '0;
    end else if (shift & lower_from_bottom) begin
      chroma3 <= {chroma3[INNER_LAG-2:0], feed_c3};
    end
  end

  // centre pixel control and its line
  logic              valid_c;
  logic [CTRL_W-1:0] ctrl_w;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      ctrl_w <= '0;
      centre_k <= '0;
      centre_fld <= 1'b0;
      centre_tail <= '0;
    end else begin
      valid_c <= shift;
      if (shift) begin
        ctrl_w <= {centre_pixel, centre_first, centre_last, word_end, centre_room};
      end
      if (shift & centre_first) begin
        centre_k <= line_k;
        centre_fld <= line_fld;
        centre_tail <= line_tail;
      end
    end
  end

  assign valid_w = valid_c & ~flush;

  // cost terms for pixel x+2: tap OUTER_REACH-m of an outer row, INNER_TOP-m of an
  // inner row, holds pixel x+m
  for (genvar i = 0; i < N_DIR; i++) begin : g_terms
    localparam int DIR = i - D;
    assign inner_upper[i] = line1[INNER_TOP - 2 - DIR];
    assign inner_lower[i] = line2[INNER_TOP - 2 + DIR];
    assign outer_upper[i] = line0[OUTER_REACH - 2 - 3 * DIR];
    assign outer_lower[i] = line3[OUTER_REACH - 2 + 3 * DIR];
  end

  // values taken at the centre
  logic [N_DIR-1:0][9:0]    ydir_w;
  logic [N_CHROMA-1:0][9:0] cdir_w;
  logic [9:0]               upper_centre;
  logic [9:0]               lower_centre;

  for (genvar i = 0; i < N_DIR; i++) begin : g_ydir
    localparam int DIR = i - D;
    assign ydir_w[i] = 10'((11'(line1[INNER_TOP - DIR]) + 11'(line2[INNER_TOP + DIR]) + 11'd1) >> 1);
  end

  for (genvar i = 0; i < N_CHROMA; i++) begin : g_cdir
    localparam int OFFSET = 2 * i - CHROMA_REACH;
    assign cdir_w[i] = 10'((11'(chroma1[INNER_TOP - OFFSET]) + 11'(chroma2[INNER_TOP + OFFSET]) + 11'd1) >> 1);
  end

  assign upper_centre = line1[INNER_TOP];
  assign lower_centre = line2[INNER_TOP];

  // carried to the choice stage
  logic [7:3]                   valid_s;
  logic [N_DIR-1:0][9:0]        ydir_s [3:7];
  logic [N_CHROMA-1:0][9:0]     cdir_s [3:7];
  logic [2:0][9:0]              pixel_values_s [3:7];
  logic [CTRL_W-1:0]            ctrl_s [3:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s <= '0;
      for (int n = 3; n <= 7; n++) begin
        ydir_s[n] <= '0;
        cdir_s[n] <= '0;
        pixel_values_s[n] <= '0;
        ctrl_s[n] <= '0;
      end
      low_s3 <= '0;
      high_s3 <= '0;
    end else begin
      valid_s <= flush ? '0 : {valid_s[6:3], valid_w};
      if (valid_w) begin
        ydir_s[3] <= ydir_w;
        cdir_s[3] <= cdir_w;
        pixel_values_s[3] <= {upper_centre, chroma1[INNER_TOP], pb_line[OUTER_REACH]};
        ctrl_s[3] <= ctrl_w;
        low_s3 <= (upper_centre < lower_centre) ? upper_centre : lower_centre;
        high_s3 <= (upper_centre < lower_centre) ? lower_centre : upper_centre;
      end
      for (int n = 4; n <= 7; n++) begin
        if (valid_s[n-1]) begin
          ydir_s[n] <= ydir_s[n-1];
          cdir_s[n] <= cdir_s[n-1];
          pixel_values_s[n] <= pixel_values_s[n-1];
          ctrl_s[n] <= ctrl_s[n-1];
        end
      end
    end
  end

  assign valid_s3 = valid_s[3];
  assign valid_s4 = valid_s[4];
  assign valid_s5 = valid_s[5];
  assign valid_s6 = valid_s[6];
  assign valid_s7 = valid_s[7];
  assign pixel_s6 = ctrl_s[6][CTRL_W-1];
  assign ydir_s3 = ydir_s[3];
  assign ydir_s7 = ydir_s[7];
  assign cdir_s7 = cdir_s[7];
  assign {yorig_s7, corig_s7, pb_s7} = pixel_values_s[7];
  assign {pixel_s7, first_s7, last_s7, word_end_s7, room_s7} = ctrl_s[7];

endmodule

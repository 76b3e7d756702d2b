// Edge-directed interpolator partition
//
// The live field comes in one pixel an entry, three entries a line-store word, and
// a four-line window around pixel x is built from the line store and the live line.
// Every pixel gets the costs of N_DIR edge directions, and the best direction that
// passes the range and consistency checks picks the directional luma and chroma.
// These leave with the vertical average, the original pixel and port B's pixel.
module dei_edi #(
  parameter int N_DIR = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        in_valid,
  input  logic [9:0]  in_y,
  input  logic [9:0]  in_c,
  input  logic [9:0]  in_pb,
  input  logic        in_sol,
  input  logic        in_eol,
  input  logic        in_sof,
  input  logic        in_fld,
  input  logic [1:0]  in_tail,
  input  logic        in_flush,
  input  logic [3:0]  cfg_consist,
  output logic        out_valid,
  output logic [10:0] out_x,
  output logic [9:0]  out_line,
  output logic [1:0]  out_tail,
  output logic        out_fld,
  output logic        out_sol,
  output logic        out_eol,
  output logic [9:0]  out_ydir,
  output logic [9:0]  out_cdir,
  output logic [9:0]  out_vavg,
  output logic [9:0]  out_yorig,
  output logic [9:0]  out_corig,
  output logic [9:0]  out_pb
);

  localparam int D = (N_DIR - 1) / 2;
  localparam int CHROMA_REACH = 2 * (D / 2);
  localparam int N_CHROMA = CHROMA_REACH + 1;
  localparam int ROOM_W = (CHROMA_REACH >= 8) ? 4 : 3;

  // scan is stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic       entry_valid;
  logic [9:0] entry_y;
  logic [9:0] entry_c;
  logic [9:0] entry_pb;
  logic       entry_sol;
  logic       entry_eol;
  logic       entry_sof;
  logic       entry_fld;
  logic [1:0] entry_tail;
  logic       flush;
  logic [3:0] consist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_y <= '0;
      entry_c <= '0;
      entry_pb <= '0;
      entry_sol <= 1'b0;
      entry_eol <= 1'b0;
      entry_sof <= 1'b0;
      entry_fld <= 1'b0;
      entry_tail <= '0;
      flush <= 1'b0;
      consist <= '0;
    end else begin
      entry_valid <= in_valid;
      entry_y <= in_y;
      entry_c <= in_c;
      entry_pb <= in_pb;
      entry_sol <= in_sol;
      entry_eol <= in_eol;
      entry_sof <= in_sof;
      entry_fld <= in_fld;
      entry_tail <= in_tail;
      flush <= in_flush;
      consist <= cfg_consist;
    end
  end

  // line store
  logic              shift;
  logic [9:0]        feed_y0;
  logic [9:0]        feed_y1;
  logic [9:0]        feed_c1;
  logic [9:0]        feed_y2;
  logic [9:0]        feed_c2;
  logic [9:0]        feed_y3;
  logic [9:0]        feed_c3;
  logic [9:0]        feed_pb;
  logic              outer_fill;
  logic              inner_fill;
  logic              outer_pad;
  logic              inner_pad;
  logic              upper_from_bottom;
  logic              lower_from_bottom;
  logic              centre_pixel;
  logic              centre_first;
  logic              centre_last;
  logic [ROOM_W-1:0] centre_room;
  logic              word_end;
  logic [9:0]        line_k;
  logic              line_fld;
  logic [1:0]        line_tail;
  logic              padding;
  logic              group_open;
  logic              read_issue;
  logic [2:0]        request_outer;
  logic [2:0]        request_inner;
  logic [2:0]        request_write;

  line_store #(
    .N_DIR (N_DIR)
  ) u_line_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .entry_valid       (entry_valid),
    .entry_y           (entry_y),
    .entry_c           (entry_c),
    .entry_pb          (entry_pb),
    .entry_sol         (entry_sol),
    .entry_eol         (entry_eol),
    .entry_sof         (entry_sof),
    .entry_fld         (entry_fld),
    .entry_tail        (entry_tail),
    .flush             (flush),
    .shift             (shift),
    .feed_y0           (feed_y0),
    .feed_y1           (feed_y1),
    .feed_c1           (feed_c1),
    .feed_y2           (feed_y2),
    .feed_c2           (feed_c2),
    .feed_y3           (feed_y3),
    .feed_c3           (feed_c3),
    .feed_pb           (feed_pb),
    .outer_fill        (outer_fill),
    .inner_fill        (inner_fill),
    .outer_pad         (outer_pad),
    .inner_pad         (inner_pad),
    .upper_from_bottom (upper_from_bottom),
    .lower_from_bottom (lower_from_bottom),
    .centre_pixel      (centre_pixel),
    .centre_first      (centre_first),
    .centre_last       (centre_last),
    .centre_room       (centre_room),
    .word_end          (word_end),
    .line_k            (line_k),
    .line_fld          (line_fld),
    .line_tail         (line_tail),
    .padding           (padding),
    .group_open        (group_open),
    .read_issue        (read_issue),
    .request_outer     (request_outer),
    .request_inner     (request_inner),
    .request_write     (request_write)
  );

  // window
  logic [N_DIR-1:0][9:0]    inner_upper;
  logic [N_DIR-1:0][9:0]    inner_lower;
  logic [N_DIR-1:0][9:0]    outer_upper;
  logic [N_DIR-1:0][9:0]    outer_lower;
  logic                     valid_w;
  logic                     valid_s3;
  logic                     valid_s4;
  logic                     valid_s5;
  logic                     valid_s6;
  logic                     valid_s7;
  logic                     pixel_s6;
  logic [N_DIR-1:0][9:0]    ydir_s3;
  logic [9:0]               low_s3;
  logic [9:0]               high_s3;
  logic [N_DIR-1:0][9:0]    ydir_s7;
  logic [N_CHROMA-1:0][9:0] cdir_s7;
  logic [9:0]               yorig_s7;
  logic [9:0]               corig_s7;
  logic [9:0]               pb_s7;
  logic                     pixel_s7;
  logic                     first_s7;
  logic                     last_s7;
  logic                     word_end_s7;
  logic [ROOM_W-1:0]        room_s7;
  logic [9:0]               centre_k;
  logic                     centre_fld;
  logic [1:0]               centre_tail;

  edi_window #(
    .N_DIR (N_DIR)
  ) u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (flush),
    .shift             (shift),
    .feed_y0           (feed_y0),
    .feed_y1           (feed_y1),
    .feed_c1           (feed_c1),
    .feed_y2           (feed_y2),
    .feed_c2           (feed_c2),
    .feed_y3           (feed_y3),
    .feed_c3           (feed_c3),
    .feed_pb           (feed_pb),
    .outer_fill        (outer_fill),
    .inner_fill        (inner_fill),
    .outer_pad         (outer_pad),
    .inner_pad         (inner_pad),
    .upper_from_bottom (upper_from_bottom),
    .lower_from_bottom (lower_from_bottom),
    .centre_pixel      (centre_pixel),
    .centre_first      (centre_first),
    .centre_last       (centre_last),
    .centre_room       (centre_room),
    .word_end          (word_end),
    .line_k            (line_k),
    .line_fld          (line_fld),
    .line_tail         (line_tail),
    .inner_upper       (inner_upper),
    .inner_lower       (inner_lower),
    .outer_upper       (outer_upper),
    .outer_lower       (outer_lower),
    .valid_w           (valid_w),
    .valid_s3          (valid_s3),
    .valid_s4          (valid_s4),
    .valid_s5          (valid_s5),
    .valid_s6          (valid_s6),
    .valid_s7          (valid_s7),
    .pixel_s6          (pixel_s6),
    .ydir_s3           (ydir_s3),
    .low_s3            (low_s3),
    .high_s3           (high_s3),
    .ydir_s7           (ydir_s7),
    .cdir_s7           (cdir_s7),
    .yorig_s7          (yorig_s7),
    .corig_s7          (corig_s7),
    .pb_s7             (pb_s7),
    .pixel_s7          (pixel_s7),
    .first_s7          (first_s7),
    .last_s7           (last_s7),
    .word_end_s7       (word_end_s7),
    .room_s7           (room_s7),
    .centre_k          (centre_k),
    .centre_fld        (centre_fld),
    .centre_tail       (centre_tail)
  );

  // costs and their order
  logic [N_DIR-1:0][N_DIR-1:0] wins_s6;
  logic [N_DIR-1:0]            range_ok_s6;

  edge_correlator #(
    .N_DIR (N_DIR)
  ) u_correlator (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_w     (valid_w),
    .valid_s3    (valid_s3),
    .valid_s4    (valid_s4),
    .valid_s5    (valid_s5),
    .inner_upper (inner_upper),
    .inner_lower (inner_lower),
    .outer_upper (outer_upper),
    .outer_lower (outer_lower),
    .ydir_s3     (ydir_s3),
    .low_s3      (low_s3),
    .high_s3     (high_s3),
    .wins_s6     (wins_s6),
    .range_ok_s6 (range_ok_s6)
  );

  // choice
  logic [N_DIR-1:0] dsel_s7;

  direction_select #(
    .N_DIR (N_DIR)
  ) u_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid_s6    (valid_s6),
    .pixel_s6    (pixel_s6),
    .wins_s6     (wins_s6),
    .range_ok_s6 (range_ok_s6),
    .consist     (consist),
    .dsel_s7     (dsel_s7)
  );

  // outputs
  logic slot_s8;
  logic word_end_s8;

  edi_interp #(
    .N_DIR (N_DIR)
  ) u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .valid_s7    (valid_s7),
    .pixel_s7    (pixel_s7),
    .first_s7    (first_s7),
    .last_s7     (last_s7),
    .word_end_s7 (word_end_s7),
    .room_s7     (room_s7),
    .dsel_s7     (dsel_s7),
    .ydir_s7     (ydir_s7),
    .cdir_s7     (cdir_s7),
    .yorig_s7    (yorig_s7),
    .corig_s7    (corig_s7),
    .pb_s7       (pb_s7),
    .centre_k    (centre_k),
    .centre_fld  (centre_fld),
    .centre_tail (centre_tail),
    .out_valid   (out_valid),
    .out_x       (out_x),
    .out_line    (out_line),
    .out_tail    (out_tail),
    .out_fld     (out_fld),
    .out_sol     (out_sol),
    .out_eol     (out_eol),
    .out_ydir    (out_ydir),
    .out_cdir    (out_cdir),
    .out_vavg    (out_vavg),
    .out_yorig   (out_yorig),
    .out_corig   (out_corig),
    .out_pb      (out_pb),
    .slot_s8     (slot_s8),
    .word_end_s8 (word_end_s8)
  );

  // Read age: a word read on one edge has its last pixel at the outputs ten edges
  // later, as the slot that closes its word.
  logic [11:1] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= '0;
    end else begin
      read_age <= flush ? '0 : {read_age[10:1], read_issue};
      if (read_age[11]) begin
        assert (slot_s8 && word_end_s8)
          else $error("line-store word read 10 cycles ago has not reached the outputs");
      end
      for (int s = 0; s < 3; s++) begin
        assert (32'(request_outer[s]) + 32'(request_inner[s]) + 32'(request_write[s]) <= 1)
          else $error("two accesses to line-store SRAM %0d in one cycle", s);
      end
      assert (!group_open || entry_valid || flush)
        else $error("entry group shorter than three entries");
      assert (!padding || !entry_valid || flush)
        else $error("entry arrived while the previous line was padded");
    end
  end

endmodule

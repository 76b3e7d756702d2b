// Line store and line control
//
// Three single-port SRAMs hold field lines k-3, k-2 and k-1, three pixels a word,
// and rotate roles at every line start. The first entry of each word group reads the
// outer word at the live address from the SRAM with line k-3, which takes the live
// word two cycles later, and the inner words INNER_WORDS behind from the other two.
// After a line's last entry we add OUTER_REACH pad entries of our own, so that the
// window reaches the line end. Absent lines at the field edges come from present ones:
// line 0 is written into all three SRAMs, and on the two tail lines the bottom row is
// read from the SRAM with line Hf-1 and the window derives that line's inner rows from it.
module line_store #(
  parameter int N_DIR = 15,
  localparam int D = (N_DIR - 1) / 2,
  localparam int CHROMA_REACH = 2 * (D / 2),
  localparam int ROOM_W = (CHROMA_REACH >= 8) ? 4 : 3
) (
  input  logic              clk,
  input  logic              rst_n,
  // entries
  input  logic              entry_valid,
  input  logic [9:0]        entry_y,
  input  logic [9:0]        entry_c,
  input  logic [9:0]        entry_pb,
  input  logic              entry_sol,
  input  logic              entry_eol,
  input  logic              entry_sof,
  input  logic              entry_fld,
  input  logic [1:0]        entry_tail,
  input  logic              flush,
  // window feed
  output logic              shift,
  output logic [9:0]        feed_y0,
  output logic [9:0]        feed_y1,
  output logic [9:0]        feed_c1,
  output logic [9:0]        feed_y2,
  output logic [9:0]        feed_c2,
  output logic [9:0]        feed_y3,
  output logic [9:0]        feed_c3,
  output logic [9:0]        feed_pb,
  output logic              outer_fill,
  output logic              inner_fill,
  output logic              outer_pad,
  output logic              inner_pad,
  output logic              upper_from_bottom,
  output logic              lower_from_bottom,
  output logic              centre_pixel,
  output logic              centre_first,
  output logic              centre_last,
  output logic [ROOM_W-1:0] centre_room,
  output logic              word_end,
  // line in progress
  output logic [9:0]        line_k,
  output logic              line_fld,
  output logic [1:0]        line_tail,
  // checks
  output logic              padding,
  output logic              group_open,
  output logic              read_issue,
  output logic [2:0]        request_outer,
  output logic [2:0]        request_inner,
  output logic [2:0]        request_write
);

  localparam int OUTER_REACH = 3 * D + 2;
  localparam int INNER_LAG = 3 * ((2 * D) / 3);
  localparam int INNER_WORDS = INNER_LAG / 3;
  localparam int FLAGS_W = 8 + ROOM_W;

  function automatic logic [1:0] next_sram(input logic [1:0] s);
    return (s == 2'd2) ? 2'd0 : s + 2'd1;
  endfunction

  function automatic logic [19:0] word_pixel(input logic [59:0] word, input logic [1:0] phase);
    case (phase)
      2'd0:    return word[59:40];
      2'd1:    return word[39:20];
      default: return word[19:0];
    endcase
  endfunction

  // line state
  logic        active;
  logic [4:0]  pad_count;
  logic [1:0]  phase;
  logic [9:0]  word;
  logic [10:0] pos;
  logic [1:0]  ptr;
  logic [9:0]  k;
  logic        fld;
  logic [1:0]  tail;

  // entry stage: live entries and pad entries
  logic start;
  logic live;
  logic pad;
  logic take;

  assign start = entry_valid & entry_sol;
  assign live = start | (entry_valid & active & ~flush);
  assign pad = (pad_count != 5'd0) & ~flush & ~start;
  assign take = live | pad;

  logic [1:0]  e_phase;
  logic [9:0]  e_word;
  logic [10:0] e_pos;
  logic [1:0]  e_ptr;
  logic [9:0]  e_k;
  logic        e_fld;
  logic [1:0]  e_tail;
  logic        e_first;

  assign e_phase = start ? 2'd0 : phase;
  assign e_word = start ? 10'd0 : word;
  assign e_pos = start ? 11'd0 : pos;
  assign e_ptr = start ? next_sram(ptr) : ptr;
  assign e_k = start ? (entry_sof ? 10'd0 : k + 10'd1) : k;
  assign e_fld = start ? entry_fld : fld;
  assign e_tail = start ? entry_tail : tail;
  assign e_first = (e_k == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pad_count <= '0;
      phase <= '0;
      word <= '0;
      pos <= '0;
      ptr <= '0;
      k <= '0;
      fld <= 1'b0;
      tail <= '0;
    end else begin
      if (take) begin
        phase <= (e_phase == 2'd2) ? 2'd0 : e_phase + 2'd1;
        word <= e_word + 10'(e_phase == 2'd2);
        pos <= e_pos + 11'd1;
      end
      if (start) begin
        ptr <= e_ptr;
        k <= e_k;
        fld <= e_fld;
        tail <= e_tail;
      end
      if (live & entry_eol) begin
        active <= 1'b0;
        pad_count <= 5'd1;
      end else if (start) begin
        active <= 1'b1;
        pad_count <= '0;
      end else if (flush) begin
        active <= 1'b0;
        pad_count <= '0;
      end else if (pad) begin
        pad_count <= (pad_count == 5'(OUTER_REACH)) ? 5'd0 : pad_count + 5'd1;
      end
    end
  end

  assign line_k = k;
  assign line_fld = fld;
  assign line_tail = tail;
  assign padding = (pad_count != 5'd0);
  assign group_open = active & (phase != 2'd0);

  // SRAM schedule: reads on the first entry of a group, the live write on the last
  logic read_slot;
  logic read_row0;
  logic read_row3;
  logic inner_on;
  logic read_row1;
  logic read_row2;
  logic write_live;

  assign read_slot = take & (e_phase == 2'd0);
  assign read_row0 = read_slot & live & ~e_first;
  assign read_row3 = read_slot & live & (e_tail != 2'd0);
  assign inner_on = read_slot & (e_word >= 10'(INNER_WORDS)) & ~(pad & (pad_count > 5'(INNER_LAG)));
  assign read_row1 = inner_on & (e_tail != 2'd2);
  assign read_row2 = inner_on & (e_tail == 2'd0);
  assign write_live = live & (e_phase == 2'd2) & (e_tail == 2'd0);

  logic [1:0] upper_sram;
  logic [1:0] lower_sram;
  logic [1:0] bottom_sram;

  assign upper_sram = next_sram(e_ptr);
  assign lower_sram = next_sram(upper_sram);
  assign bottom_sram = (e_tail == 2'd1) ? lower_sram : upper_sram;

  // entry pipeline, two stages to meet the read data
  logic [2:1]       stage_valid;
  logic [2:1][1:0]  stage_phase;
  logic [2:1]       stage_first;
  logic [2:1][1:0]  stage_tail;
  logic [2:1][1:0]  stage_ptr;
  logic [2:1][9:0]  stage_y;
  logic [2:1][9:0]  stage_c;
  logic [2:1][9:0]  stage_pb;
  logic [2:1][FLAGS_W-1:0] stage_flags;

  logic [ROOM_W-1:0] left_room;
  logic [ROOM_W-1:0] right_room;
  logic [FLAGS_W-1:0] entry_flags;

  assign left_room = (e_pos >= 11'(OUTER_REACH + CHROMA_REACH)) ? ROOM_W'(CHROMA_REACH)
                                                                : ROOM_W'(e_pos - 11'(OUTER_REACH));
  assign right_room = (pad & (pad_count > 5'(OUTER_REACH - CHROMA_REACH)))
                      ? ROOM_W'(5'(OUTER_REACH) - pad_count) : ROOM_W'(CHROMA_REACH);

  assign entry_flags = {
    start,
    e_pos == 11'(INNER_LAG),
    pad,
    pad & (pad_count > 5'(INNER_LAG)),
    e_pos >= 11'(OUTER_REACH),
    e_pos == 11'(OUTER_REACH),
    pad & (pad_count == 5'(OUTER_REACH)),
    e_phase == 2'd2,
    (left_room < right_room) ? left_room : right_room
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_phase <= '0;
      stage_first <= '0;
      stage_tail <= '0;
      stage_ptr <= '0;
      stage_y <= '0;
      stage_c <= '0;
      stage_pb <= '0;
      stage_flags <= '0;
    end else begin
      stage_valid[1] <= take;
      stage_valid[2] <= stage_valid[1] & ~flush;
      if (take) begin
        stage_phase[1] <= e_phase;
        stage_first[1] <= e_first;
        stage_tail[1] <= e_tail;
        stage_ptr[1] <= e_ptr;
        stage_y[1] <= entry_y;
        stage_c[1] <= entry_c;
        stage_pb[1] <= entry_pb;
        stage_flags[1] <= entry_flags;
      end
      if (stage_valid[1]) begin
        stage_phase[2] <= stage_phase[1];
        stage_first[2] <= stage_first[1];
        stage_tail[2] <= stage_tail[1];
        stage_ptr[2] <= stage_ptr[1];
        stage_y[2] <= stage_y[1];
        stage_c[2] <= stage_c[1];
        stage_pb[2] <= stage_pb[1];
        stage_flags[2] <= stage_flags[1];
      end
    end
  end

  // SRAMs
  logic [2:0]       sram_en;
  logic [2:0]       sram_we;
  logic [2:0][9:0]  sram_addr;
  logic [63:0]      sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][63:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      request_outer[s] = (read_row0 & (e_ptr == 2'(s))) | (read_row3 & (bottom_sram == 2'(s)));
      request_inner[s] = (read_row1 & (upper_sram == 2'(s))) | (read_row2 & (lower_sram == 2'(s)));
      request_write[s] = write_live & (e_first | (e_ptr == 2'(s)));
      sram_en[s] = request_outer[s] | request_inner[s] | request_write[s];
      sram_we[s] = request_write[s];
      sram_addr[s] = request_inner[s] ? e_word - 10'(INNER_WORDS) : e_word;
    end
  end

  assign read_issue = |(request_outer | request_inner);
  assign sram_wdata = {4'd0, stage_y[2], stage_c[2], stage_y[1], stage_c[1], entry_y, entry_c};

  sram_1024x64 u_ls0 (
    .clk   (clk),
    .en    (sram_en[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  sram_1024x64 u_ls1 (
    .clk   (clk),
    .en    (sram_en[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  sram_1024x64 u_ls2 (
    .clk   (clk),
    .en    (sram_en[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[2])
  );

  // read data registered at the pins
  logic [2:0]       read_done;
  logic [2:0][59:0] pins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      pins <= '0;
    end else begin
      read_done <= sram_en & ~sram_we;
      for (int s = 0; s < 3; s++) begin
        if (read_done[s]) begin
          pins[s] <= sram_rdata[s][59:0];
        end
      end
    end
  end

  // row feed
  logic [2:0][19:0] sram_pixel;
  logic [1:0]       feed_upper;
  logic [1:0]       feed_lower;
  logic [9:0]       old_y;
  logic [19:0]      upper_pixel;
  logic [19:0]      lower_pixel;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sram_pixel[s] = word_pixel(pins[s], stage_phase[2]);
    end
  end

  assign feed_upper = next_sram(stage_ptr[2]);
  assign feed_lower = next_sram(feed_upper);
  assign old_y = sram_pixel[stage_ptr[2]][19:10];
  assign upper_pixel = sram_pixel[feed_upper];
  assign lower_pixel = sram_pixel[feed_lower];

  assign shift = stage_valid[2] & ~flush;
  assign feed_y0 = stage_first[2] ? stage_y[2] : old_y;
  assign feed_y1 = upper_pixel[19:10];
  assign feed_c1 = upper_pixel[9:0];
  assign feed_y2 = lower_pixel[19:10];
  assign feed_c2 = lower_pixel[9:0];
  assign {feed_y3, feed_c3} = (stage_tail[2] == 2'd0) ? {stage_y[2], stage_c[2]}
                            : (stage_tail[2] == 2'd1) ? lower_pixel : upper_pixel;
  assign feed_pb = stage_pb[2];
  assign upper_from_bottom = (stage_tail[2] == 2'd2);
  assign lower_from_bottom = (stage_tail[2] != 2'd0);
  assign {outer_fill, inner_fill, outer_pad, inner_pad, centre_pixel, centre_first, centre_last,
          word_end, centre_room} = stage_flags[2];

endmodule

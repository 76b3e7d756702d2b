// Output formatter. Every input line starts an output line pair R = W/2 + 119 clocks after its first
// active sample reaches vin_capture: the original line, then the interpolated one, each T/2 clocks with
// the active clocks first, EAV after them and SAV in the last two clocks. The frame line counter n runs
// through 2*Hf + 45 lines and is only reloaded when the pair of a field's line k=0 does not find it at
// 37 + F. Until the first such pair after reset every line is sent as vertical blanking, because the count
// and the buffer contents mean nothing before it. The counter state leads the output registers by two
// clocks (buffer read, then register).
module vout_format (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_lines,

  input  logic        line_start,
  input  logic        line_k0,
  input  logic        line_fld,
  input  logic        meas_ok,
  input  logic [10:0] meas_w,
  input  logic [11:0] meas_t,

  output logic        buf_rd_en,
  output logic        buf_rd_interp,
  output logic [9:0]  buf_rd_addr,
  input  logic [19:0] buf_p0,
  input  logic [19:0] buf_p1,

  output logic [19:0] vout_p0,
  output logic [19:0] vout_p1
);

  // counted from the registered line pulse; with the start edge, the buffer read and the output register
  // it gives R = W/2 + 119
  localparam logic [10:0] START_OFFSET = 11'd114;
  localparam logic [1:0]  BLANK = 2'd0;
  localparam logic [1:0]  DATA  = 2'd1;
  localparam logic [1:0]  TRS0  = 2'd2;
  localparam logic [1:0]  TRS1  = 2'd3;
  localparam logic [19:0] BLANK_PIXEL = {10'h040, 10'h200};

  logic        start_q;
  logic        k0_q;
  logic        fld_q;
  logic        pend;
  logic [10:0] pend_cnt;
  logic        pend_k0;
  logic        pend_fld;
  logic        run;
  logic        synced;
  logic        second;
  logic [10:0] pos;
  logic [10:0] n;
  logic [9:0]  half_w;
  logic [10:0] lout;
  logic [1:0]  kind_q;
  logic        v_q;
  logic        h_q;

  logic [10:0] frame_last;
  logic [10:0] row_last;
  logic [10:0] n_next;
  logic [10:0] n_align;
  logic [10:0] n_sav;
  logic        pair_start;
  logic        row_active;
  logic        sav_active;
  logic [1:0]  kind;
  logic        v;
  logic        h;
  logic [9:0]  xyz;

  assign frame_last = {cfg_lines, 1'b0} + 11'd44;
  assign row_last   = {cfg_lines, 1'b0} + 11'd40;
  assign n_next     = (n >= frame_last) ? 11'd0 : n + 11'd1;
  assign n_align    = 11'd37 + {10'd0, pend_fld};
  assign pair_start = pend && pend_cnt == '0;

  // line-timing pulse from vin_capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      k0_q     <= 1'b0;
      fld_q    <= 1'b0;
      pend     <= 1'b0;
      pend_cnt <= '0;
      pend_k0  <= 1'b0;
      pend_fld <= 1'b0;
    end else begin
      start_q <= line_start && meas_ok;
      k0_q    <= line_k0;
      fld_q   <= line_fld;
      if (start_q) begin
        pend     <= 1'b1;
        pend_cnt <= {1'b0, meas_w[10:1]} + START_OFFSET;
        pend_k0  <= k0_q;
        pend_fld <= fld_q;
      end else if (pair_start) begin
        pend <= 1'b0;
      end else if (pend) begin
        pend_cnt <= pend_cnt - 11'd1;
      end
    end
  end

  // line pair timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run    <= 1'b0;
      synced <= 1'b0;
      second <= 1'b0;
      pos    <= '0;
      n      <= '0;
      half_w <= '0;
      lout   <= '0;
    end else begin
      if (pair_start) begin
        run    <= 1'b1;
        synced <= synced || pend_k0;
        second <= 1'b0;
        pos    <= '0;
        n      <= pend_k0 ? n_align : n_next;
        half_w <= meas_w[10:1];
        lout   <= meas_t[11:1];
      end else if (run) begin
        if (pos != lout - 11'd1) begin
          pos <= pos + 11'd1;
        end else if (!second) begin
          second <= 1'b1;
          pos    <= '0;
          n      <= n_next;
        end else begin
          run <= 1'b0;
        end
      end
    end
  end

  // clock classification
  assign row_active = synced && n >= 11'd41 && n <= row_last;
  assign n_sav      = (second && pend && pend_k0) ? n_align : n_next;
  assign sav_active = synced && n_sav >= 11'd41 && n_sav <= row_last;

  always_comb begin
    kind = BLANK;
    v    = !row_active;
    h    = 1'b1;
    if (run) begin
      if (pos < {1'b0, half_w}) begin
        kind = row_active ? DATA : BLANK;
      end else if (pos == {1'b0, half_w}) begin
        kind = TRS0;
      end else if (pos == {1'b0, half_w} + 11'd1) begin
        kind = TRS1;
      end else if (pos == lout - 11'd2) begin
        kind = TRS0;
      end else if (pos == lout - 11'd1) begin
        kind = TRS1;
        v    = !sav_active;
        h    = 1'b0;
      end
    end
  end

  assign buf_rd_en     = kind == DATA;
  assign buf_rd_interp = second;
  assign buf_rd_addr   = pos[9:0];

  // output registers beside the pads
  assign xyz = {1'b1, 1'b0, v_q, h_q, v_q ^ h_q, h_q, v_q, v_q ^ h_q, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_q  <= BLANK;
      v_q     <= 1'b0;
      h_q     <= 1'b0;
      vout_p0 <= '0;
      vout_p1 <= '0;
    end else begin
      kind_q <= kind;
      v_q    <= v;
      h_q    <= h;
      case (kind_q)
        DATA: begin
          vout_p0 <= buf_p0;
          vout_p1 <= buf_p1;
        end
        TRS0: begin
          vout_p0 <= {10'h3ff, 10'h3ff};
          vout_p1 <= '0;
        end
        TRS1: begin
          vout_p0 <= '0;
          vout_p1 <= {xyz, xyz};
        end
        default: begin
          vout_p0 <= BLANK_PIXEL;
          vout_p1 <= BLANK_PIXEL;
        end
      endcase
    end
  end

endmodule

// Input video capture. Ports A and B are registered beside their pads and the timing reference codes are
// decoded from the Y half of port A. Every sample between SAV and EAV of an active line, and of the two
// blanking lines after a field's last active line (tail lines), is passed to the input FIFO one clock late,
// so that the following EAV can mark it as the last of its line. W and T are measured on every line, and
// each SAV starts a line-timing pulse for the output formatter.
module vin_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] pa_d,
  input  logic [9:0]  pb_d,

  output logic        wr_valid,
  output logic [35:0] wr_data,

  output logic        line_start,
  output logic        line_k0,
  output logic        line_fld,
  output logic        meas_ok,
  output logic [10:0] meas_w,
  output logic [11:0] meas_t
);

  localparam logic [1:0] BLANK  = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] TAIL1  = 2'd2;
  localparam logic [1:0] TAIL2  = 2'd3;

  logic [19:0] pa_q;
  logic [9:0]  pb_q;
  logic [1:0]  trs_cnt;
  logic        act;
  logic [10:0] w_cnt;
  logic [11:0] t_cnt;
  logic        w_seen;
  logic        t_seen;
  logic [1:0]  prev_type;
  logic [1:0]  line_type;
  logic        line_sof;
  logic        line_f;
  logic        blank_seen;
  logic        field_start;
  logic        hold_valid;
  logic [29:0] hold_pix;
  logic        hold_sol;

  logic [9:0]  y;
  logic        code;
  logic        eav;
  logic        sav;
  logic        active_end;
  logic        sample;
  logic [1:0]  sav_type;

  // pad-side registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_q <= '0;
      pb_q <= '0;
    end else begin
      pa_q <= pa_d;
      pb_q <= pb_d;
    end
  end

  // timing reference codes
  assign y          = pa_q[19:10];
  assign code       = (trs_cnt == 2'd3) && y[9];
  assign eav        = code && y[6];
  assign sav        = code && !y[6];
  assign active_end = act && (y == 10'h3ff);
  assign sample     = act && (y != 10'h3ff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trs_cnt <= 2'd0;
    end else if (y == 10'h3ff) begin
      trs_cnt <= 2'd1;
    end else if ((trs_cnt == 2'd1 || trs_cnt == 2'd2) && y == 10'h000) begin
      trs_cnt <= trs_cnt + 2'd1;
    end else begin
      trs_cnt <= 2'd0;
    end
  end

  // line classification at SAV
  always_comb begin
    if (!y[7]) begin
      sav_type = ACTIVE;
    end else if (prev_type == ACTIVE) begin
      sav_type = TAIL1;
    end else if (prev_type == TAIL1) begin
      sav_type = TAIL2;
    end else begin
      sav_type = BLANK;
    end
  end

  // A field starts only after a whole blanking line, EAV and SAV, has been seen since reset. That skips the
  // rest of a field that a reset cut, and it is the same line that the output formatter needs for W and T
  // before it can start the pair of the field's line k=0.
  assign field_start = !y[7] && prev_type != ACTIVE && blank_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_type  <= BLANK;
      line_type  <= BLANK;
      line_sof   <= 1'b0;
      line_f     <= 1'b0;
      blank_seen <= 1'b0;
    end else if (sav) begin
      prev_type  <= sav_type;
      line_type  <= sav_type;
      line_sof   <= field_start;
      line_f     <= y[8];
      blank_seen <= blank_seen || (y[7] && t_seen);
    end
  end

  // active interval and measurements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act    <= 1'b0;
      w_cnt  <= '0;
      t_cnt  <= '0;
      w_seen <= 1'b0;
      t_seen <= 1'b0;
      meas_w  <= '0;
      meas_t  <= '0;
      meas_ok <= 1'b0;
    end else begin
      if (sav) begin
        act   <= 1'b1;
        w_cnt <= '0;
      end else if (active_end) begin
        act    <= 1'b0;
        meas_w <= w_cnt;
        w_seen <= 1'b1;
      end else if (sample && w_cnt != '1) begin
        w_cnt <= w_cnt + 11'd1;
      end

      if (eav) begin
        t_cnt   <= 12'd1;
        t_seen  <= 1'b1;
        if (t_seen) begin
          meas_t  <= t_cnt;
          meas_ok <= w_seen;
        end
      end else if (t_cnt != '1) begin
        t_cnt <= t_cnt + 12'd1;
      end
    end
  end

  // one-sample delay, so that EAV marks the line's last sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_pix   <= '0;
      hold_sol   <= 1'b0;
    end else begin
      if (sample && line_type != BLANK) begin
        hold_valid <= 1'b1;
        hold_pix   <= {pa_q, pb_q};
        hold_sol   <= w_cnt == '0;
      end else if (active_end || sav) begin
        hold_valid <= 1'b0;
      end
    end
  end

  assign wr_valid = hold_valid && (sample || active_end);
  assign wr_data  = {hold_pix, hold_sol, active_end, line_sof, line_f, line_type == TAIL2, line_type == TAIL1};

  // line-timing pulse, in the cycle in which the first active sample is in pa_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      line_k0    <= 1'b0;
      line_fld   <= 1'b0;
    end else begin
      line_start <= sav;
      if (sav) begin
        line_k0  <= field_start;
        line_fld <= y[8];
      end
    end
  end

endmodule

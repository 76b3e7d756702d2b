// Block motion history, 4 bits for every 8x2 block in two 2048x64 SRAMs, 16 blocks (128 pixels) a word.
// Two word banks of flops alternate along the line: while the pixels of one word are blended and folded
// into their bank, the other bank is written back and loaded with the word after next. A block row's
// first line keeps its block maxima in spare words, and its second line reads them back and writes the
// new history. We read a line's first two words at the end of the line before, so a line whose number
// does not follow the previous one takes no part in the history.
module motion_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_lines,
  input  logic        flush,

  input  logic        pix_valid,
  input  logic [10:0] pix_x,
  input  logic [9:0]  pix_line,
  input  logic        pix_fld,
  input  logic        pix_sol,
  input  logic        pix_eol,

  input  logic        lp_valid,
  input  logic [3:0]  lp,
  output logic [3:0]  hold,

  output logic        clear
);

  localparam logic [11:0] SPARE_BASE = 12'd4050;

  // line state
  logic        cur_part;
  logic        cur_odd;
  logic [8:0]  cur_br;
  logic [9:0]  cur_k;
  logic        cur_fld;
  logic        cur_final;
  logic        pred_valid;
  logic [9:0]  pred_k;
  logic        pred_fld;
  logic        field_ok;
  logic [3:0]  hist_top;

  // pixel at cycle 9
  logic [10:0] x9;
  logic        eol9;
  logic [3:0]  blk_max;

  // word banks
  logic [63:0] hist_bank [2];
  logic [63:0] part_bank [2];

  // access sequence
  logic        seq_busy;
  logic [3:0]  seq_step;
  logic        p_wr;
  logic        p_wr_bank;
  logic [11:0] p_wr_addr;
  logic        p_rd;
  logic        p_rd_odd;
  logic [8:0]  p_rd_br;
  logic [3:0]  p_rd_word;
  logic        p_rd_two;

  // read returns
  logic        cap1_valid;
  logic        cap1_sram;
  logic        cap1_part;
  logic        cap1_bank;
  logic        cap2_valid;
  logic        cap2_sram;
  logic        cap2_part;
  logic        cap2_bank;
  logic [1:0]  read_d1;
  logic [1:0]  read_d2;

  logic [10:0] line_sum;
  logic        sol_match;
  logic        sol_in_range;
  logic [10:0] next_sum;
  logic        next_in_range;
  logic [10:0] next_h;

  logic        bank;
  logic [3:0]  blk;
  logic        block_first;
  logic        block_end;
  logic        word_done;
  logic [3:0]  max_now;
  logic [3:0]  hold_raw;
  logic [3:0]  part_raw;
  logic [3:0]  hold_less;
  logic [3:0]  merged;
  logic [3:0]  blk_new;

  logic        op_write;
  logic        op_read;
  logic        op_part;
  logic [3:0]  op_word;
  logic [11:0] op_addr;
  logic        op_bank;
  logic [1:0]  sram_en;
  logic [63:0] sram_rdata [2];
  logic [63:0] cap_data;

  function automatic logic [11:0] hist_addr(input logic [8:0] br, input logic [3:0] word);
    return 12'({br, 4'd0} - {4'd0, br} + {9'd0, word});
  endfunction

  function automatic logic [3:0] max4(input logic [3:0] a, input logic [3:0] b);
    return (a > b) ? a : b;
  endfunction

  // line start (cycle 8)
  assign line_sum     = {1'b0, pix_line} + {10'd0, pix_fld};
  assign sol_match    = pred_valid && pred_k == pix_line && pred_fld == pix_fld;
  assign sol_in_range = line_sum >= 11'd2 && line_sum <= {1'b0, cfg_lines} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_part  <= 1'b0;
      cur_odd   <= 1'b0;
      cur_br    <= '0;
      cur_k     <= '0;
      cur_fld   <= 1'b0;
      cur_final <= 1'b0;
      field_ok  <= 1'b0;
    end else begin
      if (pix_valid && pix_sol) begin
        cur_part  <= sol_match && sol_in_range;
        cur_odd   <= line_sum[0];
        cur_br    <= 9'((line_sum - 11'd2) >> 1);
        cur_k     <= pix_line;
        cur_fld   <= pix_fld;
        cur_final <= line_sum == {1'b0, cfg_lines} + 11'd1;
      end

      // a field counts only when it started at k=0 and saw neither a flush nor a missing line
      if (flush) begin
        field_ok <= 1'b0;
      end else if (pix_valid && pix_sol) begin
        if (pix_line == '0) begin
          field_ok <= 1'b1;
        end else if (!sol_match) begin
          field_ok <= 1'b0;
        end
      end
    end
  end

  // block motion (cycle 9)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x9   <= '0;
      eol9 <= 1'b0;
    end else if (pix_valid) begin
      x9   <= pix_x;
      eol9 <= pix_eol;
    end
  end

  assign bank        = x9[7];
  assign blk         = x9[6:3];
  assign block_first = x9[2:0] == 3'd0;
  assign block_end   = lp_valid && (x9[2:0] == 3'd7 || eol9);
  assign word_done   = block_end && (blk == 4'd15 || eol9);
  assign max_now     = block_first ? lp : max4(blk_max, lp);

  assign hold_raw  = hist_bank[bank][4*blk +: 4];
  assign part_raw  = part_bank[bank][4*blk +: 4];
  // A word past hist_top holds no complete field's history since the clear flag was last set, and reads as 0.
  assign hold      = (cur_part && !clear && x9[10:7] <= hist_top) ? hold_raw : 4'd0;
  assign hold_less = (hold == 4'd0) ? 4'd0 : hold - 4'd1;
  assign merged    = max4(max4(max_now, part_raw), hold_less);
  assign blk_new   = cur_odd ? merged : max_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_max <= '0;
    end else if (lp_valid) begin
      blk_max <= max_now;
    end
  end

  // the prefetch for the line after this one
  assign next_sum      = {1'b0, cur_k} + {10'd0, cur_fld} + 11'd1;
  assign next_in_range = next_sum >= 11'd2 && next_sum <= {1'b0, cfg_lines} + 11'd1;
  assign next_h        = next_sum - 11'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_k     <= '0;
      pred_fld   <= 1'b0;
      clear      <= 1'b1;
      hist_top   <= '0;
    end else begin
      if (word_done && eol9) begin
        pred_valid <= 1'b1;
        pred_k     <= cur_k + 10'd1;
        pred_fld   <= cur_fld;
        // A complete field writes words 0 to this line's last word of every block row. Words past them keep
        // older history, which counts only if a complete field wrote it since the clear flag was last set.
        if (cur_part && cur_final && field_ok) begin
          clear <= 1'b0;
          if (clear || x9[10:7] > hist_top) begin
            hist_top <= x9[10:7];
          end
        end
      end
    end
  end

  // access sequence: one operation every second cycle, write first, then up to four reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_busy  <= 1'b0;
      seq_step  <= '0;
      p_wr      <= 1'b0;
      p_wr_bank <= 1'b0;
      p_wr_addr <= '0;
      p_rd      <= 1'b0;
      p_rd_odd  <= 1'b0;
      p_rd_br   <= '0;
      p_rd_word <= '0;
      p_rd_two  <= 1'b0;
    end else begin
      if (word_done) begin
        seq_busy  <= 1'b1;
        seq_step  <= '0;
        p_wr      <= cur_part;
        p_wr_bank <= bank;
        p_wr_addr <= cur_odd ? hist_addr(cur_br, x9[10:7]) : SPARE_BASE + {8'd0, x9[10:7]};
        if (eol9) begin
          p_rd      <= next_in_range;
          p_rd_odd  <= next_h[0];
          p_rd_br   <= next_h[9:1];
          p_rd_word <= 4'd0;
          p_rd_two  <= 1'b1;
        end else begin
          p_rd      <= cur_part && x9[10:7] <= 4'd12;
          p_rd_odd  <= cur_odd;
          p_rd_br   <= cur_br;
          p_rd_word <= x9[10:7] + 4'd2;
          p_rd_two  <= 1'b0;
        end
      end else if (seq_busy) begin
        seq_step <= seq_step + 4'd1;
        if (seq_step == 4'd8) begin
          seq_busy <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    op_write = seq_busy && seq_step == 4'd0 && p_wr;
    op_part  = seq_step == 4'd4 || seq_step == 4'd8;
    op_word  = p_rd_word + {3'd0, seq_step >= 4'd6};
    op_bank  = op_word[0];
    op_read  = seq_busy && p_rd && !seq_step[0] && seq_step != 4'd0
               && (!op_part || p_rd_odd) && (seq_step <= 4'd4 || p_rd_two);
    if (op_write) begin
      op_addr = p_wr_addr;
    end else if (op_part) begin
      op_addr = SPARE_BASE + {8'd0, op_word};
    end else begin
      op_addr = hist_addr(p_rd_br, op_word);
    end
    sram_en[0] = (op_write || op_read) && !op_addr[11];
    sram_en[1] = (op_write || op_read) && op_addr[11];
  end

  sram_2048x64 u_hist0 (
    .clk   (clk),
    .en    (sram_en[0]),
    .we    (op_write),
    .addr  (op_addr[10:0]),
    .wdata (hist_bank[p_wr_bank]),
    .rdata (sram_rdata[0])
  );

  sram_2048x64 u_hist1 (
    .clk   (clk),
    .en    (sram_en[1]),
    .we    (op_write),
    .addr  (op_addr[10:0]),
    .wdata (hist_bank[p_wr_bank]),
    .rdata (sram_rdata[1])
  );

  // The read is a two-cycle path by design (9.0 ns at the slow corner), so its data is taken exactly
  // two cycles after the read and the SRAM is left idle in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap1_valid <= 1'b0;
      cap1_sram  <= 1'b0;
      cap1_part  <= 1'b0;
      cap1_bank  <= 1'b0;
      cap2_valid <= 1'b0;
      cap2_sram  <= 1'b0;
      cap2_part  <= 1'b0;
      cap2_bank  <= 1'b0;
      read_d1    <= '0;
      read_d2    <= '0;
    end else begin
      cap1_valid <= op_read;
      cap1_sram  <= op_addr[11];
      cap1_part  <= op_part;
      cap1_bank  <= op_bank;
      cap2_valid <= cap1_valid;
      cap2_sram  <= cap1_sram;
      cap2_part  <= cap1_part;
      cap2_bank  <= cap1_bank;
      read_d1    <= sram_en & {2{!op_write}};
      read_d2    <= read_d1;
    end
  end

  assign cap_data = sram_rdata[cap2_sram];

  // word banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_bank[0] <= '0;
      hist_bank[1] <= '0;
      part_bank[0] <= '0;
      part_bank[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (cap2_valid && !cap2_part && cap2_bank == b[0]) begin
          hist_bank[b] <= cap_data;
        end else if (block_end && bank == b[0]) begin
          for (int i = 0; i < 16; i++) begin
            if (i == int'(blk)) begin
              hist_bank[b][4*i +: 4] <= blk_new;
            end else if (eol9 && i > int'(blk)) begin
              hist_bank[b][4*i +: 4] <= 4'd0;
            end
          end
        end
        if (cap2_valid && cap2_part && cap2_bank == b[0]) begin
          part_bank[b] <= cap_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // A word may close once the sequence has made its last access. The last word of a line of 8 modulo
      // 128 pixels closes at step 7 of the word before's sequence, whose steps 5 to 8 are empty.
      assert (!(word_done && seq_busy && (p_rd_two || seq_step < 4'd5)))
        else $error("history word done before the sequence's last access");
      assert (!(seq_busy && !p_rd_two && seq_step >= 4'd5 && (op_read || op_write)))
        else $error("history access in the steps that a word may cut");
      assert (!(|(sram_en & read_d1))) else $error("history SRAM accessed in the cycle after a read");
      assert (cap2_valid == |read_d2) else $error("history read data not taken two cycles after the read");
      if (cap2_valid) begin
        assert (read_d2[cap2_sram]) else $error("history read data taken from the wrong SRAM");
      end
      assert (!(cap2_valid && block_end && cap2_bank == bank && !cap2_part))
        else $error("history bank loaded while in use");
    end
  end

endmodule

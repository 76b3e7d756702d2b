// History controller's access sequence, cycle by cycle, at the end of one history line
module history_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        cur_part,
  input logic [9:0]  cur_k,
  input logic        cur_fld,
  input logic [10:0] x9,
  input logic        lp_valid,
  input logic        eol9,
  input logic        word_done,
  input logic        seq_busy,
  input logic [3:0]  seq_step,
  input logic        p_rd_two,
  input logic        op_write,
  input logic        op_read,
  input logic        op_part,
  input logic [11:0] op_addr,
  input logic        op_bank,
  input logic        cap2_valid,
  input logic        cap2_part,
  input logic        cap2_bank
);

  int lines_done;
  int after;

  initial begin
    lines_done = 0;
    after = 0;
  end

  task automatic show();
    $display("TRACE k=%0d bit=%0d x9=%0d lp=%0d eol=%0d done=%0d busy=%0d step=%0d two=%0d | write=%0d read=%0d part=%0d addr=%0d bank=%0d | take=%0d part=%0d bank=%0d",
             cur_k, cur_fld, x9, lp_valid, eol9, word_done, seq_busy, seq_step, p_rd_two, op_write, op_read, op_part,
             op_addr, op_bank, cap2_valid, cap2_part, cap2_bank);
  endtask

  // every cycle of the chosen history line in which the sequence runs, a word closes or read data is
  // taken, and 12 cycles after the line's last word
  always @(posedge clk) begin
    if (rst_n && cur_part && word_done && eol9) begin
      lines_done <= lines_done + 1;
    end
    if (rst_n && lines_done == 8 && cur_part && after == 0 && (seq_busy || word_done || cap2_valid)) begin
      show();
    end
    if (rst_n && lines_done == 8 && cur_part && word_done && eol9) begin
      after <= 1;
    end else if (after > 0 && after <= 12) begin
      after <= after + 1;
      show();
    end
  end

endmodule

bind motion_history history_trace u_history_trace (.*);

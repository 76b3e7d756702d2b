// Output FIFO from core_clk to vin_clk, 16 entries with Gray pointers. It carries each line's original and
// blended pixels to the output buffer, one entry a vin_clk. The flush handshake is the one of the input
// FIFO. After a flush the core side drops pixels up to the next line start.
module vout_fifo #(
  parameter int WIDTH = 41
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_req,
  input  logic             wr_ready,
  input  logic             wr_valid,
  input  logic             wr_sol,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_stop,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_req,
  input  logic             rd_ready,
  output logic             rd_stop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] mem [16];
  logic [WIDTH-1:0] pick2 [8];
  logic [WIDTH-1:0] pick4 [4];
  logic [WIDTH-1:0] pick8 [2];

  logic [4:0] wr_ptr;
  logic [4:0] wr_gray;
  logic       wr_ack;
  logic       wr_open;
  logic [4:0] rd_gray_s;
  logic       rd_stop_s;
  logic       rd_ack_s;
  logic [4:0] rd_bin_s;
  logic       wr_run;
  logic       wr_clear;
  logic       wr_full;
  logic       wr_en;
  logic [4:0] wr_ptr_next;
  logic       wr_settled;

  logic [4:0] rd_ptr;
  logic [4:0] rd_gray;
  logic       rd_ack;
  logic [4:0] wr_gray_s;
  logic       wr_stop_s;
  logic       wr_ack_s;
  logic       rd_run;
  logic       rd_clear;
  logic [4:0] rd_ptr_next;
  logic       rd_settled;

  function automatic logic [4:0] gray_to_bin(input logic [4:0] g);
    logic [4:0] b;
    b[4] = g[4];
    for (int i = 3; i >= 0; i--) begin
      b[i] = b[i+1] ^ g[i];
    end
    return b;
  endfunction

  // write side (core)
  synchronizer #(.WIDTH(7)) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     ({rd_gray, rd_stop, rd_ack}),
    .q     ({rd_gray_s, rd_stop_s, rd_ack_s})
  );

  assign rd_bin_s = gray_to_bin(rd_gray_s);
  assign wr_run      = wr_ready && !wr_stop && !wr_ack && !rd_stop_s && !rd_ack_s;
  assign wr_clear    = rd_stop_s || (wr_stop && rd_ack_s);
  assign wr_full     = (wr_ptr - rd_bin_s) == 5'd16;
  assign wr_en       = wr_run && wr_valid && (wr_open || wr_sol) && !wr_full;
  assign wr_ptr_next = wr_ptr + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
      wr_stop <= 1'b1;
      wr_ack  <= 1'b0;
      wr_open <= 1'b0;
    end else begin
      if (wr_clear) begin
        wr_ptr  <= '0;
        wr_gray <= '0;
      end else if (wr_en) begin
        wr_ptr  <= wr_ptr_next;
        wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end

      wr_stop <= wr_req || (wr_stop && !(rd_ack_s && wr_ptr == '0));
      wr_ack  <= rd_stop_s && wr_ptr == '0;

      if (!wr_run) begin
        wr_open <= 1'b0;
      end else if (wr_en) begin
        wr_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        mem[i] <= '0;
      end
    end else if (wr_en) begin
      mem[wr_ptr[3:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_run && wr_valid && (wr_open || wr_sol)) begin
      assert (!wr_full) else $error("vout_fifo overflow");
    end
  end

  // read side (vin)
  synchronizer #(.WIDTH(7)) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_gray, wr_stop, wr_ack}),
    .q     ({wr_gray_s, wr_stop_s, wr_ack_s})
  );

  assign rd_run      = rd_ready && !rd_stop && !rd_ack && !wr_stop_s && !wr_ack_s;
  assign rd_clear    = wr_stop_s || (rd_stop && wr_ack_s);
  assign rd_valid    = rd_run && rd_gray != wr_gray_s;
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
      rd_stop <= 1'b1;
      rd_ack  <= 1'b0;
    end else begin
      if (rd_clear) begin
        rd_ptr  <= '0;
        rd_gray <= '0;
      end else if (rd_valid) begin
        rd_ptr  <= rd_ptr_next;
        rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end

      rd_stop <= rd_req || (rd_stop && !(wr_ack_s && rd_ptr == '0));
      rd_ack  <= wr_stop_s && rd_ptr == '0;
    end
  end

  // read mux as a binary tree on the pointer bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick2[i] = rd_ptr[0] ? mem[2*i+1] : mem[2*i];
    end
    for (int i = 0; i < 4; i++) begin
      pick4[i] = rd_ptr[1] ? pick2[2*i+1] : pick2[2*i];
    end
    for (int i = 0; i < 2; i++) begin
      pick8[i] = rd_ptr[2] ? pick4[2*i+1] : pick4[2*i];
    end
  end

  assign rd_data = rd_ptr[3] ? pick8[1] : pick8[0];

  // Flush check. A side that runs again after a flush must have seen the other side's pointer at 0 in
  // an earlier cycle, which leaves one cycle for a pointer bit that resolves late in its synchroniser.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_settled <= 1'b0;
    end else begin
      wr_settled <= !wr_clear && (wr_settled || rd_gray_s == '0);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_run) begin
      assert (wr_settled) else $error("write side runs before the read pointer reads 0 after a flush");
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_settled <= 1'b0;
    end else begin
      rd_settled <= !rd_clear && (rd_settled || wr_gray_s == '0);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_run) begin
      assert (rd_settled) else $error("read side runs before the write pointer reads 0 after a flush");
    end
  end

endmodule

// SPI slave, mode 0. The frame logic is held in reset while CS is high and after rst_n until CS has been
// high once (armed), so SCLK needs no reset synchroniser. The address is held from the 8th rising edge,
// write data from the 24th, and each is announced to the core by a toggle. Read data is taken from the
// core at the falling edge after the 16th rising edge and shifted out on falling edges.
module spi_slave (
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        miso,

  output logic [6:0]  addr,
  output logic [15:0] wdata,
  output logic        wr_toggle,
  output logic        rd_toggle,
  input  logic [15:0] rdata
);

  logic        armed;
  logic        armed_n;
  logic        armed_set_n;
  logic        frame_rst_n;
  logic [4:0]  bit_cnt;
  logic        read;
  logic [14:0] shift_in;
  logic [15:0] shift_out;

  // Asynchronous set while CS is high and clear by rst_n, clear dominant. The kit's set/reset scan flop is
  // instantiated because the library has no plain flop with both. In test mode the set is blocked, so
  // that rst_n alone acts on it and the flop shifts like any other.
  assign armed_set_n = test_mode || !cs_n;

  sg13g2_sdfbbp_1 u_armed (
    .CLK     (sclk),
    .D       (armed),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .RESET_B (rst_n),
    .SET_B   (armed_set_n),
    .Q       (armed),
    .Q_N     (armed_n)
  );

  assign frame_rst_n = test_mode ? rst_n : (armed && !cs_n);

  always @(posedge sclk) begin
    if (test_mode) begin
      assert (armed_set_n) else $error("SPI armed flop set from CS in test mode");
    end
  end

  // frame logic
  always_ff @(posedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_cnt  <= '0;
      read     <= 1'b0;
      shift_in <= '0;
    end else begin
      if (bit_cnt != '1) begin
        bit_cnt <= bit_cnt + 5'd1;
      end
      if (bit_cnt == 5'd0) begin
        read <= mosi;
      end
      shift_in <= {shift_in[13:0], mosi};
    end
  end

  // held address and data, reset by rst_n alone
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      addr      <= '0;
      wdata     <= '0;
      wr_toggle <= 1'b0;
      rd_toggle <= 1'b0;
    end else begin
      if (bit_cnt == 5'd7) begin
        addr <= {shift_in[5:0], mosi};
        if (shift_in[6]) begin
          rd_toggle <= !rd_toggle;
        end
      end
      if (bit_cnt == 5'd23 && !read) begin
        wdata     <= {shift_in, mosi};
        wr_toggle <= !wr_toggle;
      end
    end
  end

  // read data, changing on falling edges
  // The SDC's multicycle from spi_cs_n to this register's reset rests on mode 0: every falling SCLK edge
  // of a frame follows a rising one, so the reset ends a whole cycle ahead of the first active edge.
  always @(negedge sclk) begin
    if (frame_rst_n && !test_mode) begin
      assert (bit_cnt != 5'd0) else $error("SCLK fell in a frame before its first rising edge");
    end
  end

  always_ff @(negedge sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (bit_cnt == 5'd16 && read) begin
      shift_out <= rdata;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign miso = shift_out[15];

endmodule

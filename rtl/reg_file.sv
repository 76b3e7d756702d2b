// Register file on core_clk. SPI writes arrive as a toggle with address and data held in the SCLK domain,
// reads as a toggle after which the addressed value is held here for the SPI shift register.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,

  input  logic [6:0]  spi_addr,
  input  logic [15:0] spi_wdata,
  input  logic        spi_wr_toggle,
  input  logic        spi_rd_toggle,
  output logic [15:0] spi_rdata,

  input  logic        video_in_reset,
  input  logic        hist_clear,
  input  logic        blend_valid,
  input  logic        blend_sol,
  input  logic        blend_eol,
  input  logic        blend_last,

  output logic        core_reset,
  output logic        video_reset,
  output logic [9:0]  cfg_lines,
  output logic [3:0]  cfg_consist,
  output logic [2:0]  cfg_mshift
);

  localparam logic [15:0] CHIP_ID = 16'hde15;
  localparam logic [7:0]  REVISION = 8'h30;

  logic [1:0]  toggle_s;
  logic        wr_toggle_q;
  logic        rd_toggle_q;
  logic        video_in_reset_s;
  logic        wr_strobe;
  logic        rd_strobe;
  logic [11:0] line_cnt;
  logic [11:0] line_cycles;
  logic [15:0] field_count;
  logic [15:0] read_value;
  logic [7:0]  revision;

  synchronizer #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_wr_toggle, spi_rd_toggle, video_in_reset}),
    .q     ({toggle_s, video_in_reset_s})
  );

  // Each REVISION bit is a tie cell in its own kept wrapper, so that synthesis folds no constant into the
  // read multiplexer and a metal revision can change any bit by moving one via.
  revision_tie #(.VALUE(REVISION[0])) u_revision_0 (.value(revision[0]));
  revision_tie #(.VALUE(REVISION[1])) u_revision_1 (.value(revision[1]));
  revision_tie #(.VALUE(REVISION[2])) u_revision_2 (.value(revision[2]));
  revision_tie #(.VALUE(REVISION[3])) u_revision_3 (.value(revision[3]));
  revision_tie #(.VALUE(REVISION[4])) u_revision_4 (.value(revision[4]));
  revision_tie #(.VALUE(REVISION[5])) u_revision_5 (.value(revision[5]));
  revision_tie #(.VALUE(REVISION[6])) u_revision_6 (.value(revision[6]));
  revision_tie #(.VALUE(REVISION[7])) u_revision_7 (.value(revision[7]));

  assign wr_strobe = toggle_s[1] != wr_toggle_q;
  assign rd_strobe = toggle_s[0] != rd_toggle_q;

  // control and settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle_q <= 1'b0;
      rd_toggle_q <= 1'b0;
      core_reset  <= 1'b0;
      video_reset <= 1'b0;
      cfg_lines   <= 10'd540;
      cfg_consist <= 4'd2;
      cfg_mshift  <= 3'd2;
      spi_rdata   <= '0;
    end else begin
      wr_toggle_q <= toggle_s[1];
      rd_toggle_q <= toggle_s[0];
      if (wr_strobe) begin
        case (spi_addr)
          7'h01: begin
            core_reset  <= spi_wdata[0];
            video_reset <= spi_wdata[1];
          end
          // Hf is held even, bit 0 reads 0
          7'h02: cfg_lines   <= {spi_wdata[9:1], 1'b0};
          7'h03: cfg_consist <= spi_wdata[3:0];
          7'h04: cfg_mshift  <= spi_wdata[2:0];
          default: ;
        endcase
      end
      if (rd_strobe) begin
        spi_rdata <= read_value;
      end
    end
  end

  always_comb begin
    case (spi_addr)
      7'h00:   read_value = CHIP_ID;
      7'h01:   read_value = {14'd0, video_reset, core_reset};
      7'h02:   read_value = {6'd0, cfg_lines};
      7'h03:   read_value = {12'd0, cfg_consist};
      7'h04:   read_value = {13'd0, cfg_mshift};
      7'h05:   read_value = {13'd0, hist_clear, video_in_reset_s, !dp_rst_n};
      7'h06:   read_value = {4'd0, line_cycles};
      7'h07:   read_value = field_count;
      7'h09:   read_value = {8'd0, revision};
      default: read_value = '0;
    endcase
  end

  // line time and field count, cleared with the core datapath
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      line_cnt    <= '0;
      line_cycles <= '0;
      field_count <= '0;
    end else begin
      if (blend_valid && blend_sol) begin
        line_cnt <= 12'd1;
      end else if (line_cnt != '1) begin
        line_cnt <= line_cnt + 12'd1;
      end
      if (blend_valid && blend_eol && line_cnt > line_cycles) begin
        line_cycles <= line_cnt;
      end
      if (blend_valid && blend_eol && blend_last) begin
        field_count <= field_count + 16'd1;
      end
    end
  end

endmodule

// Almere-DEI chip top: pad ring, clocks and resets, the input and output video paths, motion history,
// blender, SPI registers and the edge-directed interpolator partition.
module almere_dei (
  input  logic        core_clk,
  input  logic        vin_clk,
  input  logic [19:0] pa_d,
  input  logic [9:0]  pb_d,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        vout_clk,
  output logic [19:0] vout_p0,
  output logic [19:0] vout_p1
);

  // pad-side nets
  logic        core_clk_pad;
  logic        vin_clk_pad;
  logic [19:0] pa_in;
  logic [9:0]  pb_in;
  logic        sclk_pad;
  logic        cs_n_in;
  logic        mosi_in;
  logic        miso_out;
  logic        rst_pad_n;
  logic        scan_en_in;
  logic        test_mode_in;
  logic [19:0] p0_out;
  logic [19:0] p1_out;

  // clocks and resets
  logic        clk_core;
  logic        clk_vin;
  logic        clk_sclk;
  logic        rst_core_n;
  logic        rst_dp_n;
  logic        rst_vin_n;
  logic        rst_video_n;
  logic        core_reset;
  logic        video_reset;
  logic        video_req;

  // settings
  logic [9:0]  cfg_lines;
  logic [3:0]  cfg_consist;
  logic [2:0]  cfg_mshift;

  // input video
  logic        cap_valid;
  logic [35:0] cap_data;
  logic        line_start;
  logic        line_k0;
  logic        line_fld;
  logic        meas_ok;
  logic [10:0] meas_w;
  logic [11:0] meas_t;
  logic        vin_wr_stop;
  logic        vin_rd_stop;
  logic        in_valid;
  logic [35:0] in_data;
  logic        in_flush;

  // partition outputs
  logic        edi_valid;
  logic [10:0] edi_x;
  logic [9:0]  edi_line;
  logic [1:0]  edi_tail;
  logic        edi_fld;
  logic        edi_sol;
  logic        edi_eol;
  logic [9:0]  edi_ydir;
  logic [9:0]  edi_cdir;
  logic [9:0]  edi_vavg;
  logic [9:0]  edi_yorig;
  logic [9:0]  edi_corig;
  logic [9:0]  edi_pb;
  logic [7:0]  edi_scan_out;

  // motion and blend
  logic        mot_valid;
  logic        mot_sol;
  logic        mot_eol;
  logic        mot_last;
  logic [3:0]  mot_lp;
  logic [9:0]  mot_ydir;
  logic [9:0]  mot_cdir;
  logic [9:0]  mot_yorig;
  logic [9:0]  mot_corig;
  logic [9:0]  mot_pb;
  logic [3:0]  hist_hold;
  logic        hist_clear;
  logic        blend_valid;
  logic        blend_sol;
  logic        blend_eol;
  logic        blend_last;
  logic [19:0] blend_interp;
  logic [19:0] blend_orig;
  logic [2:0]  edi_valid_d;

  // output video
  logic        vout_wr_stop;
  logic        vout_rd_stop;
  logic        obuf_valid;
  logic [40:0] obuf_data;
  logic        obuf_rd_en;
  logic        obuf_rd_interp;
  logic [9:0]  obuf_rd_addr;
  logic [19:0] obuf_p0;
  logic [19:0] obuf_p1;
  logic [19:0] fmt_p0;
  logic [19:0] fmt_p1;
  logic [7:0]  scan_out;

  // SPI
  logic [6:0]  spi_addr;
  logic [15:0] spi_wdata;
  logic        spi_wr_toggle;
  logic        spi_rd_toggle;
  logic [15:0] spi_rdata;

  // input pads
  pad_in u_pad_core_clk (.pad(core_clk), .p2c(core_clk_pad));
  pad_in u_pad_vin_clk (.pad(vin_clk), .p2c(vin_clk_pad));
  pad_in u_pad_pa_d_19 (.pad(pa_d[19]), .p2c(pa_in[19]));
  pad_in u_pad_pa_d_18 (.pad(pa_d[18]), .p2c(pa_in[18]));
  pad_in u_pad_pa_d_17 (.pad(pa_d[17]), .p2c(pa_in[17]));
  pad_in u_pad_pa_d_16 (.pad(pa_d[16]), .p2c(pa_in[16]));
  pad_in u_pad_pa_d_15 (.pad(pa_d[15]), .p2c(pa_in[15]));
  pad_in u_pad_pa_d_14 (.pad(pa_d[14]), .p2c(pa_in[14]));
  pad_in u_pad_pa_d_13 (.pad(pa_d[13]), .p2c(pa_in[13]));
  pad_in u_pad_pa_d_12 (.pad(pa_d[12]), .p2c(pa_in[12]));
  pad_in u_pad_pa_d_11 (.pad(pa_d[11]), .p2c(pa_in[11]));
  pad_in u_pad_pa_d_10 (.pad(pa_d[10]), .p2c(pa_in[10]));
  pad_in u_pad_pa_d_9 (.pad(pa_d[9]), .p2c(pa_in[9]));
  pad_in u_pad_pa_d_8 (.pad(pa_d[8]), .p2c(pa_in[8]));
  pad_in u_pad_pa_d_7 (.pad(pa_d[7]), .p2c(pa_in[7]));
  pad_in u_pad_pa_d_6 (.pad(pa_d[6]), .p2c(pa_in[6]));
  pad_in u_pad_pa_d_5 (.pad(pa_d[5]), .p2c(pa_in[5]));
  pad_in u_pad_pa_d_4 (.pad(pa_d[4]), .p2c(pa_in[4]));
  pad_in u_pad_pa_d_3 (.pad(pa_d[3]), .p2c(pa_in[3]));
  pad_in u_pad_pa_d_2 (.pad(pa_d[2]), .p2c(pa_in[2]));
  pad_in u_pad_pa_d_1 (.pad(pa_d[1]), .p2c(pa_in[1]));
  pad_in u_pad_pa_d_0 (.pad(pa_d[0]), .p2c(pa_in[0]));
  pad_in u_pad_pb_d_9 (.pad(pb_d[9]), .p2c(pb_in[9]));
  pad_in u_pad_pb_d_8 (.pad(pb_d[8]), .p2c(pb_in[8]));
  pad_in u_pad_pb_d_7 (.pad(pb_d[7]), .p2c(pb_in[7]));
  pad_in u_pad_pb_d_6 (.pad(pb_d[6]), .p2c(pb_in[6]));
  pad_in u_pad_pb_d_5 (.pad(pb_d[5]), .p2c(pb_in[5]));
  pad_in u_pad_pb_d_4 (.pad(pb_d[4]), .p2c(pb_in[4]));
  pad_in u_pad_pb_d_3 (.pad(pb_d[3]), .p2c(pb_in[3]));
  pad_in u_pad_pb_d_2 (.pad(pb_d[2]), .p2c(pb_in[2]));
  pad_in u_pad_pb_d_1 (.pad(pb_d[1]), .p2c(pb_in[1]));
  pad_in u_pad_pb_d_0 (.pad(pb_d[0]), .p2c(pb_in[0]));
  pad_in u_pad_spi_sclk (.pad(spi_sclk), .p2c(sclk_pad));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(cs_n_in));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .p2c(mosi_in));
  pad_in u_pad_rst_n (.pad(rst_n), .p2c(rst_pad_n));
  pad_in u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  pad_in u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));

  // output pads
  pad_out u_pad_spi_miso (.c2p(miso_out), .pad(spi_miso));
  pad_out u_pad_vout_clk (.c2p(clk_vin), .pad(vout_clk));
  pad_out u_pad_vout_p0_19 (.c2p(p0_out[19]), .pad(vout_p0[19]));
  pad_out u_pad_vout_p0_18 (.c2p(p0_out[18]), .pad(vout_p0[18]));
  pad_out u_pad_vout_p0_17 (.c2p(p0_out[17]), .pad(vout_p0[17]));
  pad_out u_pad_vout_p0_16 (.c2p(p0_out[16]), .pad(vout_p0[16]));
  pad_out u_pad_vout_p0_15 (.c2p(p0_out[15]), .pad(vout_p0[15]));
  pad_out u_pad_vout_p0_14 (.c2p(p0_out[14]), .pad(vout_p0[14]));
  pad_out u_pad_vout_p0_13 (.c2p(p0_out[13]), .pad(vout_p0[13]));
  pad_out u_pad_vout_p0_12 (.c2p(p0_out[12]), .pad(vout_p0[12]));
  pad_out u_pad_vout_p0_11 (.c2p(p0_out[11]), .pad(vout_p0[11]));
  pad_out u_pad_vout_p0_10 (.c2p(p0_out[10]), .pad(vout_p0[10]));
  pad_out u_pad_vout_p0_9 (.c2p(p0_out[9]), .pad(vout_p0[9]));
  pad_out u_pad_vout_p0_8 (.c2p(p0_out[8]), .pad(vout_p0[8]));
  pad_out u_pad_vout_p0_7 (.c2p(p0_out[7]), .pad(vout_p0[7]));
  pad_out u_pad_vout_p0_6 (.c2p(p0_out[6]), .pad(vout_p0[6]));
  pad_out u_pad_vout_p0_5 (.c2p(p0_out[5]), .pad(vout_p0[5]));
  pad_out u_pad_vout_p0_4 (.c2p(p0_out[4]), .pad(vout_p0[4]));
  pad_out u_pad_vout_p0_3 (.c2p(p0_out[3]), .pad(vout_p0[3]));
  pad_out u_pad_vout_p0_2 (.c2p(p0_out[2]), .pad(vout_p0[2]));
  pad_out u_pad_vout_p0_1 (.c2p(p0_out[1]), .pad(vout_p0[1]));
  pad_out u_pad_vout_p0_0 (.c2p(p0_out[0]), .pad(vout_p0[0]));
  pad_out u_pad_vout_p1_19 (.c2p(p1_out[19]), .pad(vout_p1[19]));
  pad_out u_pad_vout_p1_18 (.c2p(p1_out[18]), .pad(vout_p1[18]));
  pad_out u_pad_vout_p1_17 (.c2p(p1_out[17]), .pad(vout_p1[17]));
  pad_out u_pad_vout_p1_16 (.c2p(p1_out[16]), .pad(vout_p1[16]));
  pad_out u_pad_vout_p1_15 (.c2p(p1_out[15]), .pad(vout_p1[15]));
  pad_out u_pad_vout_p1_14 (.c2p(p1_out[14]), .pad(vout_p1[14]));
  pad_out u_pad_vout_p1_13 (.c2p(p1_out[13]), .pad(vout_p1[13]));
  pad_out u_pad_vout_p1_12 (.c2p(p1_out[12]), .pad(vout_p1[12]));
  pad_out u_pad_vout_p1_11 (.c2p(p1_out[11]), .pad(vout_p1[11]));
  pad_out u_pad_vout_p1_10 (.c2p(p1_out[10]), .pad(vout_p1[10]));
  pad_out u_pad_vout_p1_9 (.c2p(p1_out[9]), .pad(vout_p1[9]));
  pad_out u_pad_vout_p1_8 (.c2p(p1_out[8]), .pad(vout_p1[8]));
  pad_out u_pad_vout_p1_7 (.c2p(p1_out[7]), .pad(vout_p1[7]));
  pad_out u_pad_vout_p1_6 (.c2p(p1_out[6]), .pad(vout_p1[6]));
  pad_out u_pad_vout_p1_5 (.c2p(p1_out[5]), .pad(vout_p1[5]));
  pad_out u_pad_vout_p1_4 (.c2p(p1_out[4]), .pad(vout_p1[4]));
  pad_out u_pad_vout_p1_3 (.c2p(p1_out[3]), .pad(vout_p1[3]));
  pad_out u_pad_vout_p1_2 (.c2p(p1_out[2]), .pad(vout_p1[2]));
  pad_out u_pad_vout_p1_1 (.c2p(p1_out[1]), .pad(vout_p1[1]));
  pad_out u_pad_vout_p1_0 (.c2p(p1_out[0]), .pad(vout_p1[0]));

  // supply pads
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_west_vdd0 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_west_vss0 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_west_iovdd0 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_south_vdd0 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_south_vss0 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_south_vdd1 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_south_vss1 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_south_iovdd0 ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_south_iovss0 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_east_iovdd0 ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_east_iovss0 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_east_iovdd1 ();
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_north_vdd0 ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_north_vss0 ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_north_iovss0 ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_north_iovdd0 ();

  // clocks: in test mode every domain runs on core_clk
  assign clk_core = core_clk_pad;

  clock_mux u_vin_clk_mux (
    .clk_func  (vin_clk_pad),
    .clk_test  (clk_core),
    .test_mode (test_mode_in),
    .clk_out   (clk_vin)
  );

  clock_mux u_sclk_mux (
    .clk_func  (sclk_pad),
    .clk_test  (clk_core),
    .test_mode (test_mode_in),
    .clk_out   (clk_sclk)
  );

  // resets: each datapath also stays in reset until its FIFO flush handshakes are complete
  reset_sync u_core_rst_sync (
    .clk        (clk_core),
    .rst_n      (rst_pad_n),
    .hold       (1'b0),
    .test_mode  (test_mode_in),
    .rst_sync_n (rst_core_n)
  );

  reset_sync u_core_dp_rst_sync (
    .clk        (clk_core),
    .rst_n      (rst_pad_n),
    .hold       (core_reset || vin_rd_stop || vout_wr_stop),
    .test_mode  (test_mode_in),
    .rst_sync_n (rst_dp_n)
  );

  reset_sync u_vin_rst_sync (
    .clk        (clk_vin),
    .rst_n      (rst_pad_n),
    .hold       (1'b0),
    .test_mode  (test_mode_in),
    .rst_sync_n (rst_vin_n)
  );

  synchronizer u_video_req_sync (
    .clk   (clk_vin),
    .rst_n (rst_vin_n),
    .d     (video_reset),
    .q     (video_req)
  );

  reset_sync u_video_rst_sync (
    .clk        (clk_vin),
    .rst_n      (rst_pad_n),
    .hold       (video_req || vin_wr_stop || vout_rd_stop),
    .test_mode  (test_mode_in),
    .rst_sync_n (rst_video_n)
  );

  // input video
  vin_capture u_vin_capture (
    .clk        (clk_vin),
    .rst_n      (rst_video_n),
    .pa_d       (pa_in),
    .pb_d       (pb_in),
    .wr_valid   (cap_valid),
    .wr_data    (cap_data),
    .line_start (line_start),
    .line_k0    (line_k0),
    .line_fld   (line_fld),
    .meas_ok    (meas_ok),
    .meas_w     (meas_w),
    .meas_t     (meas_t)
  );

  vin_fifo u_vin_fifo (
    .wr_clk   (clk_vin),
    .wr_rst_n (rst_vin_n),
    .wr_req   (video_req),
    .wr_ready (rst_video_n),
    .wr_valid (cap_valid),
    .wr_data  (cap_data),
    .wr_stop  (vin_wr_stop),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_req   (core_reset),
    .rd_ready (rst_dp_n),
    .rd_stop  (vin_rd_stop),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_flush (in_flush)
  );

  // edge-directed interpolator
  dei_edi u_edi (
    .clk         (clk_core),
    .rst_n       (rst_dp_n),
    .scan_en     (scan_en_in),
    .test_mode   (test_mode_in),
    .scan_in     (pa_in[7:0]),
    .scan_out    (edi_scan_out),
    .in_valid    (in_valid),
    .in_y        (in_data[35:26]),
    .in_c        (in_data[25:16]),
    .in_pb       (in_data[15:6]),
    .in_sol      (in_data[5]),
    .in_eol      (in_data[4]),
    .in_sof      (in_data[3]),
    .in_fld      (in_data[2]),
    .in_tail     (in_data[1:0]),
    .in_flush    (in_flush),
    .cfg_consist (cfg_consist),
    .out_valid   (edi_valid),
    .out_x       (edi_x),
    .out_line    (edi_line),
    .out_tail    (edi_tail),
    .out_fld     (edi_fld),
    .out_sol     (edi_sol),
    .out_eol     (edi_eol),
    .out_ydir    (edi_ydir),
    .out_cdir    (edi_cdir),
    .out_vavg    (edi_vavg),
    .out_yorig   (edi_yorig),
    .out_corig   (edi_corig),
    .out_pb      (edi_pb)
  );

  // motion, history and blend (cycles 9 to 11)
  motion_detect u_motion_detect (
    .clk        (clk_core),
    .rst_n      (rst_dp_n),
    .cfg_mshift (cfg_mshift),
    .in_valid   (edi_valid),
    .in_sol     (edi_sol),
    .in_eol     (edi_eol),
    .in_last    (edi_tail == 2'd2),
    .in_ydir    (edi_ydir),
    .in_cdir    (edi_cdir),
    .in_vavg    (edi_vavg),
    .in_yorig   (edi_yorig),
    .in_corig   (edi_corig),
    .in_pb      (edi_pb),
    .out_valid  (mot_valid),
    .out_sol    (mot_sol),
    .out_eol    (mot_eol),
    .out_last   (mot_last),
    .out_lp     (mot_lp),
    .out_ydir   (mot_ydir),
    .out_cdir   (mot_cdir),
    .out_yorig  (mot_yorig),
    .out_corig  (mot_corig),
    .out_pb     (mot_pb)
  );

  motion_history u_history (
    .clk       (clk_core),
    .rst_n     (rst_dp_n),
    .cfg_lines (cfg_lines),
    .flush     (in_flush),
    .pix_valid (edi_valid),
    .pix_x     (edi_x),
    .pix_line  (edi_line),
    .pix_fld   (edi_fld),
    .pix_sol   (edi_sol),
    .pix_eol   (edi_eol),
    .lp_valid  (mot_valid),
    .lp        (mot_lp),
    .hold      (hist_hold),
    .clear     (hist_clear)
  );

  blender u_blender (
    .clk        (clk_core),
    .rst_n      (rst_dp_n),
    .in_valid   (mot_valid),
    .in_sol     (mot_sol),
    .in_eol     (mot_eol),
    .in_last    (mot_last),
    .in_lp      (mot_lp),
    .in_hold    (hist_hold),
    .in_ydir    (mot_ydir),
    .in_cdir    (mot_cdir),
    .in_yorig   (mot_yorig),
    .in_corig   (mot_corig),
    .in_pb      (mot_pb),
    .out_valid  (blend_valid),
    .out_sol    (blend_sol),
    .out_eol    (blend_eol),
    .out_last   (blend_last),
    .out_interp (blend_interp),
    .out_orig   (blend_orig)
  );

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      edi_valid_d <= '0;
    end else begin
      edi_valid_d <= {edi_valid_d[1:0], edi_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_dp_n) begin
      assert (blend_valid == edi_valid_d[2]) else $error("partition output not blended exactly 3 cycles later");
    end
  end

  // output video
  vout_fifo u_vout_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_req   (core_reset),
    .wr_ready (rst_dp_n),
    .wr_valid (blend_valid),
    .wr_sol   (blend_sol),
    .wr_data  ({blend_sol, blend_orig, blend_interp}),
    .wr_stop  (vout_wr_stop),
    .rd_clk   (clk_vin),
    .rd_rst_n (rst_vin_n),
    .rd_req   (video_req),
    .rd_ready (rst_video_n),
    .rd_stop  (vout_rd_stop),
    .rd_valid (obuf_valid),
    .rd_data  (obuf_data)
  );

  vout_buffer u_vout_buffer (
    .clk       (clk_vin),
    .rst_n     (rst_video_n),
    .wr_valid  (obuf_valid),
    .wr_sol    (obuf_data[40]),
    .wr_orig   (obuf_data[39:20]),
    .wr_interp (obuf_data[19:0]),
    .rd_en     (obuf_rd_en),
    .rd_interp (obuf_rd_interp),
    .rd_addr   (obuf_rd_addr),
    .rd_p0     (obuf_p0),
    .rd_p1     (obuf_p1)
  );

  vout_format u_vout_format (
    .clk           (clk_vin),
    .rst_n         (rst_video_n),
    .cfg_lines     (cfg_lines),
    .line_start    (line_start),
    .line_k0       (line_k0),
    .line_fld      (line_fld),
    .meas_ok       (meas_ok),
    .meas_w        (meas_w),
    .meas_t        (meas_t),
    .buf_rd_en     (obuf_rd_en),
    .buf_rd_interp (obuf_rd_interp),
    .buf_rd_addr   (obuf_rd_addr),
    .buf_p0        (obuf_p0),
    .buf_p1        (obuf_p1),
    .vout_p0       (fmt_p0),
    .vout_p1       (fmt_p1)
  );

  // scan chain outputs, driven by the scan insertion script
  assign scan_out = '0;
  assign p0_out   = {fmt_p0[19:8], (test_mode_in && scan_en_in) ? scan_out : fmt_p0[7:0]};
  assign p1_out   = fmt_p1;

  // SPI and registers
  spi_slave u_spi (
    .sclk      (clk_sclk),
    .cs_n      (cs_n_in),
    .mosi      (mosi_in),
    .rst_n     (rst_pad_n),
    .test_mode (test_mode_in),
    .miso      (miso_out),
    .addr      (spi_addr),
    .wdata     (spi_wdata),
    .wr_toggle (spi_wr_toggle),
    .rd_toggle (spi_rd_toggle),
    .rdata     (spi_rdata)
  );

  reg_file u_reg_file (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .dp_rst_n       (rst_dp_n),
    .spi_addr       (spi_addr),
    .spi_wdata      (spi_wdata),
    .spi_wr_toggle  (spi_wr_toggle),
    .spi_rd_toggle  (spi_rd_toggle),
    .spi_rdata      (spi_rdata),
    .video_in_reset (!rst_video_n),
    .hist_clear     (hist_clear),
    .blend_valid    (blend_valid),
    .blend_sol      (blend_sol),
    .blend_eol      (blend_eol),
    .blend_last     (blend_last),
    .core_reset     (core_reset),
    .video_reset    (video_reset),
    .cfg_lines      (cfg_lines),
    .cfg_consist    (cfg_consist),
    .cfg_mshift     (cfg_mshift)
  );

endmodule

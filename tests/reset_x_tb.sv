// Four-state reset check of almere_dei: no output may be X or Z once the reset has acted
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CorePeriod = 11.4286;
  localparam real VinPeriod = 13.468;
  localparam real InputDelay = 4.0;
  localparam real ResetStart = 50.0;
  localparam real ResetLength = 200.0;
  localparam real GlitchFilter = 0.1;
  localparam int SettleCycles = 10;
  localparam int RunLines = 6;
  localparam int ActiveWidth = 48;
  localparam int LineLength = 328;
  localparam int MaxReports = 10;
  localparam logic [9:0] BlankY = 10'h040;
  localparam logic [9:0] BlankC = 10'h200;
  localparam logic [9:0] EavCode = 10'h2D8;
  localparam logic [9:0] SavCode = 10'h2AC;

  logic core_clk;
  logic vin_clk;
  logic [19:0] pa_d;
  logic [9:0] pb_d;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  wire vout_clk;
  wire [19:0] vout_p0;
  wire [19:0] vout_p1;

  almere_dei dut (
    .core_clk  (core_clk),
    .vin_clk   (vin_clk),
    .pa_d      (pa_d),
    .pb_d      (pb_d),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .vout_clk  (vout_clk),
    .vout_p0   (vout_p0),
    .vout_p1   (vout_p1)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CorePeriod / 2.0) core_clk = !core_clk;
  end

  initial begin
    vin_clk = 1'b0;
    #3.0;
    forever #(VinPeriod / 2.0) vin_clk = !vin_clk;
  end

  // static pins
  initial begin
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
  end

  // reset; +no_reset leaves rst_n high throughout to show the check failing
  bit no_reset;
  realtime release_time;

  initial begin
    no_reset = $test$plusargs("no_reset");
    rst_n = 1'b1;
    #(ResetStart);
    if (!no_reset) begin
      rst_n = 1'b0;
    end
    #(ResetLength);
    rst_n = 1'b1;
    release_time = $realtime;
  end

  // port A and B: blanking until release, then V = 1 lines with EAV and SAV
  task automatic drive(input logic [9:0] y, input logic [9:0] c, input logic [9:0] b);
    @(posedge vin_clk);
    #(InputDelay);
    pa_d = {y, c};
    pb_d = b;
  endtask

  task automatic send_code(input logic [9:0] xyz);
    drive(10'h3FF, 10'h3FF, BlankY);
    drive(10'h000, 10'h000, BlankY);
    drive(10'h000, 10'h000, BlankY);
    drive(xyz, xyz, BlankY);
  endtask

  initial begin
    pa_d = {BlankY, BlankC};
    pb_d = BlankY;
    wait (rst_n === 1'b1 && $realtime > ResetStart);
    forever begin
      send_code(EavCode);
      repeat (LineLength - ActiveWidth - 8) drive(BlankY, BlankC, BlankY);
      send_code(SavCode);
      repeat (ActiveWidth) drive(BlankY, BlankC, BlankY);
    end
  end

  // output check
  // MISO and every video output bit leave a register with an asynchronous reset, so all of them count as
  // control outputs here, together with vout_clk (vin_clk through the test clock mux). A value must stay
  // known for longer than GlitchFilter, to avoid flagging zero-delay ordering glitches. Note that an if or
  // case on an X state takes its else or default branch in RTL, so a missing reset behind such a decision
  // shows here only as missing output timing codes.
  bit checking;
  int errors;
  int codes;

  task automatic check_outputs(input string when);
    if ($isunknown(spi_miso) || $isunknown(vout_clk) || $isunknown(vout_p0) || $isunknown(vout_p1)) begin
      errors++;
      if (errors <= MaxReports) begin
        $display("reset_x: unknown output at %0.3f ns (%0s): spi_miso=%b vout_clk=%b vout_p0=%b vout_p1=%b",
                 $realtime, when, spi_miso, vout_clk, vout_p0, vout_p1);
      end
    end
  endtask

  always @(spi_miso or vout_clk or vout_p0 or vout_p1) begin
    if (checking) begin
      #(GlitchFilter);
      check_outputs("change");
    end
  end

  initial begin
    checking = 1'b0;
    errors = 0;
    #(ResetStart + ResetLength);
    repeat (SettleCycles) @(posedge vin_clk);
    repeat (SettleCycles) @(posedge core_clk);
    checking = 1'b1;
    $display("reset_x: checking outputs from %0.3f ns, %0.3f ns after rst_n release",
             $realtime, $realtime - release_time);
    check_outputs("start");
    codes = 0;
    repeat (RunLines * LineLength) begin
      @(negedge vin_clk);
      check_outputs("vin_clk sample");
      if (vout_p0 === {10'h3FF, 10'h3FF}) begin
        codes++;
      end
    end
    $display("reset_x: ran to %0.3f ns, %0d input lines of %0d clocks, %0d output timing codes",
             $realtime, RunLines, LineLength, codes);

    // no codes means the output never followed the input timing, so the run proves little
    if (codes == 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("reset_x: PASS, spi_miso, vout_clk, vout_p0, vout_p1 known after reset");
      $finish;
    end else begin
      $display("reset_x: FAIL, %0d unknown output samples, %0d output timing codes", errors - (codes == 0), codes);
      $fatal(1);
    end
  end

endmodule

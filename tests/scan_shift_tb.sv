// Scan shift through the eight chains of the chip netlist, pa_d[i] to vout_p0[i]
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam real ShiftPeriod = 50.0;
  localparam int ResetCycles = 4;
  localparam int Block = 2048;
  localparam int Cycles = 4 * Block;
  localparam int MaxLength = Block - 64;
  localparam int Window = 64;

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

  almere_dei dut (.*);

  // shift clock; the other clock pins stay low, since the test muxes take core_clk
  initial begin
    core_clk = 1'b0;
    forever #(ShiftPeriod / 2.0) core_clk = !core_clk;
  end

  // stimulus: random, a flush of zeros, a flush of ones, random again
  logic [Chains-1:0] stimulus [Cycles];
  logic [Chains-1:0] response [Cycles];

  initial begin
    logic [31:0] lfsr [Chains];
    for (int chain = 0; chain < Chains; chain++) lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        case (cycle / Block)
          1: stimulus[cycle][chain] = 1'b0;
          2: stimulus[cycle][chain] = 1'b1;
          default: stimulus[cycle][chain] = lfsr[chain][0];
        endcase
      end
    end
  end

  function automatic string segment(int cycle);
    case (cycle / Block)
      0, 3: return "random";
      1: return "zeros";
      default: return "ones";
    endcase
  endfunction

  // test mode throughout; rst_n pulsed low with the clock running, then held high for the shift
  initial begin
    vin_clk   = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    pa_d      = '0;
    pb_d      = '0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b0;
    repeat (ResetCycles) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    // each bit goes in half a period before the edge that takes it; the response is read at the same time
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge core_clk);
      response[cycle] = vout_p0[Chains-1:0];
      pa_d[Chains-1:0] = stimulus[cycle];
    end

    for (int chain = 0; chain < Chains; chain++) check_chain(chain);
    $display("SHIFT done");
    $finish;
  end

  // The length is the delay at which the response first repeats the opening window of the stimulus.
  // Every bit is then compared: the reset state (0) ahead of it, the stimulus delayed by it afterwards.
  task automatic check_chain(int chain);
    int length;
    int bits;
    int mismatches;
    int counts [string];
    int reported;
    length = -1;
    for (int delay = 1; delay <= MaxLength && length < 0; delay++) begin
      bit same;
      same = 1'b1;
      for (int index = 0; index < Window; index++)
        if (response[delay + index][chain] !== stimulus[index][chain]) same = 1'b0;
      if (same) length = delay;
    end
    bits = 0;
    mismatches = 0;
    reported = 0;
    counts["random"] = 0;
    counts["zeros"] = 0;
    counts["ones"] = 0;
    counts["reset"] = 0;
    if (length < 0) begin
      int ones;
      ones = 0;
      for (int cycle = 0; cycle < Cycles; cycle++) ones += int'(response[cycle][chain]);
      $display("chain %0d: no delay up to %0d repeats the stimulus; the response holds %0d ones in %0d bits",
               chain, MaxLength, ones, Cycles);
    end else begin
      for (int cycle = 0; cycle < Cycles; cycle++) begin
        logic expected;
        string kind;
        if (cycle < length) begin
          expected = 1'b0;
          kind = "reset";
        end else begin
          expected = stimulus[cycle - length][chain];
          kind = segment(cycle - length);
        end
        bits++;
        counts[kind]++;
        if (response[cycle][chain] !== expected) begin
          mismatches++;
          if (reported < 5) $display("chain %0d: cycle %0d reads %b, expected %b (%s)", chain, cycle,
                                     response[cycle][chain], expected, kind);
          reported++;
        end
      end
    end
    $display("SHIFT chain %0d length %0d bits %0d mismatches %0d random %0d zeros %0d ones %0d reset %0d",
             chain, length, bits, mismatches, counts["random"], counts["zeros"], counts["ones"], counts["reset"]);
  endtask

endmodule

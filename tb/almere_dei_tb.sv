// Self-checking testbench of almere_dei against the vectors of tests/cases/make_cases.py
`timescale 1ns / 1ps

module almere_dei_tb;

  // event codes and field flags, as written by make_cases.py
  localparam int EvPinReset = 1;
  localparam int EvSoftReset = 2;
  localparam int EvWrite = 3;
  localparam int EvRead = 4;
  localparam int EvSpiSuite = 5;
  localparam int EvFrameReset = 6;
  localparam int EvLineCycles = 7;
  localparam int EvClockStop = 8;
  localparam int FlagSync = 1;
  localparam int FlagComplete = 2;
  localparam int CaseLineCycles = 1;
  localparam int CaseTestPins = 2;
  localparam int CaseHeldSetup = 4;
  localparam int OptHoldStatus = 1;
  localparam int OptFirstWrite = 2;
  localparam int OptHeldPair = 4;
  localparam int StopPinReset = 0;
  localparam int StopCoreReset = 1;

  // registers
  localparam logic [6:0] RegId = 7'h00;
  localparam logic [6:0] RegControl = 7'h01;
  localparam logic [6:0] RegFieldLines = 7'h02;
  localparam logic [6:0] RegConsist = 7'h03;
  localparam logic [6:0] RegMotion = 7'h04;
  localparam logic [6:0] RegStatus = 7'h05;
  localparam logic [6:0] RegLineCycles = 7'h06;
  localparam logic [6:0] RegFieldCount = 7'h07;
  localparam logic [6:0] RegRevision = 7'h09;
  localparam logic [15:0] IdValue = 16'hDE15;
  localparam logic [15:0] RevisionValue = 16'h0030;

  // input line kinds
  localparam int KindBlank = 0;
  localparam int KindLive = 1;
  localparam int KindTail = 2;

  // output pair after a video reset
  localparam int PairOff = 0;
  localparam int PairOn = 1;
  localparam int PairUnsure = 2;

  localparam int MemWords = 1 << 18;
  localparam int MaxFields = 64;
  localparam int MaxEvents = 128;
  localparam int MaxRows = 128;
  localparam int MaxReports = 12;
  localparam int MaxErrors = 400;
  localparam logic [19:0] BlankPixel = {10'h040, 10'h200};
  localparam logic [19:0] CodeOnes = {10'h3FF, 10'h3FF};
  localparam real SpiHalf = 40.0;
  localparam real SpiSettle = 35.0;
  localparam real InputDelay = 4.0;
  localparam real ResetMinimum = 200.0;
  localparam real RestartDelay = 100.0;
  localparam real SampleDelay = 160.0;
  localparam int VideoReleaseEdges = 8;
  localparam int ReleaseMargin = 20;
  localparam longint Never = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int LineBudget = 2593;

  // chip pins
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
    .core_clk (core_clk),
    .vin_clk  (vin_clk),
    .pa_d     (pa_d),
    .pb_d     (pb_d),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .vout_clk (vout_clk),
    .vout_p0  (vout_p0),
    .vout_p1  (vout_p1)
  );

  // case data
  logic [19:0] mem[MemWords];
  string test_name;
  int width;
  int field_lines;
  int line_length;
  int stride;
  int frame_lines;
  int field_count;
  int event_count;
  int lead_lines;
  int trail_lines;
  int field_base;
  int event_base;
  int pa_base;
  int pb_base;
  int exp_base;
  int case_flags;
  int total_lines;
  int fld_bit[MaxFields];
  int fld_pre[MaxFields];
  int fld_active[MaxFields];
  int fld_post[MaxFields];
  int fld_check_end[MaxFields];
  int fld_min_rows[MaxFields];
  int fld_flags[MaxFields];
  int fld_start[MaxFields];
  int fld_width[MaxFields];
  int fld_length[MaxFields];
  longint fld_edge[MaxFields];
  int fld_rows[MaxFields];
  int fld_pixel_errors[MaxFields];
  logic [MaxRows-1:0] fld_row_mask[MaxFields];

  // clocks
  real core_period;
  real vin_period;
  real core_offset;
  real vin_offset;
  longint vclk;
  realtime vclk_time;

  // reset bookkeeping, in vin_clk edge numbers
  longint core_release_edge;
  longint video_assert_edge;
  longint video_release_edge;
  longint write_land_edge;
  event write_landed;
  event address_taken;
  bit vin_stopped;

  // register shadow
  logic [15:0] shadow_consist;
  logic [15:0] shadow_motion;

  // check accounting
  int pixel_checks;
  int pixel_errors;
  int code_checks;
  int code_errors;
  int blank_checks;
  int blank_errors;
  int frames_measured;
  int frame_errors;
  int active_runs;
  int spi_checks;
  int spi_errors;
  int status_checks;
  int status_errors;
  int schedule_errors;
  int test_checks;
  int test_errors;
  int release_checks;
  int release_errors;
  int held_requests;
  int held_checks;
  int held_errors;
  int coverage_errors;
  int realignments;
  int free_pairs;
  int resets_applied;
  int errors;
  int reports;
  int line_cycles;
  bit driver_done;
  bit events_done;
  bit framing_valid;
  bit content_valid;
  bit held_known;
  int held_field;
  int held_k;

  initial begin
    core_clk = 1'b0;
    vin_clk = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    pa_d = BlankPixel;
    pb_d = 10'h040;

    // asserting edges on rst_n and on the SPI frame reset, so that every
    // asynchronous reset acts from a random start state
    #0.5;
    spi_cs_n = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
  end

  // failure reporting

  task automatic report(input string group, input string message);
    errors++;
    if (reports < MaxReports) begin
      reports++;
      $display("[%0t] ERROR %s: %s", $time, group, message);
    end
    if (errors >= MaxErrors) begin
      $display("[%0t] too many errors, stopping", $time);
      summary();
      $display("BENCH FAIL %0d errors, first shown above", errors);
      $finish;
    end
  endtask

  task automatic fail_now(input string message);
    $display("[%0t] ERROR %s", $time, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // BT.1120 timing reference word
  function automatic logic [9:0] xyz(input logic field, input logic vertical, input logic horizontal);
    return {1'b1, field, vertical, horizontal, vertical ^ horizontal, field ^ horizontal, field ^ vertical,
            field ^ vertical ^ horizontal, 2'b00};
  endfunction

  // clocks

  always @(posedge vin_clk) begin
    vclk <= vclk + 1;
    vclk_time = $realtime;
  end

  task automatic run_clocks();
    fork
      begin
        #(core_offset);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #(vin_offset);
        forever begin
          #(vin_period / 2.0);
          // a stopped clock ends its high phase and stays low, on the same edge grid
          if (!vin_stopped || vin_clk) vin_clk = ~vin_clk;
        end
      end
    join_none
  endtask

  // wait for vin_clk edge number target plus offset nanoseconds; returns 0 when already past
  task automatic wait_edge(input longint target, input real offset, output bit on_time);
    realtime due;
    on_time = 1'b1;
    if (vclk >= target) begin
      on_time = 1'b0;
      return;
    end
    while (vclk < target - 1) @(negedge vin_clk);
    due = vclk_time + vin_period + offset;
    if (due > $realtime) #(due - $realtime);
  endtask

  // Each field's lines take its W and T, the lines before the first field the first field's, and the
  // lines after the last field the last field's.
  function automatic int format_field(input int line);
    int found;
    found = 0;
    for (int f = 1; f < field_count; f++) begin
      if (line >= fld_start[f]) found = f;
    end
    return found;
  endfunction

  function automatic int width_of(input int line);
    return field_count > 0 ? fld_width[format_field(line)] : width;
  endfunction

  function automatic int length_of(input int line);
    return field_count > 0 ? fld_length[format_field(line)] : line_length;
  endfunction

  function automatic longint line_edge(input int line, input int position);
    int f;
    if (field_count == 0) return 64'(1) + longint'(line) * longint'(line_length) + longint'(position);
    if (line < fld_start[0]) return 64'(1) + longint'(line) * longint'(fld_length[0]) + longint'(position);
    f = format_field(line);
    return fld_edge[f] + longint'(line - fld_start[f]) * longint'(fld_length[f]) + longint'(position);
  endfunction

  function automatic int pair_offset(input int line_width);
    return line_width / 2 + 120;
  endfunction

  function automatic bit format_changes(input int line);
    if (line > 0 && (width_of(line - 1) != width_of(line) || length_of(line - 1) != length_of(line))) return 1'b1;
    return line + 1 < total_lines && (width_of(line + 1) != width_of(line) || length_of(line + 1) != length_of(line));
  endfunction

  // case file

  function automatic int word(input int address);
    return int'(mem[address]);
  endfunction

  task automatic load_case();
    int base;
    int format_word;
    if (!$value$plusargs("test=%s", test_name)) fail_now("no +test=NAME given");
    for (int i = 0; i < MemWords; i++) mem[i] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, mem);
    if (mem[0] != 20'hDE15A) fail_now({"case file tests/cases/", test_name, ".hex missing or not a case file"});
    width = word(1);
    field_lines = word(2);
    if (field_lines % 2 != 0) fail_now("case file gives an odd FIELD_LINES, which the register cannot hold");
    line_length = word(3);
    shadow_consist = 16'(word(4));
    shadow_motion = 16'(word(5));
    field_count = word(6);
    event_count = word(7);
    lead_lines = word(8);
    trail_lines = word(9);
    field_base = word(10);
    event_base = word(11);
    pa_base = word(12);
    pb_base = word(13);
    exp_base = word(14);
    case_flags = word(15);
    core_offset = real'(word(16)) / 1000.0;
    vin_offset = real'(word(17)) / 1000.0;
    if (field_count > MaxFields || event_count > MaxEvents || 2 * field_lines > MaxRows)
      fail_now("case file tables too large");
    frame_lines = 2 * field_lines + 45;
    stride = width;
    total_lines = lead_lines;
    for (int f = 0; f < field_count; f++) begin
      base = field_base + 8 * f;
      fld_bit[f] = word(base);
      fld_pre[f] = word(base + 1);
      fld_active[f] = word(base + 2);
      fld_post[f] = word(base + 3);
      fld_check_end[f] = word(base + 4);
      fld_min_rows[f] = word(base + 5);
      fld_flags[f] = word(base + 6);

      // format word: 0 for the header's W and T, else T/2 in bits 19:8 and W/8 in bits 7:0
      format_word = word(base + 7);
      fld_width[f] = format_word == 0 ? width : 8 * (format_word & 'hFF);
      fld_length[f] = format_word == 0 ? line_length : 2 * (format_word >> 8);
      if (fld_width[f] % 24 != 0 || fld_width[f] > 1920 || fld_length[f] < fld_width[f] + 152)
        fail_now($sformatf("field %0d gives W=%0d and T=%0d, outside the interface's formats", f, fld_width[f],
                           fld_length[f]));
      if (format_word != 0) $display("field %0d: W=%0d T=%0d", f, fld_width[f], fld_length[f]);
      if (fld_width[f] > stride) stride = fld_width[f];
      fld_edge[f] = f == 0 ? 64'(1) + longint'(lead_lines) * longint'(fld_length[0])
                           : fld_edge[f - 1] + longint'(fld_pre[f - 1] + fld_active[f - 1] + fld_post[f - 1])
                                               * longint'(fld_length[f - 1]);

      fld_start[f] = total_lines;
      fld_rows[f] = 0;
      fld_pixel_errors[f] = 0;
      fld_row_mask[f] = '0;
      total_lines += fld_pre[f] + fld_active[f] + fld_post[f];
    end
    total_lines += trail_lines;
    $display("case %s: W=%0d Hf=%0d T=%0d, %0d fields, %0d events, %0d input lines", test_name, width,
             field_lines, line_length, field_count, event_count, total_lines);
  endtask

  // input line at a global line number
  task automatic line_info(input int line, output int field, output int kind, output int k, output logic fbit,
                           output logic vbit);
    int offset;
    field = -1;
    kind = KindBlank;
    k = 0;
    vbit = 1'b1;
    fbit = field_count > 0 ? logic'(!fld_bit[0][0]) : 1'b1;
    for (int f = 0; f < field_count; f++) begin
      if (line >= fld_start[f]) begin
        offset = line - fld_start[f];
        fbit = fld_bit[f][0];
        if (offset < fld_pre[f]) begin
          field = f;
        end else if (offset < fld_pre[f] + fld_active[f]) begin
          field = f;
          kind = KindLive;
          k = offset - fld_pre[f];
          vbit = 1'b0;
        end else if (offset < fld_pre[f] + fld_active[f] + fld_post[f]) begin
          field = f;
          kind = KindTail;
          k = field_lines + offset - fld_pre[f] - fld_active[f];
        end else begin
          field = -1;
          fbit = logic'(!fld_bit[f][0]);
        end
      end
    end
  endtask

  // video input driver

  typedef struct packed {
    longint edge_no;
    int line;
    int field;
    int k;
    int kind;
    logic fbit;
    int width;
    int length;
    bit free;
  } pair_t;

  pair_t pairs[$];

  task automatic drive_video();
    int field;
    int kind;
    int k;
    logic fbit;
    logic vbit;
    int line_width;
    int length;
    int sav;
    int x;
    logic [9:0] code;
    pair_t pair;
    for (int line = 0; line < total_lines; line++) begin
      line_info(line, field, kind, k, fbit, vbit);
      line_width = width_of(line);
      length = length_of(line);
      sav = length - line_width - 4;
      for (int position = 0; position < length; position++) begin
        @(posedge vin_clk);
        #(InputDelay);
        x = position - (length - line_width);
        if (position < 4 || (position >= sav && position < sav + 4)) begin
          case (position < 4 ? position : position - sav)
            0: code = 10'h3FF;
            1, 2: code = 10'h000;
            default: code = xyz(fbit, vbit, position < 4);
          endcase
          pa_d = {code, code};
          pb_d = 10'($urandom);
        end else if (x < 0) begin
          pa_d = BlankPixel;
          pb_d = 10'($urandom);
        end else begin
          pa_d = kind == KindLive ? mem[pa_base + (field * field_lines + k) * stride + x] : BlankPixel;
          pb_d = kind == KindBlank ? 10'($urandom)
                                   : mem[pb_base + (field * (field_lines + 2) + k) * stride + x][9:0];
        end
        if (x == 0) begin
          pair.edge_no = vclk + longint'(pair_offset(line_width));
          pair.line = line;
          pair.field = field;
          pair.k = k;
          pair.kind = kind;
          pair.fbit = fbit;
          pair.width = line_width;
          pair.length = length;
          pair.free = format_changes(line);
          pairs.push_back(pair);
        end
      end
    end
    driver_done = 1'b1;
  endtask

  // output checker: the value launched after edge e is taken at the falling edge and checked at edge e+1

  logic [19:0] held_p0;
  logic [19:0] held_p1;
  longint held_edge;
  bit held_valid;
  bit checker_on;
  pair_t current;
  bit have_pair;
  int pair_shown;
  int pair_position;
  int line_n;
  bit line_v;
  int next_n;
  int run_lines;
  int run_start;
  longint line_count;
  longint last_run_start;
  bit run_trusted;
  bit previous_v;
  bit previous_v_known;

  always @(negedge vout_clk) begin
    held_p0 <= vout_p0;
    held_p1 <= vout_p1;
    held_edge <= vclk;
    held_valid <= checker_on;
  end

  always @(posedge vout_clk) begin
    if (held_valid) check_clock(held_edge, held_p0, held_p1);
  end

  function automatic bit row_active(input int n);
    return n >= 41 && n < 41 + 2 * field_lines;
  endfunction

  function automatic bit pair_starts_field(input pair_t pair);
    return pair.kind == KindLive && pair.k == 0;
  endfunction

  task automatic begin_line(input int which);
    int expected;
    longint capture;
    expected = (line_n + 1) % frame_lines;
    if (which == 0 && pair_starts_field(current)) begin
      if (pair_shown == PairUnsure)
        report("bench", "video reset released too close to the EAV before a field's line k=0");
      if (pair_shown == PairOn) begin
        if (!framing_valid) begin
          framing_valid = 1'b1;
          run_trusted = 1'b0;
        end else if (expected != 37 + int'(current.fbit)) begin
          realignments++;
          run_trusted = 1'b0;
        end
        // the core takes the field when its first active sample comes after the core reset
        capture = current.edge_no - longint'(pair_offset(current.width)) + 1;
        if (capture >= core_release_edge && capture < core_release_edge + ReleaseMargin)
          report("bench", "core reset released too close to a field's line k=0");
        if (current.field >= 0 && (fld_flags[current.field] & FlagSync) != 0 &&
            capture >= core_release_edge + ReleaseMargin) begin
          content_valid = 1'b1;
          held_known = 1'b0;
        end
      end
      expected = 37 + int'(current.fbit);
    end
    line_n = expected;
    line_v = !row_active(line_n);
    line_count++;
  endtask

  // After a video reset the chip starts pairs only once it has measured one whole input line (EAV to
  // EAV), so the pair of line L is made when the EAV of line L-1 came after the release. Within
  // ReleaseMargin clocks of the release either outcome is allowed, and the output decides at the EAV.
  function automatic int pair_state(input pair_t pair);
    longint capture;
    if (framing_valid) return PairOn;
    capture = line_edge(pair.line - 1, 0) + 1;
    if (capture < video_release_edge) return PairOff;
    if (capture < video_release_edge + ReleaseMargin) return PairUnsure;
    return PairOn;
  endfunction

  task automatic expect_pair(input string group, input logic [19:0] p0, input logic [19:0] p1,
                             input logic [19:0] want0, input logic [19:0] want1, input int position);
    string where;
    if (group == "code") code_checks++;
    else blank_checks++;
    if (p0 !== want0 || p1 !== want1) begin
      where = $sformatf("line n=%0d clock %0d of %0d (input field %0d k=%0d): p0=%05h p1=%05h, expected %05h %05h",
                        line_n, position, current.length / 2, current.field, current.k, p0, p1, want0, want1);
      if (group == "code") code_errors++;
      else blank_errors++;
      report(group == "code" ? "timing code" : "blanking", where);
    end
  endtask

  task automatic check_pixels(input int which, input int clock, input logic [19:0] p0, input logic [19:0] p1);
    int field;
    int row;
    int address;
    logic [19:0] want0;
    logic [19:0] want1;
    field = current.field;
    row = line_n - 41;
    address = exp_base + ((field * (field_lines + 2) + current.k) * 2 + which) * stride + 2 * clock;
    want0 = mem[address];
    want1 = mem[address + 1];
    pixel_checks++;
    if (clock == 0) begin
      if (!fld_row_mask[field][row]) fld_rows[field]++;
      fld_row_mask[field][row] = 1'b1;
    end
    if (p0 !== want0 || p1 !== want1) begin
      pixel_errors++;
      fld_pixel_errors[field]++;
      report("pixels", $sformatf("field %0d (F=%0d) k=%0d %s line, row %0d, x=%0d: got %05h %05h, expected %05h %05h",
                                 field, fld_bit[field], current.k, which != 0 ? "interpolated" : "original", row,
                                 2 * clock, p0, p1, want0, want1));
    end
  endtask

  // While the core is in reset and until it takes a field, the active clocks repeat the last pair that
  // reached the output buffer.
  task automatic check_held(input int which, input int clock, input logic [19:0] p0, input logic [19:0] p1);
    int address;
    address = exp_base + ((held_field * (field_lines + 2) + held_k) * 2 + which) * stride + 2 * clock;
    held_checks++;
    if (p0 !== mem[address] || p1 !== mem[address + 1]) begin
      held_errors++;
      report("held", $sformatf("line n=%0d x=%0d: got %05h %05h, expected %05h %05h from field %0d k=%0d %s line",
                               line_n, 2 * clock, p0, p1, mem[address], mem[address + 1], held_field, held_k,
                               which != 0 ? "interpolated" : "original"));
    end
  endtask

  task automatic check_clock(input longint edge_no, input logic [19:0] p0, input logic [19:0] p1);
    int which;
    int clock;
    int half;
    int out_length;
    logic [9:0] code;
    while (pairs.size() > 0 && pairs[0].edge_no < edge_no) begin
      report("bench", "pair start passed without a check");
      void'(pairs.pop_front());
    end
    if (pairs.size() > 0 && pairs[0].edge_no == edge_no) begin
      current = pairs.pop_front();
      if (current.free) free_pairs++;
      have_pair = 1'b1;
      pair_shown = pair_state(current);
      pair_position = 0;
    end else if (have_pair) begin
      pair_position++;
    end
    if (!have_pair) begin
      if (!framing_valid) check_unsynced(edge_no, 0, 0, p0, p1);
      return;
    end
    if (pair_position >= current.length) begin
      if (!current.free && (!driver_done || pairs.size() > 0))
        report("bench", "no input line started within one line time");
      have_pair = 1'b0;
      return;
    end
    half = current.width / 2;
    out_length = current.length / 2;
    which = pair_position >= out_length ? 1 : 0;
    clock = pair_position - which * out_length;
    if (clock == 0) begin_line(which);

    // After W or T changes, the output is free from the pair of the old format's last line until the pair
    // of the new format's second line starts. Those pairs still count output lines, but the frame and
    // active-run measurements start again after them.
    if (current.free) begin
      run_trusted = 1'b0;
      previous_v_known = 1'b0;
      return;
    end

    // next line number, needed by the SAV
    if (clock == out_length - 2) begin
      next_n = (line_n + 1) % frame_lines;
      if (which == 1 && pairs.size() > 0 && pairs[0].edge_no == edge_no + 2 && pair_starts_field(pairs[0]))
        next_n = 37 + int'(pairs[0].fbit);
      if (which == 1 && (pairs.size() == 0 || pairs[0].edge_no != edge_no + 2) && !driver_done)
        report("bench", "next pair not known at the SAV");
    end

    if (!framing_valid) begin
      check_unsynced(edge_no, which, clock, p0, p1);
      return;
    end

    // frame measurement from the decoded EAV
    if (clock == half + 1) begin
      if (previous_v_known && previous_v && !p1[17]) begin
        if (run_trusted && last_run_start >= 0) begin
          frames_measured++;
          if (line_count - last_run_start != longint'(frame_lines)) begin
            frame_errors++;
            report("frame", $sformatf("frame of %0d lines, expected %0d", line_count - last_run_start,
                                      frame_lines));
          end
        end
        last_run_start = line_count;
        run_lines = 0;
        run_start = line_n;
      end
      if (!p1[17]) run_lines++;
      if (previous_v_known && !previous_v && p1[17] && run_trusted && last_run_start >= 0) begin
        active_runs++;
        if (run_lines != 2 * field_lines || run_start != 41) begin
          frame_errors++;
          report("frame", $sformatf("active run of %0d lines from n=%0d, expected %0d from n=41", run_lines,
                                    run_start, 2 * field_lines));
        end
      end
      if (!run_trusted) begin
        last_run_start = -1;
        run_trusted = 1'b1;
      end
      previous_v = p1[17];
      previous_v_known = 1'b1;
    end

    if (clock < half) begin
      if (line_v) expect_pair("blank", p0, p1, BlankPixel, BlankPixel, clock);
      else if (content_valid && current.kind != KindBlank && current.field >= 0 &&
               current.k < fld_check_end[current.field])
        check_pixels(which, clock, p0, p1);
      else if (held_known)
        check_held(which, clock, p0, p1);
    end else if (clock == half || clock == out_length - 2) begin
      expect_pair("code", p0, p1, CodeOnes, '0, clock);
    end else if (clock == half + 1) begin
      code = xyz(1'b0, line_v, 1'b1);
      expect_pair("code", p0, p1, '0, {code, code}, clock);
    end else if (clock == out_length - 1) begin
      code = xyz(1'b0, !row_active(next_n), 1'b0);
      expect_pair("code", p0, p1, '0, {code, code}, clock);
    end else begin
      expect_pair("blank", p0, p1, BlankPixel, BlankPixel, clock);
    end
  endtask

  // Before the first aligned pair after a video reset: 0 or blanking while the reset can still be in
  // effect, then blanking level with no codes, and from the first pair on vertical blanking lines.
  task automatic check_unsynced(input longint edge_no, input int which, input int clock, input logic [19:0] p0,
                                input logic [19:0] p1);
    int half;
    int out_length;
    logic [9:0] code;
    half = current.width / 2;
    out_length = current.length / 2;
    if (have_pair && pair_shown == PairUnsure && which == 0 && clock == half) begin
      if (p0 === CodeOnes && p1 === '0) pair_shown = PairOn;
      else pair_shown = PairOff;
    end
    if (have_pair && pair_shown == PairOn) begin
      if (clock == half || clock == out_length - 2) begin
        expect_pair("code", p0, p1, CodeOnes, '0, clock);
      end else if (clock == half + 1) begin
        code = xyz(1'b0, 1'b1, 1'b1);
        expect_pair("code", p0, p1, '0, {code, code}, clock);
      end else if (clock == out_length - 1) begin
        code = xyz(1'b0, 1'b1, 1'b0);
        expect_pair("code", p0, p1, '0, {code, code}, clock);
      end else begin
        expect_pair("blank", p0, p1, BlankPixel, BlankPixel, clock);
      end
    end else if (edge_no >= video_release_edge + ReleaseMargin) begin
      expect_pair("blank", p0, p1, BlankPixel, BlankPixel, clock);
    end else if (edge_no >= video_assert_edge + ReleaseMargin && !(p0 === '0 && p1 === '0)) begin
      expect_pair("blank", p0, p1, BlankPixel, BlankPixel, clock);
    end
  endtask

  task automatic reset_begin(input bit core, input bit video);
    content_valid = 1'b0;
    held_known = 1'b0;
    if (core) core_release_edge = Never;
    if (video) begin
      framing_valid = 1'b0;
      previous_v_known = 1'b0;
      run_trusted = 1'b0;
      pair_shown = PairOff;
      video_assert_edge = vclk;
      video_release_edge = Never;
    end
  endtask

  task automatic reset_end(input bit core, input bit video, input longint edge_no);
    if (core) core_release_edge = edge_no;
    if (video) video_release_edge = edge_no;
  endtask

  // SPI host, mode 0: inputs change 35 ns after SCLK falls, MISO taken at the rising edge

  task automatic spi_frame(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits,
                           input int cut_after);
    in_bits = '0;
    spi_mosi = out_bits[bits-1];
    spi_cs_n = 1'b0;
    #(SpiHalf - SpiSettle);
    for (int i = 0; i < bits; i++) begin
      spi_sclk = 1'b1;
      if (i == 7) ->address_taken;
      if (i == 23) begin
        write_land_edge = vclk + 1;
        ->write_landed;
      end
      in_bits = {in_bits[62:0], spi_miso};
      #(SpiHalf);
      spi_sclk = 1'b0;
      #(SpiSettle);
      if (i == bits - 1 || i + 1 == cut_after) begin
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        break;
      end
      spi_mosi = out_bits[bits-2-i];
      #(SpiHalf - SpiSettle);
    end
    #(2.0 * SpiHalf);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [63:0] in_bits;
    spi_frame(24, {40'h0, 1'b0, address, data}, in_bits, 0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [63:0] in_bits;
    logic [7:0] ignored;
    ignored = 8'($urandom);
    spi_frame(32, {32'h0, 1'b1, address, ignored, 16'($urandom)}, in_bits, 0);
    data = in_bits[15:0];
    spi_checks++;
    if (in_bits[23:16] !== 8'h00) begin
      spi_errors++;
      report("spi", $sformatf("MISO not 0 in the turnaround byte of a read of %02h: %02h", address,
                              in_bits[23:16]));
    end
  endtask

  task automatic check_read(input logic [6:0] address, input logic [15:0] want, input logic [15:0] mask,
                            input string label);
    logic [15:0] data;
    spi_read(address, data);
    spi_checks++;
    if ((data & mask) !== (want & mask)) begin
      spi_errors++;
      report("spi", $sformatf("%s: register %02h read %04h, expected %04h under mask %04h", label, address, data,
                              want, mask));
    end
  endtask

  task automatic check_status(input logic [15:0] want, input logic [15:0] mask, input string label);
    logic [15:0] data;
    spi_read(RegStatus, data);
    status_checks++;
    if ((data & mask) !== (want & mask)) begin
      status_errors++;
      report("status", $sformatf("%s: STATUS %04h, expected %04h under mask %04h", label, data, want, mask));
    end
  endtask

  function automatic logic [15:0] register_mask(input logic [6:0] address);
    case (address)
      RegControl: return 16'h0003;
      RegFieldLines: return 16'h03FF;
      RegConsist: return 16'h000F;
      RegMotion: return 16'h0007;
      RegStatus: return 16'h0007;
      RegLineCycles: return 16'h0FFF;
      default: return 16'hFFFF;
    endcase
  endfunction

  // CONTROL = 0x0003, both domains in reset from the write's landing
  task automatic hold_domains();
    fork
      spi_write(RegControl, 16'h0003);
      begin
        @(write_landed);
        reset_begin(1'b1, 1'b1);
      end
    join
  endtask

  // registers after rst_n; the first frame starts in the first SCLK cycle after the release
  task automatic program_registers(input bit first_read, input string label);
    bit held;
    held = (case_flags & CaseHeldSetup) != 0;
    #2.0;
    if (first_read) check_read(RegId, IdValue, 16'hFFFF, {label, ", first frame after reset (read)"});

    // both domains held in reset while the static registers are written
    if (held) hold_domains();
    spi_write(RegFieldLines, 16'(field_lines));
    spi_write(RegConsist, shadow_consist);
    spi_write(RegMotion, shadow_motion);
    if (held) begin
      spi_write(RegControl, 16'h0000);
      reset_end(1'b1, 1'b1, write_land_edge);
      check_status(16'h0004, 16'h0007, {label, ", first frame after the release of both soft resets"});
    end
    check_read(RegFieldLines, 16'(field_lines), 16'h03FF,
               {label, first_read ? "" : ", written in the first frame after reset"});
    check_read(RegConsist, shadow_consist, 16'h000F, label);
    check_read(RegMotion, shadow_motion, 16'h0007, label);
    check_read(RegControl, 16'h0000, 16'h0003, label);
  endtask

  // events

  // a core reset between two live lines keeps the earlier line's pair in the output buffer
  task automatic hold_pair(input int line, input string label);
    int field;
    int kind;
    int k;
    logic fbit;
    logic vbit;
    held_requests++;
    line_info(line, field, kind, k, fbit, vbit);
    if (field < 0 || kind == KindBlank || k == 0) begin
      report("bench", {label, ": held pair asked for outside a field's lines k >= 1"});
      return;
    end
    held_field = field;
    held_k = k - 1;
    held_known = 1'b1;
  endtask

  task automatic run_event(input int index);
    int base;
    int code;
    int line;
    int position;
    real fine;
    real length;
    int a;
    int b;
    int c;
    int d;
    int e;
    bit on_time;
    longint target;
    int lead_edges;
    real offset;
    string label;
    base = event_base + 10 * index;
    code = word(base);
    line = word(base + 1);
    position = word(base + 2);
    fine = real'(word(base + 3)) / 1000.0;
    length = real'(word(base + 4));
    a = word(base + 5);
    b = word(base + 6);
    c = word(base + 7);
    d = word(base + 8);
    e = word(base + 9);
    target = line_edge(line, position);
    label = $sformatf("event %0d at line %0d", index, line);

    case (code)
      EvPinReset: begin
        wait_edge(target, InputDelay + fine, on_time);
        if (!on_time) begin
          schedule_errors++;
          report("bench", {label, ": reset scheduled in the past"});
        end
        resets_applied++;
        reset_begin(1'b1, 1'b1);
        rst_n = 1'b0;
        if (length > 0.0) begin
          #(length);
        end else begin
          wait_edge(line_edge(a, b), InputDelay + fine, on_time);
        end
        rst_n = 1'b1;
        reset_end(1'b1, 1'b1, vclk + 1);
        $display("[%0t] rst_n released after %0.1f ns (%s)", $time, length > 0.0 ? length : -1.0, label);
        program_registers(c[0], {label, " rst_n"});
      end

      EvSoftReset: begin
        // the write's 24th rising SCLK edge lands on the target
        lead_edges = int'($ceil((SpiHalf - SpiSettle + 23.0 * 2.0 * SpiHalf) / vin_period)) + 1;
        offset = InputDelay + fine + real'(lead_edges) * vin_period - (SpiHalf - SpiSettle + 46.0 * SpiHalf);
        wait_edge(target - longint'(lead_edges), offset, on_time);
        if (!on_time) begin
          schedule_errors++;
          report("bench", {label, ": soft reset scheduled in the past"});
        end
        resets_applied++;
        fork
          begin
            #(SpiHalf - SpiSettle + 46.0 * SpiHalf);
            reset_begin(a[0] || e != 0, a[1] || e != 0);
            if (b[2]) hold_pair(line, label);
            if (e != 0) begin
              rst_n = 1'b0;
              #(real'(e));
              rst_n = 1'b1;
              reset_end(1'b1, 1'b1, vclk + 1);
            end
          end
          spi_write(RegControl, 16'(a));
        join
        if (e != 0) begin
          $display("[%0t] CONTROL=%0d with rst_n pulse of %0d ns (%s)", $time, a, e, label);
          program_registers(1'b0, {label, " rst_n with soft reset"});
          check_status(16'(c), 16'(d), {label, " after the release"});
        end else begin
          if (b[0]) begin
            check_status({13'h0, a[0], 2'(a)}, a[0] ? 16'h0007 : 16'h0003, {label, " while held"});
          end
          spi_write(RegControl, 16'h0000);
          reset_end(a[0], a[1], write_land_edge);
          $display("[%0t] CONTROL=%0d held for one frame and released (%s)", $time, a, label);
          if (b[1]) begin
            spi_write(RegConsist, shadow_consist);
            check_read(RegConsist, shadow_consist, 16'h000F, {label, ", written in the first frame after release"});
          end
          check_status(16'(c), 16'(d), {label, " after the release"});
        end
      end

      EvWrite: begin
        wait_edge(target, InputDelay, on_time);
        spi_write(7'(a), 16'(b));
        if (7'(a) == RegConsist) shadow_consist = 16'(b);
        if (7'(a) == RegMotion) shadow_motion = 16'(b);
        check_read(7'(a), 16'(b), register_mask(7'(a)), label);
      end

      EvRead: begin
        wait_edge(target, InputDelay, on_time);
        if (7'(a) == RegStatus) check_status(16'(b), 16'(c), label);
        else check_read(7'(a), 16'(b), 16'(c), label);
      end

      EvSpiSuite: begin
        wait_edge(target, InputDelay, on_time);
        spi_suite(label);
      end

      EvFrameReset: begin
        wait_edge(target, InputDelay, on_time);
        frame_reset(label);
      end

      EvLineCycles: begin
        logic [15:0] data;
        wait_edge(target, InputDelay, on_time);
        spi_read(RegLineCycles, data);
        line_cycles = int'(data[11:0]);
        $display("FIGURE line_cycles %0d", line_cycles);
        if (line_cycles < width - 1 || line_cycles > LineBudget) begin
          spi_errors++;
          report("throughput", $sformatf("LINE_CYCLES %0d outside %0d .. %0d", line_cycles, width - 1, LineBudget));
        end
      end

      EvClockStop: begin
        wait_edge(target, InputDelay + fine, on_time);
        if (!on_time) begin
          schedule_errors++;
          report("bench", {label, ": reset scheduled in the past"});
        end
        resets_applied++;
        if (a == StopPinReset) stopped_pin_reset(label);
        else stopped_core_reset(16'(c), 16'(d), label);
      end

      default: fail_now($sformatf("unknown event code %0d", code));
    endcase
  endtask

  // register map, done while CONTROL holds both domains in reset
  task automatic spi_suite(input string label);
    logic [63:0] in_bits;
    logic [15:0] data;
    logic [6:0] unused[4] = '{7'h08, 7'h0F, 7'h2A, 7'h7F};
    resets_applied++;
    hold_domains();
    check_read(RegControl, 16'h0003, 16'h0003, "CONTROL");
    check_status(16'h0007, 16'h0007, "both domains held in reset");
    check_read(RegId, IdValue, 16'hFFFF, "ID");
    spi_write(RegId, 16'h1234);
    check_read(RegId, IdValue, 16'hFFFF, "ID after a write");
    check_read(RegRevision, RevisionValue, 16'hFFFF, "REVISION");
    spi_write(RegRevision, ~RevisionValue);
    check_read(RegRevision, RevisionValue, 16'hFFFF, "REVISION after a write");

    // read-write registers
    for (int i = 0; i < 2; i++) begin
      logic [15:0] pattern;
      pattern = i[0] ? 16'hAAAA : 16'h5555;
      spi_write(RegFieldLines, pattern);
      check_read(RegFieldLines, pattern & 16'hFFFE, 16'h03FF, "FIELD_LINES pattern");
      spi_write(RegConsist, ~pattern);
      check_read(RegConsist, ~pattern, 16'h000F, "CONSIST pattern");
      spi_write(RegMotion, pattern ^ 16'h0001);
      check_read(RegMotion, pattern ^ 16'h0001, 16'h0007, "MOTION pattern");
    end
    spi_write(RegFieldLines, 16'hFFFF);
    check_read(RegFieldLines, 16'h03FE, 16'h03FF, "FIELD_LINES all ones");
    spi_write(RegFieldLines, 16'd541);
    check_read(RegFieldLines, 16'd540, 16'hFFFF, "FIELD_LINES odd value");

    // read-only registers ignore writes
    spi_write(RegStatus, 16'h0000);
    check_status(16'h0007, 16'h0007, "STATUS after a write");
    spi_write(RegLineCycles, 16'hFFFF);
    check_read(RegLineCycles, 16'h0000, 16'h0FFF, "LINE_CYCLES while the core is held in reset");
    spi_write(RegFieldCount, 16'hFFFF);
    check_read(RegFieldCount, 16'h0000, 16'hFFFF, "FIELD_COUNT while the core is held in reset");
    foreach (unused[i]) begin
      spi_write(unused[i], 16'hFFFF);
      check_read(unused[i], 16'h0000, 16'hFFFF, "spare or unused address");
    end

    // frames cut short have no effect
    spi_write(RegConsist, 16'h0006);
    foreach (unused[i]) begin
      spi_frame(24, {40'h0, 1'b0, RegConsist, 16'h0009}, in_bits, 8 + 5 * i);
    end
    spi_frame(24, {40'h0, 1'b0, RegConsist, 16'h0009}, in_bits, 23);
    check_read(RegConsist, 16'h0006, 16'h000F, "CONSIST after frames cut short");

    // extra bytes are ignored
    spi_frame(40, {24'h0, 1'b0, RegConsist, 16'h000B, 16'h0F0F}, in_bits, 0);
    check_read(RegConsist, 16'h000B, 16'h000F, "CONSIST after a write with extra bytes");
    spi_frame(48, {16'h0, 1'b1, RegId, 8'hFF, 16'hFFFF, 16'hFFFF}, in_bits, 0);
    spi_checks++;
    if (in_bits[31:16] !== IdValue) begin
      spi_errors++;
      report("spi", $sformatf("read of ID with extra bytes gave %04h", in_bits[31:16]));
    end

    // restore and release
    spi_write(RegFieldLines, 16'(field_lines));
    spi_write(RegConsist, shadow_consist);
    spi_write(RegMotion, shadow_motion);
    check_read(RegFieldLines, 16'(field_lines), 16'h03FF, "FIELD_LINES restored");
    spi_write(RegControl, 16'h0000);
    reset_end(1'b1, 1'b1, write_land_edge);
    check_status(16'h0004, 16'h0007, "first frame after the release of both soft resets");
    $display("[%0t] register map checked (%s)", $time, label);
  endtask

  // rst_n pulses for the minimum length inside the first byte of a read frame;
  // the remaining bytes would write FIELD_LINES, MOTION or CONTROL if taken as a frame
  task automatic frame_reset(input string label);
    logic [63:0] in_bits;
    resets_applied++;
    fork
      begin
        #(SpiHalf - SpiSettle + 5.0 * 2.0 * SpiHalf - 5.0);
        reset_begin(1'b1, 1'b1);
        rst_n = 1'b0;
        #(ResetMinimum);
        rst_n = 1'b1;
        reset_end(1'b1, 1'b1, vclk + 1);
      end
      spi_frame(48, {16'h0, 1'b1, RegId, 40'h0202020202}, in_bits, 0);
    join
    check_read(RegFieldLines, 16'd540, 16'hFFFF, "FIELD_LINES after rst_n inside a frame");
    check_read(RegMotion, 16'd2, 16'hFFFF, "MOTION after rst_n inside a frame");
    check_read(RegConsist, 16'd2, 16'hFFFF, "CONSIST after rst_n inside a frame");
    check_read(RegControl, 16'd0, 16'hFFFF, "CONTROL after rst_n inside a frame");
    program_registers(1'b0, {label, " rst_n inside a frame"});
    $display("[%0t] rst_n inside a read frame checked (%s)", $time, label);
  endtask

  // vin_clk stops low at its next falling edge and restarts on the same grid
  task automatic stop_vin();
    vin_stopped = 1'b1;
    if (vin_clk) @(negedge vin_clk);
  endtask

  task automatic start_vin(output longint first_edge);
    vin_stopped = 1'b0;
    first_edge = vclk + 1;
  endtask

  // rst_n pulse with vin_clk stopped, as at power-up before the video source runs. The core side of
  // both flush handshakes is done before the clock restarts, so the video domain alone sets the
  // release: the outputs hold 0 for 7 edges and carry blanking from the 8th.
  task automatic stopped_pin_reset(input string label);
    longint first_edge;
    logic [19:0] want;
    reset_begin(1'b1, 1'b1);
    stop_vin();
    rst_n = 1'b0;
    #(ResetMinimum);
    rst_n = 1'b1;
    #(RestartDelay);
    start_vin(first_edge);
    reset_end(1'b1, 1'b1, first_edge);
    for (int i = 1; i <= VideoReleaseEdges; i++) begin
      @(negedge vin_clk);
      want = i < VideoReleaseEdges ? '0 : BlankPixel;
      release_checks++;
      if (vout_p0 !== want || vout_p1 !== want) begin
        release_errors++;
        report("release", $sformatf("%s: outputs %05h %05h after edge %0d of the restarted vin_clk, expected %05h",
                                    label, vout_p0, vout_p1, i, want));
      end
    end
    $display("[%0t] rst_n released with vin_clk stopped (%s)", $time, label);
    program_registers(1'b0, {label, " rst_n with vin_clk stopped"});
  endtask

  // CORE_RESET set and cleared with vin_clk stopped, twice. The flush handshake needs that clock, so
  // the core datapath stays in reset until it restarts, here after the address byte of a STATUS read,
  // which must still show the core in reset. Two reads lie between the two restarts, so the read
  // toggle crosses in both directions.
  task automatic stopped_core_reset(input logic [15:0] after, input logic [15:0] mask, input string label);
    logic [15:0] data;
    longint first_edge;
    for (int round = 0; round < 2; round++) begin
      stop_vin();
      fork
        spi_write(RegControl, 16'h0001);
        begin
          @(write_landed);
          reset_begin(1'b1, 1'b0);
        end
      join
      if (round == 0) check_status(16'h0005, 16'h0007, {label, ", CORE_RESET set with vin_clk stopped"});
      spi_write(RegControl, 16'h0000);
      check_status(16'h0005, 16'h0007, {label, ", CORE_RESET cleared with vin_clk stopped"});
      fork
        spi_read(RegStatus, data);
        begin
          @(address_taken);
          #(SampleDelay);
          start_vin(first_edge);
        end
      join
      status_checks++;
      if ((data & 16'h0007) !== 16'h0005) begin
        status_errors++;
        report("status", $sformatf("%s: STATUS %04h with vin_clk restarted after the address byte, expected 0005",
                                   label, data));
      end
      reset_end(1'b1, 1'b0, first_edge);
      check_status(after, mask, {label, ", after vin_clk restarted"});
    end
    $display("[%0t] CORE_RESET with vin_clk stopped, released twice (%s)", $time, label);
  endtask

  // Test mode without shift, after the video checks: the video and SPI domains run on core_clk, so
  // vout_clk follows it, and rst_n reaches every domain directly, so the output registers leave reset
  // at the first edge after rst_n rises.
  int vout_edges;
  bit count_edges;

  always @(posedge vout_clk) begin
    if (count_edges) vout_edges++;
  end

  task automatic test_pins();
    checker_on = 1'b0;
    test_mode = 1'b1;
    @(negedge core_clk);
    vout_edges = 0;
    count_edges = 1'b1;
    repeat (100) @(negedge core_clk);
    count_edges = 1'b0;
    test_checks++;
    if (vout_edges != 100) begin
      test_errors++;
      report("test mode", $sformatf("%0d vout_clk edges in 100 core_clk periods", vout_edges));
    end

    @(negedge core_clk);
    rst_n = 1'b0;
    #1.0;
    test_checks++;
    if (vout_p0 !== '0 || vout_p1 !== '0) begin
      test_errors++;
      report("test mode", $sformatf("outputs %05h %05h while rst_n is low, expected 0", vout_p0, vout_p1));
    end
    #(ResetMinimum);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(posedge core_clk);
    #1.0;
    test_checks++;
    if (vout_p0 !== BlankPixel || vout_p1 !== BlankPixel) begin
      test_errors++;
      report("test mode", $sformatf("outputs %05h %05h one edge after rst_n rose, expected blanking", vout_p0,
                                    vout_p1));
    end

    // CS stays high for a while in test mode, which the SPI slave's test-mode assertion needs
    repeat (4) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // summary

  task automatic summary();
    int complete_fields;
    complete_fields = 0;
    for (int f = 0; f < field_count; f++) begin
      int first;
      int last;
      first = -1;
      last = -1;
      for (int r = 0; r < 2 * field_lines; r++) begin
        if (fld_row_mask[f][r]) begin
          if (first < 0) first = r;
          last = r;
        end
      end
      $display("field %0d (%s): %0d of %0d rows compared (rows %0d..%0d), %0d required, %0d pixel mismatches",
               f, fld_bit[f][0] ? "bottom" : "top", fld_rows[f], 2 * field_lines, first, last, fld_min_rows[f],
               fld_pixel_errors[f]);
      if (fld_rows[f] < fld_min_rows[f]) begin
        coverage_errors++;
        $display("ERROR field %0d: only %0d rows compared", f, fld_rows[f]);
      end
      if ((fld_flags[f] & FlagComplete) != 0) begin
        complete_fields++;
        if (fld_rows[f] != 2 * field_lines || first != 0 || last != 2 * field_lines - 1) begin
          coverage_errors++;
          $display("ERROR field %0d: a complete field must show rows 0..%0d", f, 2 * field_lines - 1);
        end
      end
    end
    $display("CHECK pixels: %0d pixel pairs compared with the model, %0d mismatches: %s", pixel_checks,
             pixel_errors, pixel_errors == 0 && pixel_checks > 0 ? "PASS" : "FAIL");
    $display("CHECK rows: %0d complete fields with every row 0..%0d (the last three included): %s",
             complete_fields, 2 * field_lines - 1, coverage_errors == 0 ? "PASS" : "FAIL");
    $display("CHECK timing codes: %0d EAV/SAV words with V, H and protection bits, %0d errors: %s", code_checks,
             code_errors, code_errors == 0 && code_checks > 0 ? "PASS" : "FAIL");
    $display("CHECK blanking: %0d horizontal and vertical blanking clocks, %0d errors: %s", blank_checks,
             blank_errors, blank_errors == 0 && blank_checks > 0 ? "PASS" : "FAIL");
    $display("CHECK frame: %0d frames of %0d lines, %0d active runs of %0d rows from n=41, %0d realignments: %s",
             frames_measured, frame_lines, active_runs, 2 * field_lines, realignments,
             frame_errors == 0 && frames_measured > 0 ? "PASS" : "FAIL");
    $display("CHECK spi: %0d register reads, %0d errors: %s", spi_checks, spi_errors,
             spi_errors == 0 && spi_checks > 0 ? "PASS" : "FAIL");
    $display("CHECK status: %0d STATUS reads (reset bits, history clear flag), %0d errors: %s", status_checks,
             status_errors, status_errors == 0 ? "PASS" : "FAIL");
    if (held_requests > 0)
      $display("CHECK held: %0d active clocks after %0d core resets showed the last buffered pair, %0d errors: %s",
               held_checks, held_requests, held_errors, held_errors == 0 && held_checks > 0 ? "PASS" : "FAIL");
    if (release_checks > 0)
      $display("CHECK release: %0d output clocks after a vin_clk restart, %0d errors: %s", release_checks,
               release_errors, release_errors == 0 ? "PASS" : "FAIL");
    $display("CHECK resets: %0d resets applied, %0d scheduling errors: %s", resets_applied, schedule_errors,
             schedule_errors == 0 ? "PASS" : "FAIL");
    if (free_pairs > 0) $display("line pairs not checked after a change of W or T: %0d", free_pairs);
    if ((case_flags & CaseTestPins) != 0)
      $display("CHECK test mode: %0d checks of vout_clk and rst_n, %0d errors: %s", test_checks, test_errors,
               test_errors == 0 && test_checks == 3 ? "PASS" : "FAIL");
  endtask

  // main sequence

  initial begin
    real period;
    real limit;
    bit on_time;
    vclk = 0;
    vclk_time = 0;
    pixel_checks = 0;
    pixel_errors = 0;
    code_checks = 0;
    code_errors = 0;
    blank_checks = 0;
    blank_errors = 0;
    frames_measured = 0;
    frame_errors = 0;
    active_runs = 0;
    spi_checks = 0;
    spi_errors = 0;
    status_checks = 0;
    status_errors = 0;
    schedule_errors = 0;
    test_checks = 0;
    release_checks = 0;
    release_errors = 0;
    held_requests = 0;
    held_checks = 0;
    held_errors = 0;
    held_known = 1'b0;
    held_field = 0;
    held_k = 0;
    vin_stopped = 1'b0;
    test_errors = 0;
    vout_edges = 0;
    count_edges = 1'b0;
    coverage_errors = 0;
    realignments = 0;
    free_pairs = 0;
    resets_applied = 0;
    errors = 0;
    reports = 0;
    line_cycles = -1;
    driver_done = 1'b0;
    events_done = 1'b0;
    framing_valid = 1'b0;
    content_valid = 1'b0;
    held_valid = 1'b0;
    checker_on = 1'b0;
    have_pair = 1'b0;
    pair_position = 0;
    line_n = 0;
    line_v = 1'b1;
    next_n = 0;
    run_lines = 0;
    run_start = 0;
    line_count = 0;
    last_run_start = -1;
    run_trusted = 1'b0;
    previous_v = 1'b1;
    previous_v_known = 1'b0;
    held_edge = 0;
    pair_shown = PairOff;
    core_release_edge = Never;
    video_assert_edge = 0;
    video_release_edge = Never;
    write_land_edge = 0;

    core_period = 11.4286;
    vin_period = 13.468;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    load_case();

    limit = real'(line_edge(total_lines, 0)) * vin_period * 1.25 + 100000.0;
    fork
      begin
        #(limit);
        fail_now($sformatf("watchdog: simulation passed %0.0f ns", limit));
      end
    join_none

    run_clocks();
    checker_on = 1'b1;
    fork
      drive_video();
    join_none

    // chip reset released in the first clock of the first field, registers set in the first frame
    wait_edge(line_edge(lead_lines, 0), InputDelay, on_time);
    rst_n = 1'b1;
    reset_end(1'b1, 1'b1, vclk + 1);
    program_registers(1'b0, "start");

    for (int i = 0; i < event_count; i++) run_event(i);
    events_done = 1'b1;
    wait (driver_done);
    while (pairs.size() > 0) @(posedge vin_clk);
    repeat (length_of(total_lines - 1) + 8) @(posedge vin_clk);
    if ((case_flags & CaseTestPins) != 0) test_pins();

    summary();
    if ((case_flags & CaseLineCycles) != 0 && line_cycles < 0) begin
      errors++;
      $display("ERROR throughput: LINE_CYCLES was not read");
    end
    if (errors == 0 && coverage_errors == 0 && pixel_checks > 0 && code_checks > 0 && frames_measured > 0 &&
        ((case_flags & CaseTestPins) == 0 || test_checks == 3) && (held_requests == 0 || held_checks > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check errors, %0d coverage errors", errors, coverage_errors);
    end
    $finish;
  end

endmodule

// Self-checking bench of the dei_edi partition at its own ports
`timescale 1ns / 1ps

module dei_edi_tb;

  localparam int Reach = 7;
  localparam int WindowLead = 23;
  localparam real CyclesPerPixel = 13.468 / 11.4286;
  localparam int MaxWidth = 1920;
  localparam int MaxActive = 540;
  localparam int FieldCount = 12;
  localparam int WideField = 1;
  localparam int TallField = 10;
  localparam int DrainCycles = 200;
  localparam int WatchdogCycles = 1000000;
  localparam int LumaMax = 1022;
  localparam int ChromaMax = 1023;
  localparam longint Never = 64'h3FFF_FFFF_FFFF_FFFF;

  // field events
  localparam int EventNone = 0;
  localparam int EventCut = 1;
  localparam int EventFlush = 2;
  localparam int EventReset = 3;

  // picture kinds
  localparam int PictureNoise = 0;
  localparam int PictureStripes = 1;
  localparam int PictureExtremes = 2;
  localparam int PictureRamp = 3;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        in_valid;
  logic [9:0]  in_y;
  logic [9:0]  in_c;
  logic [9:0]  in_pb;
  logic        in_sol;
  logic        in_eol;
  logic        in_sof;
  logic        in_fld;
  logic [1:0]  in_tail;
  logic        in_flush;
  logic [3:0]  cfg_consist;
  logic        out_valid;
  logic [10:0] out_x;
  logic [9:0]  out_line;
  logic [1:0]  out_tail;
  logic        out_fld;
  logic        out_sol;
  logic        out_eol;
  logic [9:0]  out_ydir;
  logic [9:0]  out_cdir;
  logic [9:0]  out_vavg;
  logic [9:0]  out_yorig;
  logic [9:0]  out_corig;
  logic [9:0]  out_pb;

  dei_edi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_y        (in_y),
    .in_c        (in_c),
    .in_pb       (in_pb),
    .in_sol      (in_sol),
    .in_eol      (in_eol),
    .in_sof      (in_sof),
    .in_fld      (in_fld),
    .in_tail     (in_tail),
    .in_flush    (in_flush),
    .cfg_consist (cfg_consist),
    .out_valid   (out_valid),
    .out_x       (out_x),
    .out_line    (out_line),
    .out_tail    (out_tail),
    .out_fld     (out_fld),
    .out_sol     (out_sol),
    .out_eol     (out_eol),
    .out_ydir    (out_ydir),
    .out_cdir    (out_cdir),
    .out_vavg    (out_vavg),
    .out_yorig   (out_yorig),
    .out_corig   (out_corig),
    .out_pb      (out_pb)
  );

  // expected line
  class LineRecord;
    int field;
    int k;
    int tail;
    bit fld;
    int width;
    int next_x;
    int entered;
    bit abandoned;
    longint abandon_edge;
    longint entry_edge[MaxWidth];
    int ydir[MaxWidth];
    int cdir[MaxWidth];
    int vavg[MaxWidth];
    int yorig[MaxWidth];
    int corig[MaxWidth];
    int pb[MaxWidth];

    function new(int field_index, int line, int tail_code, bit parity, int line_width);
      field = field_index;
      k = line;
      tail = tail_code;
      fld = parity;
      width = line_width;
      next_x = 0;
      entered = 0;
      abandoned = 1'b0;
      abandon_edge = Never;
      for (int x = 0; x < MaxWidth; x++) begin
        entry_edge[x] = Never;
        ydir[x] = 0;
        cdir[x] = 0;
        vavg[x] = 0;
        yorig[x] = 0;
        corig[x] = 0;
        pb[x] = 0;
      end
    endfunction
  endclass

  LineRecord expected[$];

  // entry as the chip's input FIFO holds it
  typedef struct packed {
    logic [9:0] y;
    logic [9:0] c;
    logic [9:0] pb;
    logic       sol;
    logic       eol;
    logic       sof;
    logic       fld;
    logic [1:0] tail;
  } Entry;

  Entry history[16];
  Entry upcoming;
  bit upcoming_known;
  int entries_sent;

  // last four live lines, as line % 4
  int luma[4][MaxWidth];
  int chroma[4][MaxWidth];

  // picture of the field in progress
  int picture;
  int slope;
  int period;
  int luma_low;
  int luma_high;
  int chroma_low;
  int chroma_high;
  int noise;
  int ramp_x;
  int ramp_line;

  int seed;
  int consist;
  real period_ns;
  longint edges;
  int reset_cycles;
  bit checking;

  // statistics
  int pixels_checked;
  int values_checked;
  int directional;
  int lines_done;
  int lines_abandoned;
  int fields_sent;
  int field_lines_sent[FieldCount];
  int field_lines_done[FieldCount];
  int field_width[FieldCount];
  int field_active[FieldCount];
  int field_parity[FieldCount];
  int field_picture[FieldCount];
  int field_event[FieldCount];

  // failure

  bit failed;

  task automatic fail(input string reason);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("[%0t] dei_edi_tb: %s", $time, reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // clock and edge count
  task automatic run_clock();
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = !clk;
  endtask

  always @(posedge clk) edges <= edges + 1;

  // reference pixel function

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int y_at(input int line, input int x, input int width);
    return luma[line % 4][clamp(x, 0, width - 1)];
  endfunction

  function automatic int cost_of(input int d, input int x, input int width, input int row0, input int row1,
                                 input int row2, input int row3);
    int sum = 0;
    for (int j = -2; j <= 2; j++) begin
      sum += absolute(y_at(row1, x + d + j, width) - y_at(row2, x - d + j, width));
      sum += absolute(y_at(row0, x + 3 * d + j, width) - y_at(row3, x - 3 * d + j, width));
    end
    return sum;
  endfunction

  // Rows clamp to the field's last active line, which is the live line itself on an active line and
  // line Hf-1 on the tail lines.
  function automatic void interpolate(input LineRecord line, input int last_line);
    int row0 = clamp(line.k - 3, 0, last_line);
    int row1 = clamp(line.k - 2, 0, last_line);
    int row2 = clamp(line.k - 1, 0, last_line);
    int row3 = clamp(line.k, 0, last_line);
    int width = line.width;
    int previous = 0;

    for (int x = 0; x < width; x++) begin
      int above;
      int below;
      int low;
      int high;
      int chosen;
      int best;
      int offset;

      above = y_at(row1, x, width);
      below = y_at(row2, x, width);
      low = above < below ? above : below;
      high = above < below ? below : above;
      chosen = 0;
      best = cost_of(0, x, width, row0, row1, row2, row3);

      // candidates in rank order, so that a tie keeps the earlier one
      for (int step = 1; step <= Reach; step++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          int d;
          int ydir;
          int cost;
          d = sign * step;
          ydir = (y_at(row1, x + d, width) + y_at(row2, x - d, width) + 1) >> 1;
          cost = cost_of(d, x, width, row0, row1, row2, row3);
          if (ydir >= low && ydir <= high && absolute(d - previous) <= consist && cost < best) begin
            chosen = d;
            best = cost;
          end
        end
      end
      previous = chosen;
      if (chosen != 0) begin
        directional++;
      end

      offset = 2 * (chosen / 2);
      if (x + offset < 0 || x + offset > width - 1 || x - offset < 0 || x - offset > width - 1) begin
        offset = 0;
      end

      line.ydir[x] = (y_at(row1, x + chosen, width) + y_at(row2, x - chosen, width) + 1) >> 1;
      line.cdir[x] = (chroma[row1 % 4][x + offset] + chroma[row2 % 4][x - offset] + 1) >> 1;
      line.vavg[x] = (above + below + 1) >> 1;
      line.yorig[x] = luma[row1 % 4][x];
      line.corig[x] = chroma[row1 % 4][x];
    end
  endfunction

  // pictures

  task automatic choose_picture();
    slope = $urandom_range(0, 30) - 15;
    period = $urandom_range(6, 40);
    luma_low = $urandom_range(0, 500);
    luma_high = $urandom_range(luma_low, 1000);
    chroma_low = $urandom_range(0, 500);
    chroma_high = $urandom_range(chroma_low, 1000);
    noise = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 20);
    ramp_x = $urandom_range(0, 40);
    ramp_line = $urandom_range(0, 80);
  endtask

  function automatic int extreme(input int top);
    int pick = $urandom_range(0, 3);
    return pick < 2 ? pick : top - 3 + pick;
  endfunction

  // Port A never carries Y = 3FF inside a line, since the capture takes it as the start of EAV.
  task automatic make_line(input int line, input int width);
    for (int x = 0; x < width; x++) begin
      int y;
      int c;
      int phase;
      phase = ((x - slope * line) % period + period) % period;
      case (picture)
        PictureNoise: begin
          y = $urandom_range(0, LumaMax);
          c = $urandom_range(0, ChromaMax);
        end
        PictureStripes: begin
          y = (phase < period / 2 ? luma_high : luma_low) + $urandom_range(0, noise);
          c = (phase < period / 2 ? chroma_low : chroma_high) + $urandom_range(0, noise);
        end
        PictureExtremes: begin
          y = extreme(LumaMax);
          c = extreme(ChromaMax);
        end
        default: begin
          y = (x * ramp_x + line * ramp_line) % 900 + $urandom_range(0, noise);
          c = (x * ramp_line + line * ramp_x) % 900 + $urandom_range(0, noise);
        end
      endcase
      luma[line % 4][x] = clamp(y, 0, LumaMax);
      chroma[line % 4][x] = clamp(c, 0, ChromaMax);
    end
  endtask

  // input drive, on the falling edge

  // While idle the chip shows the FIFO slot at its read pointer: the entry 16 back, or the next one once
  // it is written. The bench does the same, so that idle cycles carry only values that the chip can send.
  task automatic drive_idle(input bit flush);
    Entry word;
    word = upcoming_known && $urandom_range(0, 1) == 1 ? upcoming : history[entries_sent % 16];
    in_valid = 1'b0;
    {in_y, in_c, in_pb, in_sol, in_eol, in_sof, in_fld, in_tail} = word;
    in_flush = flush;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle(1'b0);
    end
  endtask

  task automatic idle_until(input real target);
    while (real'(edges) + 2.0 < target) begin
      idle(1);
    end
  endtask

  // Port A brings one pixel a video clock, 1.178 core cycles. The chip's input FIFO hands the core a group
  // once its three pixels are visible through the 2 to 4 cycle synchroniser, and a stopped video clock
  // stalls the line and every line after it.
  task automatic send_line(input LineRecord line, input int groups, output real stall);
    Entry words[MaxWidth];
    real start;

    // port A carries junk on the tail lines
    for (int x = 0; x < line.width; x++) begin
      words[x].y = line.tail == 0 ? 10'(luma[line.k % 4][x]) : 10'($urandom_range(0, LumaMax));
      words[x].c = line.tail == 0 ? 10'(chroma[line.k % 4][x]) : 10'($urandom);
      words[x].pb = 10'(line.pb[x]);
      words[x].sol = x == 0;
      words[x].eol = x == line.width - 1;
      words[x].sof = line.k == 0;
      words[x].fld = line.fld;
      words[x].tail = 2'(line.tail);
    end

    start = real'(edges);
    stall = 0.0;
    for (int group = 0; group < groups; group++) begin
      if (group > 0) begin
        if ($urandom_range(0, 99) < 2) begin
          stall += real'($urandom_range(5, 60));
        end
        upcoming = words[3 * group];
        upcoming_known = 1'b1;
        idle_until(start + 3.0 * real'(group) * CyclesPerPixel + stall + real'($urandom_range(0, 2)));
        upcoming_known = 1'b0;
      end
      for (int i = 0; i < 3; i++) begin
        int x;
        x = 3 * group + i;
        @(negedge clk);
        in_valid = 1'b1;
        {in_y, in_c, in_pb, in_sol, in_eol, in_sof, in_fld, in_tail} = words[x];
        in_flush = 1'b0;
        history[entries_sent % 16] = words[x];
        entries_sent++;
        line.entry_edge[x] = edges + 1;
        line.entered = x + 1;
      end
    end
  endtask

  // Lines left over from a flush are dropped when the next line starts, which comes long after their
  // last pixels could.
  task automatic queue_line(input LineRecord line, input int last_line);
    while (expected.size() > 0) begin
      if (!expected[0].abandoned) begin
        break;
      end
      void'(expected.pop_front());
      lines_abandoned++;
    end
    for (int x = 0; x < line.width; x++) begin
      line.pb[x] = $urandom_range(0, 1023);
    end
    interpolate(line, last_line);
    expected.push_back(line);
    field_lines_sent[line.field]++;
  endtask

  task automatic flush_pulse();
    longint flush_edge;
    @(negedge clk);
    drive_idle(1'b1);
    flush_edge = edges + 1;
    foreach (expected[i]) begin
      expected[i].abandoned = 1'b1;
      expected[i].abandon_edge = flush_edge + 1;
    end
    idle(1);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    drive_idle(1'b0);
    foreach (expected[i]) begin
      if (!expected[i].abandoned) begin
        lines_abandoned++;
      end
    end
    expected.delete();
    idle($urandom_range(2, 20));
    rst_n = 1'b1;
  endtask

  // A cut field is one whose V falls back to 0 right after its first tail line, so that the capture
  // starts the next field there and line k = Hf+1 never comes.
  task automatic send_field(input int field);
    int event_kind = field_event[field];
    int width = 24 * ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 2);
    int active = 2 * $urandom_range(1, 4);
    int blanking = 2 * $urandom_range(76, 165);
    real line_period;
    real stall;
    bit parity = field[0];
    int lines;
    int stop_line;
    int stop_group;
    int leading = parity ? 20 : 21;
    real line_start = real'(edges);

    // in-service line width and field height, one field each
    if (field == WideField) begin
      width = MaxWidth;
      active = 2;
    end else if (field == TallField) begin
      width = 24;
      active = MaxActive;
      blanking = 152;
    end
    line_period = real'(width + blanking) * CyclesPerPixel;
    lines = event_kind == EventCut ? active + 1 : active + 2;
    stop_line = event_kind == EventFlush || event_kind == EventReset ? $urandom_range(0, lines - 1) : lines;
    stop_group = $urandom_range(1, width / 3);

    picture = (field + seed) % 4;
    choose_picture();
    field_width[field] = width;
    field_active[field] = active;
    field_parity[field] = parity;
    field_picture[field] = picture;

    for (int k = 0; k < lines && k <= stop_line; k++) begin
      int tail;
      int groups;
      LineRecord line;
      tail = k < active ? 0 : k - active + 1;
      groups = k == stop_line ? stop_group : width / 3;
      line = new(field, k, tail, parity, width);
      if (tail == 0) begin
        make_line(k, width);
      end
      queue_line(line, tail == 0 ? k : active - 1);
      idle_until(line_start + real'($urandom_range(0, 2)));
      send_line(line, groups, stall);
      line_start += line_period + stall;
      if (k == stop_line) begin
        idle($urandom_range(0, 3) == 0 ? $urandom_range(1, 40) : 1);
        if (event_kind == EventFlush) begin
          flush_pulse();
        end else begin
          core_reset();
        end
        line_start = real'(edges);
      end
    end

    // leading blanking lines of the next field
    if (event_kind != EventCut) begin
      line_start += real'(leading) * line_period;
    end
    idle_until(line_start);
    fields_sent++;
  endtask

  // output check, on the falling edge

  always @(negedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && out_valid !== 1'b0) begin
        fail("out_valid high while rst_n is low");
      end
    end else begin
      reset_cycles = 0;
    end

    if (checking && rst_n && out_valid === 1'b1) begin
      check_pixel();
    end

    if (checking && rst_n && expected.size() > 0) begin
      check_drain(expected[0]);
    end
  end

  task automatic check_drain(input LineRecord line);
    if (!line.abandoned && line.entered == line.width && edges - line.entry_edge[line.width - 1] > DrainCycles) begin
      fail($sformatf("field %0d line %0d: %0d of %0d pixels out %0d cycles after the last entry",
                     line.field, line.k, line.next_x, line.width, DrainCycles));
    end
  endtask

  task automatic check_value(input LineRecord line, input string name, input int seen, input int want);
    if (seen != want) begin
      fail($sformatf("field %0d line %0d (tail %0d, F %0d, W %0d) x %0d: %s %0d, expected %0d",
                     line.field, line.k, line.tail, line.fld, line.width, line.next_x, name, seen, want));
    end
  endtask

  task automatic check_pixel();
    LineRecord line;
    int x;
    int needed;

    if (expected.size() == 0) begin
      fail($sformatf("pixel x %0d of line %0d with no line expected", out_x, out_line));
      return;
    end
    line = expected[0];
    x = line.next_x;

    // framing and carried flags
    check_value(line, "out_x", int'(out_x), x);
    check_value(line, "out_sol", int'(out_sol), x == 0);
    check_value(line, "out_eol", int'(out_eol), x == line.width - 1);
    check_value(line, "out_line", int'(out_line), line.k);
    check_value(line, "out_tail", int'(out_tail), line.tail);
    check_value(line, "out_fld", int'(out_fld), line.fld);

    // window lead
    needed = x + WindowLead < line.width ? x + WindowLead : line.width - 1;
    if (line.entry_edge[needed] >= edges) begin
      fail($sformatf("field %0d line %0d: pixel %0d left before the entry of pixel %0d",
                     line.field, line.k, x, needed));
    end

    // A flush leaves open the values of pixels that leave after it.
    if (edges < line.abandon_edge) begin
      check_value(line, "out_pb", int'(out_pb), line.pb[x]);
      check_value(line, "out_yorig", int'(out_yorig), line.yorig[x]);
      check_value(line, "out_corig", int'(out_corig), line.corig[x]);
      check_value(line, "out_vavg", int'(out_vavg), line.vavg[x]);
      check_value(line, "out_ydir", int'(out_ydir), line.ydir[x]);
      check_value(line, "out_cdir", int'(out_cdir), line.cdir[x]);
      values_checked++;
    end
    pixels_checked++;

    line.next_x++;
    if (line.next_x == line.width) begin
      void'(expected.pop_front());
      field_lines_done[line.field]++;
      lines_done++;
    end
  endtask

  task automatic watchdog();
    #(period_ns * WatchdogCycles);
    fail($sformatf("watchdog: %0d cycles", WatchdogCycles));
  endtask

  // test sequence
  initial begin
    int lines_sent;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.4286;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("consist=%d", consist)) consist = 2;
    void'($urandom(seed));

    edges = 0;
    reset_cycles = 0;
    checking = 1'b0;
    failed = 1'b0;
    upcoming = '0;
    upcoming_known = 1'b0;
    entries_sent = 0;
    for (int i = 0; i < 16; i++) begin
      history[i] = '0;
    end
    pixels_checked = 0;
    values_checked = 0;
    directional = 0;
    lines_done = 0;
    lines_abandoned = 0;
    fields_sent = 0;
    for (int i = 0; i < FieldCount; i++) begin
      field_lines_sent[i] = 0;
      field_lines_done[i] = 0;
      field_event[i] = EventNone;
    end
    for (int line = 0; line < 4; line++) begin
      for (int x = 0; x < MaxWidth; x++) begin
        luma[line][x] = 0;
        chroma[line][x] = 0;
      end
    end

    fork
      run_clock();
      watchdog();
    join_none

    // static and scan inputs
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    cfg_consist = 4'(consist);
    drive_idle(1'b0);

    // asynchronous reset from a random start
    rst_n = 1'b1;
    #(period_ns * 0.2);
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    checking = 1'b1;
    idle($urandom_range(5, 40));

    // fields
    field_event[3] = EventCut;
    field_event[6] = EventFlush;
    field_event[9] = EventReset;
    for (int field = 0; field < FieldCount; field++) begin
      send_field(field);
    end

    // drain
    idle(DrainCycles);
    while (expected.size() > 0) begin
      if (!expected[0].abandoned) begin
        break;
      end
      void'(expected.pop_front());
    end
    if (expected.size() > 0) begin
      fail($sformatf("field %0d line %0d: %0d of %0d pixels out at the end", expected[0].field, expected[0].k,
                     expected[0].next_x, expected[0].width));
    end

    // lines per field
    lines_sent = 0;
    for (int field = 0; field < FieldCount; field++) begin
      $display("field %2d: F %0d, W %2d, Hf %0d, picture %0d, event %0d, %0d lines in, %0d lines out", field,
               field_parity[field], field_width[field], field_active[field], field_picture[field],
               field_event[field], field_lines_sent[field], field_lines_done[field]);
      if (field_event[field] == EventNone && field_lines_done[field] != field_active[field] + 2 ||
          field_event[field] == EventCut && field_lines_done[field] != field_lines_sent[field]) begin
        fail($sformatf("field %0d: %0d lines out of %0d", field, field_lines_done[field], field_lines_sent[field]));
      end
      lines_sent += field_lines_sent[field];
    end
    $display("seed %0d, T %0d: %0d fields, %0d lines in, %0d lines out, %0d pixels, %0d with values, %0d off vertical, %0d cycles",
             seed, consist, fields_sent, lines_sent, lines_done, pixels_checked, values_checked, directional, edges);
    if (pixels_checked == 0 || lines_done < FieldCount * 2) begin
      fail("too few pixels checked");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Host reset at every clk cycle of the fits of three windows.
module flush_tb;

  // CONSTANTS
  localparam int MAX_WORDS          = 4096;
  localparam int RESET_CLK_PERIODS  = 16;
  localparam int HOST_RESET_EDGE    = 4;      // two synchronizer flops, the acting edge and one of margin
  localparam int GROUP_WINDOWS      = 3;      // one window for each engine
  localparam int CHECK_WINDOWS      = 3;
  // The sweep runs from the first window's last beat to past the third
  // window's report. The reset reaches the engines about three clk edges
  // after host_rst_n falls. Counted from the first window's last beat, the
  // three engines start their first iterations' reads at about 60, 95 and
  // 125 clk cycles (each window is written into its engine's buffer at one
  // word a cycle), a further iteration follows every 36 cycles (21 of terms
  // and the solver's turn), and the last of the twelve iterations starts at
  // about 235. The window buffer loads, estimates and solver waits lie
  // between these.
  localparam int SWEEP_CYCLES       = 300;
  localparam int IDLE_LIMIT         = 4000;   // clk cycles with no transfer on either link

  // REVISION
  // The respin's defines select the respin's expected reports, as in srr_tb.
`ifdef SRR_TIME_CLAMP
  localparam bit CLAMP_DEFINED = 1'b1;
`else
  localparam bit CLAMP_DEFINED = 1'b0;
`endif
`ifdef SRR_UPDATE_FLAG
  localparam bit FLAG_DEFINED  = 1'b1;
`else
  localparam bit FLAG_DEFINED  = 1'b0;
`endif
  localparam bit RESPIN        = CLAMP_DEFINED && FLAG_DEFINED;

  typedef struct packed {
    logic [63:0] data;
    logic [63:0] report;        // expected report of a window header
    logic        header;        // a window header
    logic        last;          // the last data beat of a window
  } beat_t;

  // CLOCKS
  real clk_period  = 7.3;
  real host_period = 10.0;
  logic clk      = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The host clock starts 1.013 ns late, so that no bench action falls on an edge of the other clock.
  initial begin
    if (!$value$plusargs("host_ns=%f", host_period)) host_period = 10.0;
    #1.013;
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  // DESIGN
  logic        rst_n      = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        echo_valid = 1'b0;
  logic [63:0] echo_data  = '0;
  logic        echo_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready  = 1'b0;
  logic [7:0]  scan_out;

  srr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .echo_valid (echo_valid),
    .echo_data  (echo_data),
    .echo_ready (echo_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string       test_name    = "";
  string       case_dir     = "tests/cases";
  logic        armed        = 1'b0;     // the power-up reset has acted, outputs are judged
  logic        verbose      = 1'b0;
  real         time_limit   = 4.0e6;    // ns
  int          hold_periods = RESET_CLK_PERIODS;
  logic [31:0] random_state = 32'h1;

  // CASE DATA
  logic [63:0] stream_words [0:MAX_WORDS-1];
  logic [63:0] report_words [0:MAX_WORDS-1];
  int          stream_length   = 0;
  int          report_count    = 0;
  int          window_positions [$];     // stream position of each window header
  int          config_end      = 1;      // first position after the configuration packets
  int          next_window     = 0;
  int          window_serial   = 0;

  // ECHO SIDE
  beat_t       tx_queue [$];
  beat_t       offered = '0;
  logic        offer_active     = 1'b0;
  logic        drop_headers     = 1'b0;
  logic        ready_low_seen   = 1'b0;
  logic        edge_host_rst_n_core = 1'b1;
  logic        echo_transfer    = 1'b0;
  realtime     last_clk_edge    = 0;
  longint      clk_cycle        = 0;
  int          host_reset_edges = 0;
  int          idle_cycles      = 0;
  logic        trigger_armed    = 1'b0;
  logic        trigger_hit      = 1'b0;
  int          trigger_serial   = 0;
  int          windows_complete = 0;   // windows whose last beat was taken

  // REPORT SIDE
  logic [63:0] expected_queue [$];
  logic        host_hold        = 1'b0;
  logic        edge_rpt_valid   = 1'b0;
  logic        edge_rpt_ready   = 1'b0;
  logic [63:0] edge_rpt_data    = '0;
  logic        edge_host_rst_n  = 1'b1;
  realtime     last_host_edge   = 0;

  // COUNTS
  int beats_taken       = 0;
  int headers_taken     = 0;
  int windows_dropped   = 0;
  int reports_taken     = 0;
  int resets_done       = 0;
  int resets_in_fit     = 0;   // resets with a window taken and its report not yet out
  int resets_waiting    = 0;   // resets with a report offered and not taken
  int resets_group_busy = 0;   // resets with all three windows of a group taken and none reported

  // UTILITIES
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
    $error("flush bench check failed");
    $finish;
  endtask

  task automatic require(input logic condition, input string message);
    if (!condition) fail({"stimulus did not reach its case: ", message});
  endtask

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int packet_length(input logic [63:0] header);
    case (header[63:62])
      2'd0:    return 9;
      2'd1:    return 2 + int'(header[37:32]);
      default: return 1;
    endcase
  endfunction

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #2.0;
  endtask

  // CASE LOADING
  // The stream and reports files of a case, as srr_tb reads them: the first
  // line is the entry count.
  task automatic read_words(input string path, input logic reports, output int count);
    int fd;
    int lines;
    string line;
    logic [63:0] first;

    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1) lines++;
    $fclose(fd);

    if (reports) begin
      $readmemh(path, report_words);
      first = report_words[0];
    end else begin
      $readmemh(path, stream_words);
      first = stream_words[0];
    end
    if ($isunknown(first) || first >= 64'(MAX_WORDS - 2)) fail({"bad entry count in ", path});
    count = int'(first);
    if (count == 0 || lines != count + 1)
      fail($sformatf("%s holds %0d entries but its count says %0d", path, lines - 1, count));
  endtask

  task automatic load_case(input string name);
    int position;
    logic [63:0] header;

    read_words({case_dir, "/", name, ".stream.hex"}, 1'b0, stream_length);
    read_words({case_dir, "/", RESPIN ? "respin/" : "", name, ".reports.hex"}, 1'b1, report_count);

    window_positions.delete();
    config_end = 1;
    position = 1;
    while (position <= stream_length) begin
      header = stream_words[position];
      if (header[63:62] == 2'd0) window_positions.push_back(position);
      else if (window_positions.size() == 0) config_end = position + packet_length(header);
      else fail({name, ": a configuration packet after the first window"});
      position += packet_length(header);
    end
    if (position != stream_length + 1) fail({name, ": stream ends inside a packet"});
    if (window_positions.size() != report_count)
      fail($sformatf("%s: %0d windows in the stream but %0d reports", name, window_positions.size(), report_count));
    if (config_end == 1) fail({name, ": no configuration before the windows"});
  endtask

  // PACKET QUEUEING
  task automatic enqueue_config();
    beat_t beat;
    for (int position = 1; position < config_end; position++) begin
      beat = '0;
      beat.data = stream_words[position];
      tx_queue.push_back(beat);
    end
  endtask

  // The next window of the case, with a timestamp of its own, so that every
  // report of a run differs from every other. The fit does not read the
  // timestamp, and the report's time field carries it times 256.
  task automatic enqueue_window();
    beat_t beat;
    int position;
    logic [31:0] tag;

    position = window_positions[next_window];
    tag = 32'(window_serial) << 12;
    for (int i = 0; i < 9; i++) begin
      beat = '0;
      beat.data = stream_words[position + i];
      if (i == 0) begin
        beat.header = 1'b1;
        beat.data[31:0] = beat.data[31:0] + tag;
        beat.report = report_words[1 + next_window];
        beat.report[39:0] = beat.report[39:0] + {tag, 8'h00};
      end
      beat.last = (i == 8);
      tx_queue.push_back(beat);
    end
    window_serial++;
    next_window = (next_window + 1) % window_positions.size();
  endtask

  // RESET CONTROL
  // Called at a clk edge + 2 ns, holds host_rst_n for hold_periods clk periods.
  task automatic pulse_host_reset();
    resets_done++;
    if (expected_queue.size() > 0) resets_in_fit++;
    if (rpt_valid === 1'b1 && host_hold) resets_waiting++;
    if (verbose) $display("%0.3f ns: host_rst_n with %0d reports outstanding", $realtime, expected_queue.size());
    windows_dropped += expected_queue.size();
    expected_queue.delete();
    drop_headers = 1'b1;
    ready_low_seen = 1'b0;
    host_rst_n = 1'b0;
    #0.1;
    if (rpt_valid !== 1'b0) fail("rpt_valid did not fall at once with host_rst_n");
    clk_wait(hold_periods);
    host_rst_n = 1'b1;
    host_hold = 1'b0;
  endtask

  // ECHO DRIVER
  // Transfers are taken in the time step of the edge, before the design's
  // flops change, so that a reset asserted after an edge never sees the
  // edge's transfer as later than itself.
  always @(posedge clk) begin
    edge_host_rst_n_core = host_rst_n;
    last_clk_edge = $realtime;
    clk_cycle++;
    echo_transfer = armed && offer_active && echo_valid && echo_ready;
    if (echo_transfer) begin
      beat_taken(offered);
      offer_active = 1'b0;
    end
  end

  task automatic beat_taken(input beat_t beat);
    beats_taken++;
    if (beat.header) begin
      headers_taken++;
      if (drop_headers) windows_dropped++;
      else expected_queue.push_back(beat.report);
      if (verbose) $display("%0.3f ns: window header taken%s, expecting %h", $realtime,
                            drop_headers ? " and dropped" : "", beat.report);
    end
    if (beat.last) begin
      windows_complete++;
      if (trigger_armed && windows_complete == trigger_serial) begin
        trigger_armed = 1'b0;
        trigger_hit = 1'b1;
      end
    end
  endtask

  task automatic clk_step();
    host_reset_edges = edge_host_rst_n_core ? 0 : host_reset_edges + 1;
    if (armed && $isunknown(echo_ready)) fail("echo_ready is unknown");
    if (armed && host_reset_edges >= HOST_RESET_EDGE && echo_ready !== 1'b0)
      fail($sformatf("echo_ready high %0d clk edges into host_rst_n", host_reset_edges));

    // echo_ready rising again after the reset ends the dropping
    if (drop_headers) begin
      if (echo_ready !== 1'b1) ready_low_seen = 1'b1;
      else if (ready_low_seen && host_rst_n) drop_headers = 1'b0;
    end

    if (echo_transfer) idle_cycles = 0;
    else if (++idle_cycles > IDLE_LIMIT)
      fail($sformatf("no transfer for %0d clk cycles (%0d reports outstanding, %0d beats queued, echo_ready %b)",
                     IDLE_LIMIT, expected_queue.size(), tx_queue.size() + offer_active, echo_ready));
    if ($realtime > time_limit) fail("run time limit reached");

    if (!offer_active && tx_queue.size() > 0) begin
      offered = tx_queue.pop_front();
      offer_active = 1'b1;
    end
    echo_valid = offer_active;
    echo_data = offer_active ? offered.data : {random_word(), random_word()};
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #1.0;
      clk_step();
    end
  end

  // REPORT SIDE
  always @(posedge host_clk) begin
    edge_rpt_valid = rpt_valid;
    edge_rpt_ready = rpt_ready;
    edge_rpt_data = rpt_data;
    edge_host_rst_n = host_rst_n;
    last_host_edge = $realtime;
    if (armed && rpt_valid === 1'b1 && rpt_ready) begin
      if (!host_rst_n) fail("report transferred while host_rst_n is low");
      report_taken(rpt_data);
    end
  end

  task automatic report_taken(input logic [63:0] data);
    logic [63:0] expected;
    reports_taken++;
    idle_cycles = 0;
    if ($isunknown(data)) fail($sformatf("report %0d is unknown: %h", reports_taken, data));
    if (expected_queue.size() == 0)
      fail($sformatf("report %0d (%h) with no window outstanding", reports_taken, data));
    expected = expected_queue.pop_front();
    if (verbose) $display("%0.3f ns: report %h", $realtime, data);
    if (data !== expected)
      fail($sformatf("report %0d: got %h, expected %h", reports_taken, data, expected));
  endtask

  task automatic host_step();
    if (armed && $isunknown(rpt_valid)) fail("rpt_valid is unknown");
    if (armed && $isunknown(rpt_data)) fail($sformatf("rpt_data is unknown: %h", rpt_data));
    if (armed && !host_rst_n && rpt_valid !== 1'b0) fail("rpt_valid high during host_rst_n");
    if (armed && edge_rpt_valid && !edge_rpt_ready && edge_host_rst_n && host_rst_n) begin
      if (rpt_valid !== 1'b1) fail("rpt_valid fell without a transfer");
      if (rpt_data !== edge_rpt_data) fail($sformatf("rpt_data changed from %h to %h while waiting", edge_rpt_data, rpt_data));
    end
    rpt_ready = !host_hold;
  endtask

  initial begin
    forever begin
      @(posedge host_clk);
      #1.3;
      host_step();
    end
  end

  // OUTPUT CHANGES BETWEEN EDGES
  always @(echo_ready)
    if (armed && $realtime != last_clk_edge) fail("echo_ready changed between clk edges");

  always @(rpt_valid)
    if (armed && $realtime != last_host_edge && !(host_rst_n === 1'b0 && rpt_valid === 1'b0))
      fail("rpt_valid changed between host_clk edges");

  // WAITING
  task automatic wait_idle();
    do clk_wait(1); while (offer_active || tx_queue.size() > 0 || expected_queue.size() > 0);
  endtask

  task automatic wait_echo_ready();
    do clk_wait(1); while (echo_ready !== 1'b1 || drop_headers);
  endtask

  // leaves at clk edge + 2 ns of the cycle in which the last beat of window
  // number serial (counted over the run from 1) was taken
  task automatic wait_last_beat(input int serial);
    trigger_serial = serial;
    trigger_hit = 1'b0;
    trigger_armed = 1'b1;
    wait (trigger_hit);
    #2.0;
  endtask

  // TESTS
  task automatic test_fit();
    int reports_before;
    int first_window;

    // tables, clip level and every window of the case once, with no reset
    load_case("basic");
    enqueue_config();
    for (int i = 0; i < window_positions.size(); i++) enqueue_window();
    wait_idle();
    if (reports_taken != window_positions.size()) fail("reports of the case before the sweep");

    // one reset for each clk cycle of the fits of three windows
    for (int offset = 0; offset <= SWEEP_CYCLES; offset++) begin
      first_window = windows_complete + 1;
      host_hold = (offset % 2 == 1);
      for (int i = 0; i < GROUP_WINDOWS; i++) enqueue_window();
      wait_last_beat(first_window);
      if (offset > 0) clk_wait(offset);
      if (expected_queue.size() == GROUP_WINDOWS) resets_group_busy++;
      pulse_host_reset();

      // the rest of the group is taken and dropped, then three windows must come through
      wait_echo_ready();
      wait_idle();
      reports_before = reports_taken;
      for (int i = 0; i < CHECK_WINDOWS; i++) enqueue_window();
      wait_idle();
      if (reports_taken - reports_before != CHECK_WINDOWS)
        fail($sformatf("%0d reports for %0d windows after the reset at offset %0d",
                       reports_taken - reports_before, CHECK_WINDOWS, offset));
    end
    require(resets_in_fit > SWEEP_CYCLES / 2, "resets with windows in their fits");
    require(resets_group_busy > 100, "resets with all three engines fitting");
    require(resets_waiting > 10, "resets with a report waiting on the report link");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "fit";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("hold=%d", hold_periods)) hold_periods = RESET_CLK_PERIODS;
    if (hold_periods < RESET_CLK_PERIODS) fail($sformatf("+hold=%0d is below the minimum reset of %0d clk periods",
                                                         hold_periods, RESET_CLK_PERIODS));
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545f491;
    if (CLAMP_DEFINED != FLAG_DEFINED) fail("SRR_TIME_CLAMP and SRR_UPDATE_FLAG make the respin only together");

    // power-up reset
    #0.5;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    clk_wait(8);
    armed = 1'b1;
    if (echo_ready !== 1'b0 || rpt_valid !== 1'b0) fail("echo_ready or rpt_valid high during reset");
    clk_wait(12);
    rst_n = 1'b1;
    host_rst_n = 1'b1;

    case (test_name)
      "fit":   test_fit();
      default: fail({"unknown test ", test_name});
    endcase

    // nothing more may come out
    clk_wait(400);
    if (expected_queue.size() != 0) fail($sformatf("%0d reports missing", expected_queue.size()));
    if (rpt_valid !== 1'b0) fail("a report is offered after every window was reported");
    $display("%s: %0d beats, %0d windows, %0d dropped, %0d reports, %0d host resets (%0d in fits, %0d with all three engines busy, %0d with a report waiting), %0d clk cycles",
             test_name, beats_taken, headers_taken, windows_dropped, reports_taken, resets_done, resets_in_fit,
             resets_group_busy, resets_waiting, clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

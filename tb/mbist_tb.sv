`timescale 1ns/1ps

// Memory test of srr: the fault matrix, resets in and before the test, requests behind windows and table loads, and the test length.
module mbist_tb;

  import srr_fault_pkg::*;

  // CONSTANTS
  localparam int MAX_WORDS         = 4096;
  localparam int RESET_CLK_PERIODS = 16;
  localparam int HOST_RESET_EDGE   = 4;       // two synchronizer flops, the acting edge and one of margin
  localparam int RELEASE_EDGES     = 6;       // reset input low to every BIST enable low, in edges of either clock
  localparam int IDLE_LIMIT        = 20000;   // clk cycles with no transfer on either link
  localparam int MARCH_ACCESSES    = 5120;    // report RAM port A accesses in one background
  localparam int HOST_READS        = 512;     // report RAM port B reads in one background
  localparam int BUFFER_READS      = 768;     // port B reads of the three window buffers in one background
  localparam int HOLD_CYCLES       = 3000;    // rpt_ready held low with reports still in the report RAM

  localparam int ELEMENT_START [6]  = '{0, 512, 1536, 2560, 3584, 4608};
  localparam int ELEMENT_LENGTH [6] = '{512, 1024, 1024, 1024, 1024, 512};

  // REVISION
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
    logic [63:0] report;        // expected report of a window header or a request
    logic        header;
    logic        request;
  } beat_t;

  typedef struct packed {
    logic [63:0] report;
    logic        result;        // a memory-test result
    logic        optional;      // a result that a reset may have stopped
  } expect_t;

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
  real         time_limit   = 6.0e6;    // ns
  logic [31:0] random_state = 32'h1;

  // CASE DATA
  logic [63:0] stream_words [0:MAX_WORDS-1];
  logic [63:0] report_words [0:MAX_WORDS-1];
  int          stream_length    = 0;
  int          report_count     = 0;
  int          window_positions [$];
  int          config_end       = 1;     // first position after the configuration packets
  int          next_window      = 0;
  int          window_serial    = 0;

  // ECHO SIDE
  beat_t       tx_queue [$];
  beat_t       offered = '0;
  logic        offer_active     = 1'b0;
  logic        drop_headers     = 1'b0;
  logic        ready_low_seen   = 1'b0;
  logic        edge_rst_n       = 1'b1;
  logic        edge_host_rst_n_core = 1'b1;
  logic        echo_transfer    = 1'b0;
  realtime     last_clk_edge    = 0;
  longint      clk_cycle        = 0;
  int          idle_cycles      = 0;
  int          core_edges       = 0;
  int          host_reset_edges = 0;

  // REPORT SIDE
  expect_t     expected_queue [$];
  logic        host_hold        = 1'b0;
  logic        edge_rpt_valid   = 1'b0;
  logic        edge_rpt_ready   = 1'b0;
  logic [63:0] edge_rpt_data    = '0;
  logic        edge_host_rst_n  = 1'b1;
  realtime     last_host_edge   = 0;
  longint      host_cycle       = 0;

  // TEST MEASURES
  longint      request_cycle    = 0;     // clk cycle at which the last request was taken
  int          behind_request   = 0;     // reports outstanding when it was taken
  longint      low_start        = 0;
  longint      ready_low_span   = 0;     // clk edges with echo_ready low, of the last low span
  logic        ready_low        = 1'b0;
  int          reports_before_request = 0;
  longint      table_write_cycle = 0;    // clk cycle of the last functional model-table write
  longint      table_writes_seen = 0;
  longint      bist_rise_gap    = -1;    // clk cycles from that write to the last rise of the BIST enables
  logic        bist_seen        = 1'b0;

  // COUNTS
  int beats_taken      = 0;
  int headers_taken    = 0;
  int windows_dropped  = 0;
  int reports_taken    = 0;
  int requests_taken   = 0;
  int results_taken    = 0;
  int resets_done      = 0;
  int tests_measured   = 0;

  // UTILITIES
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
    $error("memory test bench check failed");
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

  function automatic string flag_list(input logic [10:0] flags);
    string text;
    text = "";
    for (int p = 0; p < 11; p++)
      if (flags[p]) text = (text == "") ? $sformatf("%0d", p) : $sformatf("%s, %0d", text, p);
    return (text == "") ? "none" : text;
  endfunction

  // CASE LOADING
  // The files of a case as srr_tb reads them: the first line is the entry count.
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
  // The tables and the clip level of the case. A test leaves its checkerboard in the tables, and
  // rst_n sets the clip level back, so this follows every test.
  task automatic enqueue_config();
    beat_t beat;
    for (int position = 1; position < config_end; position++) begin
      beat = '0;
      beat.data = stream_words[position];
      tx_queue.push_back(beat);
    end
  endtask

  // The next window of the case, with a timestamp of its own, so that every report of a run
  // differs from every other.
  task automatic enqueue_windows(input int count);
    beat_t beat;
    int position;
    logic [31:0] tag;

    repeat (count) begin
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
        tx_queue.push_back(beat);
      end
      window_serial++;
      next_window = (next_window + 1) % window_positions.size();
    end
  endtask

  task automatic enqueue_request(input logic [63:0] expected);
    beat_t beat;
    beat = '0;
    beat.data = TEST_REQUEST;
    beat.request = 1'b1;
    beat.report = expected;
    tx_queue.push_back(beat);
  endtask

  function automatic string reset_name(input logic core, input logic host);
    string text;
    text = "rst_n and host_rst_n";
    if (!host) text = "rst_n";
    if (!core) text = "host_rst_n";
    return text;
  endfunction

  // RESET CONTROL
  // Called at a clk edge + 2 ns, holds the reset for the minimum of 16 clk periods. Every BIST
  // enable must be low within a few edges of either clock.
  task automatic pulse_reset(input logic core, input logic host);
    resets_done++;
    if (verbose) $display("%0.3f ns: %s", $realtime, reset_name(core, host));
    drop_headers = 1'b1;
    ready_low_seen = 1'b0;
    if (core) rst_n = 1'b0;
    if (host) host_rst_n = 1'b0;
    if (host) begin
      #0.1;
      if (rpt_valid !== 1'b0) fail("rpt_valid did not fall at once with host_rst_n");
    end
    fork
      clk_wait(RESET_CLK_PERIODS);
      begin
        fork
          repeat (RELEASE_EDGES) @(posedge clk);
          repeat (RELEASE_EDGES) @(posedge host_clk);
        join
        #0.5;
        if (bist_ports != 0) fail($sformatf("%0d macro ports still on their BIST pins after the reset", bist_ports));
      end
    join
    rst_n = 1'b1;
    host_rst_n = 1'b1;
  endtask

  // ECHO DRIVER
  // Transfers are taken in the time step of the edge, before the design's flops change.
  always @(posedge clk) begin
    edge_rst_n = rst_n;
    edge_host_rst_n_core = host_rst_n;
    last_clk_edge = $realtime;
    clk_cycle++;
    echo_transfer = armed && offer_active && echo_valid && echo_ready;
    if (echo_transfer) begin
      beat_taken(offered);
      offer_active = 1'b0;
    end
    if (armed && echo_ready === 1'b0 && !ready_low) begin
      ready_low = 1'b1;
      low_start = clk_cycle;
    end else if (armed && echo_ready === 1'b1 && ready_low) begin
      ready_low = 1'b0;
      ready_low_span = clk_cycle - low_start;
    end
  end

  task automatic beat_taken(input beat_t beat);
    beats_taken++;
    if (beat.header) begin
      headers_taken++;
      if (drop_headers) windows_dropped++;
      else expected_queue.push_back('{report: beat.report, result: 1'b0, optional: 1'b0});
    end
    if (beat.request) begin
      requests_taken++;
      request_cycle = clk_cycle;
      behind_request = expected_queue.size();
      reports_before_request = reports_taken;
      if (drop_headers) fail("a request taken while a reset drops headers");
      expected_queue.push_back('{report: beat.report, result: 1'b1, optional: 1'b0});
      if (verbose) $display("%0.3f ns: request taken, expecting %h", $realtime, beat.report);
    end
  endtask

  task automatic clk_step();
    core_edges = edge_rst_n ? 0 : core_edges + 1;
    host_reset_edges = edge_host_rst_n_core ? 0 : host_reset_edges + 1;
    if (armed && $isunknown(echo_ready)) fail("echo_ready is unknown");
    if (armed && core_edges >= 3 && echo_ready !== 1'b0)
      fail($sformatf("echo_ready high %0d clk edges into rst_n", core_edges));
    if (armed && host_reset_edges >= HOST_RESET_EDGE && echo_ready !== 1'b0)
      fail($sformatf("echo_ready high %0d clk edges into host_rst_n", host_reset_edges));

    if (drop_headers) begin
      if (echo_ready !== 1'b1) ready_low_seen = 1'b1;
      else if (ready_low_seen && rst_n && host_rst_n) drop_headers = 1'b0;
    end

    if (function_writes[MACRO_TABLE] != table_writes_seen) begin
      table_writes_seen = function_writes[MACRO_TABLE];
      table_write_cycle = clk_cycle;
    end
    if (bist_ports > 0 && !bist_seen) begin
      bist_seen = 1'b1;
      bist_rise_gap = clk_cycle - table_write_cycle;
    end else if (bist_ports == 0) begin
      bist_seen = 1'b0;
    end

    if (echo_transfer) idle_cycles = 0;
    else if (++idle_cycles > IDLE_LIMIT)
      fail($sformatf("no transfer for %0d clk cycles (%0d reports outstanding, %0d beats queued, echo_ready %b)",
                     IDLE_LIMIT, outstanding(), tx_queue.size() + offer_active, echo_ready));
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
    host_cycle++;
    if (armed && rpt_valid === 1'b1 && rpt_ready) begin
      if (!host_rst_n) fail("report transferred while host_rst_n is low");
      report_taken(rpt_data);
    end
  end

  task automatic report_taken(input logic [63:0] data);
    expect_t expected;
    reports_taken++;
    idle_cycles = 0;
    if ($isunknown(data)) fail($sformatf("report %0d is unknown: %h", reports_taken, data));
    // a result that a reset may have stopped is passed over when a window's report comes instead
    while (expected_queue.size() > 0 && expected_queue[0].optional && data !== expected_queue[0].report)
      void'(expected_queue.pop_front());
    if (expected_queue.size() == 0)
      fail($sformatf("report %0d (%h) with nothing outstanding", reports_taken, data));
    expected = expected_queue.pop_front();
    if (verbose) $display("%0.3f ns: report %h", $realtime, data);
    if (data !== expected.report)
      fail($sformatf("report %0d: got %h, expected %h%s", reports_taken, data, expected.report,
                     expected.result ? " (memory-test result)" : ""));
    if (expected.result) results_taken++;
  endtask

  task automatic host_step();
    if (armed && $isunknown(rpt_valid)) fail("rpt_valid is unknown");
    if (armed && !host_rst_n && rpt_valid !== 1'b0) fail("rpt_valid high during host_rst_n");
    if (armed && edge_rpt_valid && !edge_rpt_ready && edge_host_rst_n && host_rst_n && rst_n) begin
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
  // A result that a reset may have stopped does not hold a wait.
  function automatic int outstanding();
    int count;
    count = 0;
    foreach (expected_queue[i])
      if (!expected_queue[i].optional) count++;
    return count;
  endfunction

  task automatic wait_idle();
    do clk_wait(1); while (offer_active || tx_queue.size() > 0 || outstanding() > 0 || echo_ready !== 1'b1);
  endtask

  task automatic wait_request(input int count);
    while (requests_taken < count) clk_wait(1);
  endtask

  task automatic wait_march(input longint count);
    while (march_accesses < count) clk_wait(1);
  endtask

  task automatic wait_host_reads(input longint count);
    while (sweep_reads[MACRO_REPORT] < count) clk_wait(1);
  endtask

  task automatic wait_buffer_reads(input longint count);
    while (sweep_reads[MACRO_BUFFER] < count) clk_wait(1);
  endtask

  // the tables and a few windows, whose reports show every macro back on its functional pins
  task automatic check_function(input int windows);
    enqueue_config();
    enqueue_windows(windows);
    wait_idle();
  endtask

  // LENGTH
  // A request that does not wait holds echo_ready low for at most L clk cycles, counted from the
  // first cycle with echo_ready low to the last. The March and the host's sweeps alone take the
  // lower bound.
  function automatic int length_bound();
    real ratio;
    real sweep;
    ratio = host_period / clk_period;
    sweep = (519.0 * ratio + 3.0 > 257.0) ? 519.0 * ratio + 3.0 : 257.0;
    return int'($floor(2.0 * (5120.0 + sweep + 3.0 * ratio + 3.0) + 6.0));
  endfunction

  // A request kept by host_rst_n alone: echo_ready rises within L + 7 + 4 x Th / Tc clk cycles of
  // the reset's release (plan, Resets while a request waits).
  function automatic int kept_bound();
    return length_bound() + int'($floor(7.0 + 4.0 * host_period / clk_period));
  endfunction

  function automatic int length_floor();
    real ratio;
    real sweep;
    ratio = host_period / clk_period;
    sweep = (512.0 * ratio > 256.0) ? 512.0 * ratio : 256.0;
    return int'($ceil(2.0 * (5120.0 + sweep)));
  endfunction

  // A request to an idle block, with the fault set now. The result must be the code that the
  // fault gives and the test must fit its length.
  task automatic run_test(input string label);
    logic [10:0] flags;
    logic [63:0] code;
    logic [63:0] seen;
    longint      accesses;
    int          evidence;
    int          results_before;
    string       validity;

    wait_idle();
    results_before = results_taken;
    flags = expected_flags();
    code = result_code(flags);
    seen = result_seen(code);
    accesses = march_accesses;
    fault_writes = 0;
    fault_reads = 0;
    coupling_flips = 0;
    enqueue_request(seen);
    wait_idle();
    if (results_taken != results_before + 1) fail("no result");
    evidence = fault_writes + fault_reads + coupling_flips;
    if (fault_kind != FAULT_NONE) require(evidence > 0, {"the test met the fault of ", label});
    if (march_accesses - accesses != 2 * MARCH_ACCESSES)
      fail($sformatf("%0d report RAM port A accesses in a test, expected %0d", march_accesses - accesses,
                     2 * MARCH_ACCESSES));
    if (ready_low_span > length_bound() || ready_low_span < length_floor())
      fail($sformatf("echo_ready low for %0d clk cycles in a test, bounds %0d to %0d", ready_low_span,
                     length_floor(), length_bound()));
    tests_measured++;
    validity = "";
    if (!result_valid(seen)) validity = " (invalid)";
    $display("%s: flags %s, result %h%s, echo_ready low %0d clk cycles (L %0d)", label, flag_list(flags), seen,
             validity, ready_low_span, length_bound());
  endtask

  // FAULT MATRIX
  // Three faults in each macro kind, each in a cell that port A tests. The flags they must give
  // come from the March and the read-back as the plan states them, so a two-port macro also fails
  // its port B where the read-back meets a wrong cell.
  function automatic string fault_label();
    string macro;
    string kind;
    case (fault_macro)
      MACRO_TABLE:  macro = $sformatf("model table %0d", fault_engine);
      MACRO_BUFFER: macro = $sformatf("window buffer %0d", fault_engine);
      default:      macro = "report RAM";
    endcase
    case (fault_kind)
      FAULT_STUCK_0: kind = "stuck at 0";
      FAULT_STUCK_1: kind = "stuck at 1";
      FAULT_NO_RISE: kind = "no rise";
      FAULT_NO_FALL: kind = "no fall";
      default:       kind = $sformatf("coupled to %03h bit %0d", aggressor_address, aggressor_bit);
    endcase
    return $sformatf("%s, %03h bit %0d %s", macro, fault_address, fault_bit, kind);
  endfunction

  task automatic place_fault(input macro_kind_t macro, input int engine, input fault_kind_t kind,
                             input int address, input int bit_index, input int aggressor, input int aggressor_index);
    clear_fault();
    fault_macro = macro;
    fault_engine = engine;
    fault_kind = kind;
    fault_address = address;
    fault_bit = bit_index;
    aggressor_address = aggressor;
    aggressor_bit = aggressor_index;
  endtask

  task automatic test_faults();
    string macro_name;
    logic [10:0] flags;
    int port_a;

    if (!$value$plusargs("macro=%s", macro_name)) macro_name = "table";
    load_case("basic");
    check_function(6);

    for (int i = 0; i < 3; i++) begin
      case (macro_name)
        // one engine each, so the engine's own code is checked as well
        "table":
          case (i)
            0: place_fault(MACRO_TABLE, 0, FAULT_STUCK_1, 8'h5a, 21, 0, 0);
            1: place_fault(MACRO_TABLE, 1, FAULT_NO_RISE, 8'hc3, 7, 0, 0);
            default: place_fault(MACRO_TABLE, 2, FAULT_COUPLING, 8'h90, 3, 8'h21, 30);
          endcase
        // B fails for the stuck cell, whose checkerboard bit is 1, and for the cell that cannot
        // fall from the solid background's M3. The coupling's aggressor lies above its victim, so
        // M4 writes the victim after the last disturbance and B reads it right.
        "buffer":
          case (i)
            0: place_fault(MACRO_BUFFER, 1, FAULT_STUCK_0, 8'h37, 4, 0, 0);
            1: place_fault(MACRO_BUFFER, 2, FAULT_NO_FALL, 8'he4, 11, 0, 0);
            default: place_fault(MACRO_BUFFER, 0, FAULT_COUPLING, 8'h12, 9, 8'h80, 2);
          endcase
        // The cells lie in slots 83 to 248, above every slot that this run's reports and results
        // take. This coupling's aggressor lies below its victim, so the victim ends each background
        // inverted and B fails too.
        "report":
          case (i)
            0: place_fault(MACRO_REPORT, 0, FAULT_STUCK_1, 9'h1f1, 26, 0, 0);
            1: place_fault(MACRO_REPORT, 0, FAULT_NO_RISE, 9'h150, 0, 0, 0);
            default: place_fault(MACRO_REPORT, 0, FAULT_COUPLING, 9'h1c2, 30, 9'h0a7, 17);
          endcase
        default: fail({"unknown +macro=", macro_name});
      endcase
      flags = expected_flags();
      port_a = (fault_macro == MACRO_TABLE) ? 3 * fault_engine + 2 : (fault_macro == MACRO_BUFFER) ? 3 * fault_engine : 9;
      if (!flags[port_a]) fail("a fault that port A does not see");
      if ((flags & ~((fault_macro == MACRO_TABLE ? 11'd1 : 11'd3) << port_a)) != 11'd0)
        fail("a fault that shows outside its own macro");
      run_test(fault_label());
      clear_fault();
      check_function(3);
    end

    // A stuck pin of the report RAM's port B hides the flag that it carries, but the pair of a
    // flag and its complement then reads 0 and 0, so the host sees an invalid code.
    if (macro_name == "report") begin
      clear_fault();
      fault_macro = MACRO_REPORT;
      fault_kind = FAULT_OUTPUT_0;
      fault_port = 1;
      fault_bit = 10;
      if (result_valid(result_seen(result_code(expected_flags())))) fail("the pin fault would leave a valid code");
      run_test("report port B pin 10 stuck at 0");
      clear_fault();
      check_function(3);
    end
  endtask

  // RESETS IN THE TEST
  // Each reset comes inside one step of a test, found by the accesses that the models see. Steps 0
  // to 7 are M0 to M5, the read-back and the host sweep alone of the solid background, 8 to 15 the
  // same of the checkerboard, and 16 the result write. A reference test gives the clk cycles from
  // the last host read to the result write.
  int resets_at_write = 0;        // resets that met the enables low and the result not yet written

  task automatic check_step(input int background, input int element);
    logic value;
    logic [31:0] word;
    value = march_write ? (element == 1 || element == 3) : (element == 2 || element == 4);
    if (!march_write && element == 0) fail("a read in M0");
    if (march_write && element == 5) fail("a write in M5");
    for (int i = 0; i < 32; i++) word[i] = value ^ (background == 1 && (march_address[0] ^ i[0]));
    if (march_word !== word)
      fail($sformatf("report RAM port A access (write %b) with %h at %0d, expected %h in M%0d of background %0d",
                     march_write, march_word, march_address, word, element, background));
  endtask

  task automatic cut_test(input logic core, input logic host, input int step, input int write_delay);
    longint march_base;
    longint host_base;
    longint buffer_base;
    longint writes_base;
    int     address;
    logic   result_written;
    logic   met_write;
    logic   enables_low;
    string  name;
    string  outcome;
    int     results_before;

    wait_idle();
    results_before = results_taken;
    march_base = march_accesses;
    host_base = sweep_reads[MACRO_REPORT];
    buffer_base = sweep_reads[MACRO_BUFFER];
    writes_base = function_writes[MACRO_REPORT];
    enqueue_request(result_code(11'd0));
    wait_request(requests_taken + 1);

    if (step < 6 || (step >= 8 && step < 14)) begin
      // a March element, in its middle, with the direction checked on two accesses
      int background;
      int element;
      background = (step < 6) ? 0 : 1;
      element = (step < 6) ? step : step - 8;
      name = $sformatf("M%0d of background %0d", element, background);
      wait_march(march_base + background * MARCH_ACCESSES + ELEMENT_START[element] + ELEMENT_LENGTH[element] / 2);
      address = march_address;
      clk_wait(2);
      if ((element == 3 || element == 4) != (march_address < address))
        fail($sformatf("addresses %0d then %0d in M%0d", address, march_address, element));
      check_step(background, element);
    end else if (step == 6 || step == 14) begin
      name = $sformatf("read-back of background %0d", step / 8);
      wait_buffer_reads(buffer_base + (step / 8) * BUFFER_READS + BUFFER_READS / 2);
      require(sweep_reads[MACRO_REPORT] > host_base + (step / 8) * HOST_READS, "host sweep beside the clk read-back");
    end else if (step == 7 || step == 15) begin
      name = $sformatf("host sweep of background %0d", step / 8);
      wait_buffer_reads(buffer_base + (step / 8 + 1) * BUFFER_READS);
      wait_host_reads(sweep_reads[MACRO_REPORT] + 8);
      require(sweep_reads[MACRO_REPORT] < host_base + (step / 8 + 1) * HOST_READS, "host sweep after the clk read-back");
    end else begin
      name = $sformatf("result write, %0d clk cycles after the last host read", write_delay);
      wait_host_reads(host_base + 2 * HOST_READS);
      clk_wait(write_delay);
    end
    if (expected_queue.size() != 1 || !expected_queue[0].result) fail({"more than the result outstanding in the ", name});

    // The reset acts at the third clk edge, so what the models show at the second is what it met.
    fork
      pulse_reset(core, host);
      begin
        clk_wait(2);
        met_write = function_writes[MACRO_REPORT] > writes_base;
        enables_low = bist_ports == 0;
      end
    join
    result_written = function_writes[MACRO_REPORT] > writes_base;
    if (step == 16 && !met_write && enables_low) resets_at_write++;
    if (result_written) begin
      if (step != 16) fail({"a result written after a reset in the ", name});
      foreach (expected_queue[i]) expected_queue[i].optional = 1'b1;
    end else begin
      if (results_taken != results_before) fail({"a result after a reset in the ", name});
      expected_queue.delete();
    end
    outcome = enables_low ? "enables low, no result" : "enables high, no result";
    if (result_written) outcome = met_write ? "result written before it" : "result written as it acted";
    if (verbose || step == 16) $display("%s in the %s: %s", reset_name(core, host), name, outcome);

    // tables again, then windows
    wait_idle();
    check_function(3);
  endtask

  task automatic test_resets();
    string kind;
    logic  core;
    logic  host;
    longint host_base;
    longint write_cycle;
    longint last_read_cycle;
    longint writes_base;
    int    write_delay;

    if (!$value$plusargs("reset=%s", kind)) kind = "core";
    core = (kind == "core" || kind == "both");
    host = (kind == "host" || kind == "both");
    if (!core && !host) fail({"unknown +reset=", kind});
    load_case("basic");
    check_function(6);
    clear_fault();

    // reference test, timed at the models
    host_base = sweep_reads[MACRO_REPORT];
    writes_base = function_writes[MACRO_REPORT];
    fork
      run_test("reference test");
      begin
        wait_host_reads(host_base + 2 * HOST_READS);
        last_read_cycle = clk_cycle;
        while (function_writes[MACRO_REPORT] == writes_base) clk_wait(1);
        write_cycle = clk_cycle;
      end
    join
    write_delay = int'(write_cycle - last_read_cycle);
    $display("result written %0d clk cycles after the last host read", write_delay);
    check_function(3);

    for (int step = 0; step < 16; step++)
      if (step < 8 || step == 10 || step == 15) cut_test(core, host, step, 0);

    // The reset is taken at the third clk edge, so these land from four edges before the write to
    // the write's own edge.
    for (int early = 4; early >= 0; early--) cut_test(core, host, 16, write_delay - 3 - early);
    require(resets_at_write > 0, "a reset with every enable low and the result not yet written");

    // a whole test after the resets must pass
    run_test("test after the resets");
    check_function(3);
  endtask

  // REQUESTS BEHIND WINDOWS
  task automatic test_order();
    longint accesses;

    load_case("basic");
    check_function(3);
    clear_fault();
    run_test("idle test");
    check_function(3);

    // behind six windows in flight, then the tables and windows that must see them
    enqueue_windows(6);
    enqueue_request(result_code(11'd0));
    enqueue_config();
    enqueue_windows(3);
    wait_idle();
    require(behind_request > 0, "a request behind windows in flight");
    $display("request behind windows: %0d reports outstanding when it was taken", behind_request);

    // Straight behind the last window, with rpt_ready low: the reports wait in the host half, the
    // test runs, and the reports and then the result leave once rpt_ready rises.
    for (int windows = 1; windows <= 3; windows += 2) begin
      host_hold = 1'b1;
      enqueue_windows(windows);
      enqueue_request(result_code(11'd0));
      wait_request(requests_taken + 1);
      accesses = march_accesses;
      while (march_accesses < accesses + 2 * MARCH_ACCESSES || echo_ready !== 1'b1) clk_wait(1);
      clk_wait(100);
      if (reports_taken != reports_before_request) fail("a report left while rpt_ready was low");
      host_hold = 1'b0;
      wait_idle();
      $display("request straight behind %0d windows with rpt_ready low: reports and result in order", windows);
      check_function(3);
    end

    // With more reports than the host half holds, the request waits until they leave the RAM.
    host_hold = 1'b1;
    enqueue_windows(8);
    enqueue_request(result_code(11'd0));
    wait_request(requests_taken + 1);
    accesses = march_accesses;
    clk_wait(HOLD_CYCLES);
    if (march_accesses != accesses) fail("the test started with reports still in the report RAM");
    host_hold = 1'b0;
    wait_idle();
    $display("request behind 8 waiting reports: no test until they left");
    check_function(3);
  endtask

  // REQUESTS BEHIND TABLE LOADS
  // The request is the beat straight after a table-load packet's last data beat, so it reaches the
  // FIFO head as the dispatcher takes the packet's last word. The test may take the ports only once
  // that word's write has left the model tables' pins a cycle before the BIST enables switch, which
  // the collars' bist_enable_idle assertions check. At the pins, the bench fails the run where the
  // enables rose at the edge of a table write, and checks that they rose within a few edges of
  // it, so that the case was met, and that the result came in its place, after the reports of the
  // windows ahead of it.
  localparam int LOAD_GAP_LIMIT = 4;      // clk edges from the last table write to the enables' rise

  task automatic request_behind_load(input int position, input int data_beats, input int windows);
    beat_t       beat;
    logic [63:0] header;
    longint      accesses;
    int          results_before;
    int          reports_before;

    header = stream_words[position];
    require(header[63:62] == 2'd1 && int'(header[37:32]) + 1 >= data_beats, "a table-load packet in the case");
    wait_idle();
    accesses = march_accesses;
    results_before = results_taken;
    reports_before = reports_taken;
    bist_rise_gap = -1;

    enqueue_windows(windows);
    header[37:32] = 6'(data_beats - 1);
    beat = '0;
    beat.data = header;
    tx_queue.push_back(beat);
    for (int i = 1; i <= data_beats; i++) begin
      beat = '0;
      beat.data = stream_words[position + i];
      tx_queue.push_back(beat);
    end
    enqueue_request(result_code(11'd0));
    wait_idle();

    if (results_taken != results_before + 1) fail("no result");
    if (reports_taken != reports_before + windows + 1)
      fail($sformatf("%0d reports, expected %0d window reports and the result", reports_taken - reports_before, windows));
    if (march_accesses - accesses != 2 * MARCH_ACCESSES)
      fail($sformatf("%0d report RAM port A accesses in a test, expected %0d", march_accesses - accesses,
                     2 * MARCH_ACCESSES));
    if (bist_rise_gap == 0) fail("the BIST enables rose at the edge of a model-table write");
    require(bist_rise_gap >= 0 && bist_rise_gap <= LOAD_GAP_LIMIT,
            $sformatf("the test started straight after the last table write (%0d clk edges)", bist_rise_gap));
    $display("request behind a table load of %0d data beats (%s table) and %0d windows: result in its place, enables up %0d clk edges after the last table write",
             data_beats, header[56] ? "slope" : "value", windows, bist_rise_gap);
    check_function(3);
  endtask

  task automatic test_loads();
    int tables[$];

    load_case("basic");
    for (int position = 1; position < config_end; position += packet_length(stream_words[position]))
      if (stream_words[position][63:62] == 2'd1) tables.push_back(position);
    require(tables.size() > 0, "table-load packets in the case");
    check_function(3);
    clear_fault();

    // each table's full packet, with nothing in flight
    foreach (tables[i])
      request_behind_load(tables[i], int'(stream_words[tables[i]][37:32]) + 1, 0);

    // behind six windows in flight and a short load, which waits for the engines to go idle
    request_behind_load(tables[0], 4, 6);
  endtask

  // RESETS WHILE A REQUEST WAITS
  task automatic enqueue_clip_level();
    beat_t beat;
    for (int position = 1; position < config_end; position += packet_length(stream_words[position]))
      if (stream_words[position][63:62] == 2'd2) begin
        beat = '0;
        beat.data = stream_words[position];
        tx_queue.push_back(beat);
      end
  endtask

  // The request waits at the FIFO head with a window behind it, either behind six windows of which
  // two have been reported or behind eight reports that rpt_ready held low keeps in the report RAM.
  // host_rst_n alone keeps the request, so its result must be the first report after the reset.
  // rst_n clears the FIFO, so no test and no result may follow, and the tables still hold the case.
  task automatic reset_waiting(input logic core, input logic host, input logic drain);
    longint accesses;
    longint writes_base;
    longint release_cycle;
    longint result_cycle;
    int     windows;
    int     requests_before;
    int     results_before;
    int     reports_start;
    int     reports_at_reset;
    int     window_reports;
    int     reports_left;
    string  place;
    string  losses;

    windows = drain ? 8 : 6;
    place = drain ? "in the drain wait" : "behind windows in flight";
    wait_idle();
    accesses = march_accesses;
    writes_base = function_writes[MACRO_REPORT];
    requests_before = requests_taken;
    results_before = results_taken;
    reports_start = reports_taken;
    host_hold = drain;

    enqueue_windows(windows);
    enqueue_request(result_code(11'd0));
    enqueue_windows(1);
    wait_request(requests_before + 1);
    while (offer_active || tx_queue.size() > 0 || echo_ready !== 1'b0) clk_wait(1);

    // where the request waits
    if (drain) begin
      while (function_writes[MACRO_REPORT] < writes_base + 2 * windows) clk_wait(1);
      clk_wait(50);
      require(reports_taken == reports_start && rpt_valid === 1'b1, "reports held with rpt_ready low");
    end else begin
      while (reports_taken < reports_start + 2) clk_wait(1);
      require(function_writes[MACRO_REPORT] < writes_base + 2 * windows, "windows still in the engines");
    end
    if (march_accesses != accesses || bist_ports != 0) fail({"the test started ", place});

    // The expected list changes in the time step of the reset. Under rst_n the reports still
    // waiting may leave for three host_clk edges, so they become optional until it ends.
    reports_at_reset = reports_taken;
    window_reports = 0;
    foreach (expected_queue[i])
      if (!expected_queue[i].result) window_reports++;
    if (core) begin
      expected_queue = expected_queue.find(item) with (!item.result);
      foreach (expected_queue[i]) expected_queue[i].optional = 1'b1;
    end else begin
      expected_queue = expected_queue.find(item) with (item.result);
    end
    pulse_reset(core, host);
    release_cycle = clk_cycle;
    host_hold = 1'b0;
    reports_left = reports_taken - reports_at_reset;

    if (core) begin
      // the tables survive, so the clip level alone goes in again
      expected_queue.delete();
      enqueue_clip_level();
      enqueue_windows(2);
      wait_idle();
      if (results_taken != results_before) fail({"a result after ", reset_name(core, host)});
      if (march_accesses != accesses) fail({"a test ran after ", reset_name(core, host)});
      losses = $sformatf("%0d of %0d window reports lost, %0d left in the reset", window_reports - reports_left,
                         window_reports, reports_left);
      $display("request %s at %s: dropped, no test, no result, tables kept; %s", place, reset_name(core, host), losses);
    end else begin
      while (results_taken == results_before) begin
        clk_wait(1);
        if (clk_cycle - release_cycle > length_bound() + 100)
          fail("no result within L + 100 clk cycles of host_rst_n");
      end
      result_cycle = clk_cycle;
      if (reports_taken != reports_at_reset + 1) fail("the result was not the first report after host_rst_n");
      wait_idle();
      if (low_start + ready_low_span - release_cycle > kept_bound())
        fail($sformatf("echo_ready high %0d clk cycles after host_rst_n, bound %0d", low_start + ready_low_span - release_cycle,
                       kept_bound()));
      if (march_accesses - accesses != 2 * MARCH_ACCESSES)
        fail($sformatf("%0d report RAM port A accesses after host_rst_n, expected one test of %0d",
                       march_accesses - accesses, 2 * MARCH_ACCESSES));
      losses = $sformatf("%0d of %0d window reports lost", window_reports, window_reports);
      $display("request %s at %s: kept, result first, %0d clk cycles after the reset (echo_ready high after %0d, bound %0d); %s",
               place, reset_name(core, host), result_cycle - release_cycle, low_start + ready_low_span - release_cycle,
               kept_bound(), losses);
    end
    if (bist_ports != 0) fail("a macro port left on its BIST pins");

    // tables again, then windows
    check_function(3);
  endtask

  task automatic test_waiting();
    string kind;
    logic  core;
    logic  host;

    if (!$value$plusargs("reset=%s", kind)) kind = "host";
    core = (kind == "core" || kind == "both");
    host = (kind == "host" || kind == "both");
    if (!core && !host) fail({"unknown +reset=", kind});
    load_case("basic");
    check_function(3);
    clear_fault();
    reset_waiting(core, host, 1'b0);
    reset_waiting(core, host, 1'b1);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "faults";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    verbose = $test$plusargs("verbose");
    random_state = 32'h6a09e667;
    if (CLAMP_DEFINED != FLAG_DEFINED) fail("SRR_TIME_CLAMP and SRR_UPDATE_FLAG make the respin only together");
    clear_fault();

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
      "faults":  test_faults();
      "resets":  test_resets();
      "order":   test_order();
      "waiting": test_waiting();
      "loads":   test_loads();
      default:   fail({"unknown test ", test_name});
    endcase

    // nothing more may come out
    clk_wait(400);
    if (outstanding() != 0) fail($sformatf("%0d reports missing", outstanding()));
    if (rpt_valid !== 1'b0) fail("a report is offered after every window was reported");
    if (bist_ports != 0) fail("a macro port left on its BIST pins");
    $display("%s: %0d beats, %0d windows, %0d dropped, %0d reports, %0d requests, %0d resets, %0d tests timed, %0d clk cycles",
             test_name, beats_taken, headers_taken, windows_dropped, reports_taken, requests_taken, resets_done,
             tests_measured, clk_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule

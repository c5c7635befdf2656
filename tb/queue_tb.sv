`timescale 1ns/1ps

module queue_tb;

  // CONSTANTS
  localparam int SLOTS             = 256;
  localparam int RANDOM_REPORTS    = 800;     // reports in each random segment
  localparam int RESET_CASES       = 48;      // cases in each reset sweep
  localparam int BOTH_CASES        = 8;
  localparam int RESTART_REPORTS   = 24;
  localparam int LEAD_CYCLES       = 60;      // clk cycles of traffic before a reset
  localparam int RESET_CLK_PERIODS = 16;
  localparam int FLUSH_EDGE_LIMIT  = 4;       // clk edges from host_rst_n falling to the flush acting
  localparam int GRACE_EDGES       = 3;       // host_clk edges after rst_n in which reports may leave
  localparam int RATE_SKIP         = 16;
  localparam int RATE_REPORTS      = 128;
  localparam int FULL_QUIET        = 400;     // clk cycles with alloc_ready low before the queue counts as full
  localparam int STALL_LIMIT       = 3000;    // clk cycles with no allocation, write or transfer
  localparam int REPORTED_ERRORS   = 20;
  localparam real TIME_LIMIT_NS    = 2.0e7;

`ifdef SRR_MERGED_MEMORIES
  localparam bit MERGED     = 1'b1;
  localparam int HELD_LIMIT = 3;              // port register, skid and capture
`else
  localparam bit MERGED     = 1'b0;
  localparam int HELD_LIMIT = 2;              // port register and skid or capture
`endif

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // read kinds at a host_clk edge
  localparam int READ_NONE = 0;
  localparam int READ_LOW  = 1;               // the one read of the stepping
  localparam int READ_HIGH = 2;

  // CLOCKS
  real  clk_period  = 7.3;
  real  host_period = 10.0;
  logic clk         = 1'b0;
  logic host_clk    = 1'b0;

  initial begin
    if (!$value$plusargs("clk_ns=%f", clk_period)) clk_period = 7.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The host clock starts 1.013 ns late, so that no bench action falls on an edge of the other clock.
  initial begin
    if (!$value$plusargs("host_ns=%f", host_period)) host_period = 10.0;
    #1.013;
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  // DESIGN
  logic        rst_n        = 1'b0;
  logic        host_rst_n   = 1'b0;
  logic        alloc        = 1'b0;
  logic        alloc_ready;
  logic [7:0]  alloc_slot;
  logic        write_enable = 1'b0;
  logic [7:0]  write_slot   = '0;
  logic [63:0] write_data   = '0;
  logic        core_flush;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready    = 1'b0;

  srr_report_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
`ifdef SRR_LOW_POWER
    .scan_en      (1'b0),
`endif
    .alloc        (alloc),
    .alloc_ready  (alloc_ready),
    .alloc_slot   (alloc_slot),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .core_flush   (core_flush),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready)
  );

  // INSIDE THE QUEUE
  // Reads of the RAM, the commit pointer and the host half's run flag are
  // taken from inside, only to place the resets and to check that no slot is
  // committed before both of its words are in the RAM.
  logic ram_read;
  logic ram_read_high;

`ifdef SRR_MERGED_MEMORIES
  assign ram_read = dut.u_ram.read_enable;
  assign ram_read_high = dut.u_ram.read_address[0];

  function automatic logic [63:0] ram_slot(int slot);
    return {dut.u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[2 * slot + 1],
            dut.u_ram.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[2 * slot]};
  endfunction
`else
  assign ram_read = dut.u_ram_low.read_enable;
  assign ram_read_high = 1'b0;

  function automatic logic [63:0] ram_slot(int slot);
    return {dut.u_ram_high.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[slot],
            dut.u_ram_low.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[slot]};
  endfunction
`endif

  // BENCH STATE
  logic [63:0] expected [$];                  // reports owed to the host, in allocation order
  int          pending [$];                   // slots allocated and not yet written
  logic [63:0] slot_report [SLOTS];
  logic [63:0] slot_written [SLOTS];

  bit          armed = 1'b0;
  bit          verbose = 1'b0;
  longint      clk_edges = 0;
  longint      host_edges = 0;
  realtime     last_host_edge = 0;
  realtime     host_fall_time = -1;

  int          failures = 0;
  int          report_failures = 0;
  int          rate_failures = 0;
  int          commit_failures = 0;
  int          delivered = 0;
  int          allocations = 0;
  int          writes = 0;

  // model solver settings
  int          allocs_left = 0;               // -1 without limit
  int          alloc_percent = 100;
  int          write_percent = 100;
  int          expected_slot = 0;
  longint      last_write_edge = -100;
  longint      single_write_edge = -1;        // with writes held, the one edge that takes a write
  bit          doomed = 1'b0;                 // allocations between a host reset and its flush
  bit          overfull = 1'b0;
  int          doomed_count = 0;

  // host side settings
  int          ready_mode = READY_RANDOM;
  int          burst_left = 0;
  bit          burst_level = 1'b0;
  bit          prev_valid = 1'b0;
  bit          prev_taken = 1'b0;
  logic [63:0] prev_data;
  int          read_history [2] = '{READ_NONE, READ_NONE};

  // reset tracking
  bit          host_flush_wait = 1'b0;
  int          host_flush_edges = 0;
  int          max_flush_edges = 0;
  bit          core_grace = 1'b0;
  longint      core_reset_host_edge = -100;
  bit          core_read_wait = 1'b0;
  int          grace_reports = 0;
  bit          host_reset_since_edge = 1'b0;

  // rate
  bit          measuring = 1'b0;
  longint      transfer_edges [$];

  // coverage
  int          flush_write_phase [4];         // flush edge minus last write edge: 0, 1, 2, other
  int          core_write_phase [5];          // write cut, reset 0, 1, 2 edges after a write, other
  int          host_read_phase [4];           // low read, high read, captured, no read
  int          core_read_phase [4];

  // FAILURES
  task automatic fail(string message);
    failures++;
    if (failures <= REPORTED_ERRORS) begin
      $error("%0t clk edge %0d host edge %0d: %s", $realtime, clk_edges, host_edges, message);
    end
  endtask

  task automatic report_fail(string message);
    report_failures++;
    fail(message);
  endtask

  function automatic string phase_counts(int counts [], string names []);
    phase_counts = "";
    foreach (counts[index]) begin
      if (names[index] != "") begin
        phase_counts = {phase_counts, $sformatf(" %s:%0d", names[index], counts[index])};
      end
    end
  endfunction

  task automatic finish_run();
    string read_names [] = MERGED ? '{"low", "high", "captured", "none"} : '{"", "read", "captured", "none"};

    $display("reports: %0d allocated, %0d written, %0d delivered, %0d allocated between a host reset and its flush",
             allocations, writes, delivered, doomed_count);
    $display("host reset flush: at most %0d clk edges after host_rst_n fell", max_flush_edges);
    $display("host reset against writes (flush edge after the low word):%s",
             phase_counts(flush_write_phase, '{"0", "1", "2", "later"}));
    $display("core reset against writes (rst_n edge after the low word):%s",
             phase_counts(core_write_phase, '{"cut", "0", "1", "2", "later"}));
    $display("host reset against reads:%s", phase_counts(host_read_phase, read_names));
    $display("core reset against reads:%s, %0d reports left during core resets",
             phase_counts(core_read_phase, read_names), grace_reports);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("bench check failed");
      $display("BENCH FAIL %0d checks failed: %0d reports, %0d rate, %0d commit, %0d other",
               failures, report_failures, rate_failures, commit_failures,
               failures - report_failures - rate_failures - commit_failures);
    end
    $finish;
  endtask

  function automatic int write_distance(int limit);
    return clk_edges - last_write_edge > limit ? limit + 1 : int'(clk_edges - last_write_edge);
  endfunction

  // MODEL SOLVER
  // Sampled at each clk edge and driven 1 ns after it. Slots are written in
  // random order, never on consecutive cycles, from the cycle after their
  // allocation on. A flush seen at an edge stops the writes from the next
  // cycle, as the solver's report_write register does, so a report can still
  // come in the flush's first cycle.
  task automatic model_edge();
    clk_edges++;

    if (rst_n !== 1'b1) begin
      pending.delete();
      expected_slot = 0;
      allocs_left = 0;
      return;
    end
    if ($isunknown({alloc_ready, core_flush, alloc_slot})) begin
      fail($sformatf("alloc_ready %b, core_flush %b, alloc_slot %h", alloc_ready, core_flush, alloc_slot));
      return;
    end

    // write taken at this edge
    if (write_enable) begin
      last_write_edge = clk_edges;
      slot_written[write_slot] = write_data;
      writes++;
    end

    // commit only of whole slots
    if (!core_flush && dut.commit_step === 1'b1) begin
      int slot;

      slot = dut.commit_ptr[7:0];
      if (ram_slot(slot) !== slot_written[slot]) begin
        commit_failures++;
        fail($sformatf("slot %0d committed with %h in the RAM, its report is %h", slot, ram_slot(slot),
                       slot_written[slot]));
      end
    end

    // allocation
    if (alloc && alloc_ready) begin
      logic [63:0] report;

      if (alloc_slot != expected_slot[7:0]) begin
        fail($sformatf("slot %0d allocated, expected %0d", alloc_slot, expected_slot));
      end
      report = {$urandom, $urandom};
      slot_report[alloc_slot] = report;
      slot_written[alloc_slot] = 'x;
      pending.push_back(alloc_slot);
      allocations++;
      expected_slot = (expected_slot + 1) % SLOTS;
      if (allocs_left > 0) begin
        allocs_left--;
      end
      if (doomed) begin
        doomed_count++;
      end else begin
        expected.push_back(report);
        if (expected.size() > SLOTS + HELD_LIMIT && !overfull) begin
          fail($sformatf("%0d reports held, the queue takes %0d", expected.size(), SLOTS + HELD_LIMIT));
        end
        overfull = expected.size() > SLOTS + HELD_LIMIT;
      end
    end

    // flush
    if (host_flush_wait) begin
      host_flush_edges++;
      if (core_flush) begin
        host_flush_wait = 1'b0;
        if (host_flush_edges > max_flush_edges) begin
          max_flush_edges = host_flush_edges;
        end
        flush_write_phase[write_distance(2)]++;
      end else if (host_flush_edges >= FLUSH_EDGE_LIMIT) begin
        host_flush_wait = 1'b0;
        fail($sformatf("no flush %0d clk edges after host_rst_n fell", host_flush_edges));
      end
    end
    if (core_flush) begin
      pending.delete();
      expected_slot = 0;
      allocs_left = 0;
      doomed = 1'b0;
    end
    if (host_rst_n !== 1'b1 && !host_flush_wait && alloc_ready !== 1'b0) begin
      fail("alloc_ready high during a host reset");
    end
  endtask

  function automatic int pick_pending();
    case ($urandom_range(9))
      0, 1:    return 0;
      2, 3:    return pending.size() - 1;
      default: return $urandom_range(pending.size() - 1);
    endcase
  endfunction

  task automatic model_drive();
    bit write_next;

    if (rst_n !== 1'b1) begin
      alloc = 1'b0;
      write_enable = 1'b0;
      return;
    end

    alloc = allocs_left != 0 && $urandom_range(99) < alloc_percent;

    if (single_write_edge >= 0) begin
      write_next = clk_edges + 1 == single_write_edge && !write_enable && pending.size() > 0;
    end else begin
      write_next = !write_enable && pending.size() > 0 && $urandom_range(99) < write_percent;
    end
    if (write_next) begin
      int index;

      index = pick_pending();
      write_slot = pending[index];
      write_data = slot_report[pending[index]];
      pending.delete(index);
    end else begin
      write_slot = 8'($urandom);
      write_data = {$urandom, $urandom};
    end
    write_enable = write_next;
  endtask

  initial begin : model_solver
    forever begin
      @(posedge clk);
      model_edge();
      #1.0;
      model_drive();
    end
  end

  // HOST SIDE
  function automatic int read_kind();
    if (ram_read !== 1'b1) begin
      return READ_NONE;
    end
    return ram_read_high === 1'b1 ? READ_HIGH : READ_LOW;
  endfunction

  // The phase of a reset against the reads is taken from the reads at the two
  // host_clk edges before it acts.
  function automatic int read_phase();
    if (read_history[0] == READ_LOW) begin
      return MERGED ? 0 : 1;
    end
    if (read_history[0] == READ_HIGH) begin
      return 1;
    end
    if (read_history[1] == (MERGED ? READ_HIGH : READ_LOW)) begin
      return 2;
    end
    return 3;
  endfunction

  task automatic take_report(logic [63:0] data);
    if (expected.size() == 0) begin
      report_fail($sformatf("report %h with none owed", data));
    end else if (data !== expected[0]) begin
      int position;

      position = -1;
      foreach (expected[index]) begin
        if (position < 0 && expected[index] === data) begin
          position = index;
        end
      end
      if (position > 0) begin
        report_fail($sformatf("report %h is %0d places early, %h skipped", data, position, expected[0]));
        expected = expected[position + 1:$];
      end else begin
        report_fail($sformatf("report %h, expected %h", data, expected[0]));
        void'(expected.pop_front());
      end
    end else begin
      void'(expected.pop_front());
      if (verbose) begin
        $display("%0t report %h", $realtime, data);
      end
    end
    delivered++;
  endtask

  task automatic host_edge();
    bit taken;

    host_edges++;
    last_host_edge = $realtime;

    // core reset reaching the host half
    if (core_read_wait && dut.host_run === 1'b0) begin
      core_read_wait = 1'b0;
      core_read_phase[read_phase()]++;
    end
    read_history[1] = read_history[0];
    read_history[0] = read_kind();

    if (!armed || host_rst_n !== 1'b1) begin
      prev_valid = 1'b0;
      host_reset_since_edge = 1'b0;
      return;
    end
    if ($isunknown(rpt_valid)) begin
      fail("rpt_valid unknown");
      return;
    end

    // port register held until taken
    if (prev_valid && !prev_taken && !host_reset_since_edge
        && host_edges - core_reset_host_edge > GRACE_EDGES + 1 && rst_n === 1'b1) begin
      if (!rpt_valid) begin
        report_fail($sformatf("report %h withdrawn", prev_data));
      end else if (rpt_data !== prev_data) begin
        report_fail($sformatf("report %h changed to %h before it was taken", prev_data, rpt_data));
      end
    end
    host_reset_since_edge = 1'b0;

    taken = rpt_valid && rpt_ready === 1'b1;
    if (taken) begin
      take_report(rpt_data);
      if (measuring) begin
        transfer_edges.push_back(host_edges);
      end
      if (core_grace) begin
        grace_reports++;
      end
    end
    prev_valid = rpt_valid;
    prev_taken = taken;
    prev_data = rpt_data;

    // After a core reset the reports still held may leave for three edges,
    // and the rest are dropped.
    if (core_grace && host_edges - core_reset_host_edge == GRACE_EDGES) begin
      core_grace = 1'b0;
      expected.delete();
    end
    if (host_edges - core_reset_host_edge == GRACE_EDGES + 1 && rpt_valid) begin
      fail($sformatf("rpt_valid still high %0d host_clk edges after rst_n fell", GRACE_EDGES));
    end
  endtask

  task automatic host_drive();
    case (ready_mode)
      READY_HIGH:   rpt_ready = 1'b1;
      READY_LOW:    rpt_ready = 1'b0;
      READY_RANDOM: rpt_ready = 1'($urandom);
      default: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? $urandom_range(120, 1) : $urandom_range(400, 1);
        end
        burst_left--;
        rpt_ready = burst_level && $urandom_range(3) != 0;
      end
    endcase
  endtask

  initial begin : host_side
    forever begin
      @(posedge host_clk);
      host_edge();
      #1.3;
      host_drive();
    end
  end

  // PORT TIMING
  // rpt_valid and rpt_data change at host_clk edges, or at once when host_rst_n falls.
  always @(rpt_valid or rpt_data) begin
    if (armed && $realtime != last_host_edge && $realtime != host_fall_time) begin
      fail($sformatf("rpt_valid %b, rpt_data %h changed between host_clk edges", rpt_valid, rpt_data));
    end
  end

  // WATCHDOG
  initial begin
    #(TIME_LIMIT_NS);
    fail("run not finished in time");
    finish_run();
  end

  // SEQUENCE HELPERS
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic traffic(int alloc_limit, int alloc_rate, int write_rate, int ready);
    single_write_edge = -1;
    allocs_left = alloc_limit;
    alloc_percent = alloc_rate;
    write_percent = write_rate;
    ready_mode = ready;
  endtask

  // Waits until every report owed has left. A stall ends the run, because
  // every later check would fail with it.
  task automatic drain(string name);
    int quiet;
    int progress;

    if (allocs_left < 0) begin
      allocs_left = 0;
    end
    if (ready_mode == READY_LOW) begin
      ready_mode = READY_RANDOM;
    end
    quiet = 0;
    while (allocs_left != 0 || expected.size() != 0 || pending.size() != 0) begin
      progress = allocations + writes + delivered;
      @(posedge clk);
      quiet = allocations + writes + delivered == progress ? quiet + 1 : 0;
      if (quiet > STALL_LIMIT && expected.size() == 0) begin
        fail($sformatf("%s: no allocation for %0d clk cycles", name, STALL_LIMIT));
        finish_run();
      end else if (quiet > STALL_LIMIT) begin
        // every missing report counts as one failed check
        failures += expected.size() - 1;
        report_failures += expected.size() - 1;
        report_fail($sformatf("%s: %0d reports missing, none delivered for %0d clk cycles", name,
                              expected.size(), STALL_LIMIT));
        finish_run();
      end
    end
    clk_cycles(20);
    if (rpt_valid) begin
      report_fail($sformatf("%s: report %h with none owed", name, rpt_data));
    end
  endtask

  task automatic wait_flush_end(string name);
    int cycles;

    cycles = 0;
    while (!(rst_n === 1'b1 && host_rst_n === 1'b1 && core_flush === 1'b0 && alloc_ready === 1'b1)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("%s: queue not ready 200 clk cycles after the reset", name));
        finish_run();
      end
    end
  endtask

  task automatic host_reset_fall();
    host_fall_time = $realtime;
    host_rst_n = 1'b0;
    host_read_phase[read_phase()]++;
    host_reset_since_edge = 1'b1;
    expected.delete();
    doomed = 1'b1;
    host_flush_wait = 1'b1;
    host_flush_edges = 0;
    #0.1;
    if (rpt_valid !== 1'b0) begin
      fail("rpt_valid high 0.1 ns after host_rst_n fell");
    end
  endtask

  task automatic host_reset_release();
    repeat ($rtoi($ceil(RESET_CLK_PERIODS * clk_period / host_period))) @(posedge host_clk);
    #1.3;
    host_rst_n = 1'b1;
  endtask

  // The core reset changes 2 ns after a clk edge, as from its synchronizer,
  // and after the model solver has driven the next cycle.
  task automatic core_reset_fall();
    if (write_enable) begin
      core_write_phase[0]++;
    end else begin
      core_write_phase[write_distance(2) + 1]++;
    end
    rst_n = 1'b0;
    host_flush_wait = 1'b0;
    core_grace = host_rst_n === 1'b1;
    core_reset_host_edge = host_edges;
    core_read_wait = host_rst_n === 1'b1;
    #0.1;
    if (core_flush !== 1'b1 || alloc_ready !== 1'b0) begin
      fail($sformatf("core_flush %b, alloc_ready %b under rst_n", core_flush, alloc_ready));
    end
  endtask

  task automatic core_reset_release();
    clk_cycles(RESET_CLK_PERIODS);
    #2.0;
    rst_n = 1'b1;
  endtask

  task automatic restart(string name);
    wait_flush_end(name);
    if (alloc_slot !== 8'd0) begin
      fail($sformatf("%s: first slot after the reset is %0d", name, alloc_slot));
    end
    traffic(RESTART_REPORTS, 100, 100, READY_RANDOM);
    drain(name);
  endtask

  // SEGMENTS
  task automatic random_segments();
    string names [4] = '{"tight", "ready high", "bursts", "slow"};

    for (int segment = 0; segment < 4; segment++) begin
      case (segment)
        0: traffic(RANDOM_REPORTS, 100, 100, READY_RANDOM);
        1: traffic(RANDOM_REPORTS, 100, 100, READY_HIGH);
        2: traffic(RANDOM_REPORTS, 100, 100, READY_BURSTS);
        3: traffic(RANDOM_REPORTS, 30, 60, READY_RANDOM);
      endcase
      while (allocs_left != 0) begin
        @(posedge clk);
      end
      drain({"random run, ", names[segment]});
    end
    $display("random runs: %0d reports delivered", delivered);
  endtask

  // With rpt_ready low the queue fills. Then rpt_ready goes high while the
  // model solver keeps every slot busy, and the link must carry one report
  // every two host_clk cycles.
  task automatic fill_and_rate(string name);
    int      quiet;
    int      held;
    longint  span;
    int      gaps [int];
    string   line;

    traffic(-1, 100, 100, READY_LOW);
    quiet = 0;
    while (quiet < FULL_QUIET || pending.size() != 0) begin
      @(posedge clk);
      quiet = alloc_ready ? 0 : quiet + 1;
    end
    held = expected.size();
    if (held < SLOTS || held > SLOTS + HELD_LIMIT) begin
      fail($sformatf("%s: queue full at %0d reports, expected %0d to %0d", name, held, SLOTS,
                     SLOTS + HELD_LIMIT));
    end
    $display("%s: full at %0d reports, next slot %0d", name, held, alloc_slot);

    transfer_edges.delete();
    measuring = 1'b1;
    ready_mode = READY_HIGH;
    quiet = 0;
    while (transfer_edges.size() < RATE_SKIP + RATE_REPORTS + 1) begin
      @(posedge host_clk);
      quiet++;
      if (quiet > 20 * (RATE_SKIP + RATE_REPORTS)) begin
        break;
      end
    end
    measuring = 1'b0;
    if (transfer_edges.size() < RATE_SKIP + RATE_REPORTS + 1) begin
      rate_failures++;
      fail($sformatf("%s: %0d reports in %0d host_clk cycles", name, transfer_edges.size(), quiet));
    end else begin
      span = transfer_edges[RATE_SKIP + RATE_REPORTS] - transfer_edges[RATE_SKIP];
      for (int index = RATE_SKIP + 1; index <= RATE_SKIP + RATE_REPORTS; index++) begin
        int gap;
        gap = transfer_edges[index] - transfer_edges[index - 1];
        gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
      end
      line = "";
      foreach (gaps[gap]) begin
        line = {line, $sformatf(" %0d:%0d", gap, gaps[gap])};
      end
      $display("%s: rate %0d reports in %0d host_clk cycles (%.2f a report), gaps%s", name, RATE_REPORTS,
               span, real'(span) / RATE_REPORTS, line);
      if (span > 2 * RATE_REPORTS) begin
        rate_failures++;
        fail($sformatf("%s: %0d reports took %0d host_clk cycles, the link allows %0d", name, RATE_REPORTS,
                       span, 2 * RATE_REPORTS));
      end
    end
    drain(name);
  endtask

  // Each case starts from an empty queue. rpt_ready is low for most of the
  // lead, so that reports wait and the host half reads at full rate when the
  // reset comes.
  task automatic lead_traffic(int index);
    traffic(-1, 100, index % 5 == 4 ? 60 : 100, READY_LOW);
    clk_cycles(LEAD_CYCLES - 12);
    ready_mode = index % 3 == 2 ? READY_RANDOM : READY_HIGH;
    clk_cycles(12);
  endtask

  // Waits for a host_clk edge after a low word read, a high word read or a
  // capture, and returns at a point of that cycle set by the fraction.
  task automatic wait_read(int phase, real fraction);
    for (int edges = 0; edges < 400; edges++) begin
      @(posedge host_clk);
      #0.05;
      if (read_phase() == phase) begin
        break;
      end
    end
    #(fraction * (host_period - 0.3));
  endtask

  // Host resets fall in steps of 0.61 ns or of 0.37 of a host_clk cycle, so
  // that they meet every phase of both clocks. Three of four are aimed at a
  // read. The flush acts at the fourth clk edge after the fall, and in three
  // cases of four the writes are held except for one, placed two, one or no
  // edges before that.
  task automatic host_reset_sweep();
    real fraction;

    for (int index = 0; index < RESET_CASES; index++) begin
      lead_traffic(index);
      if (index % 4 != 3) begin
        single_write_edge = 0;
      end
      fraction = 0.37 * index - $floor(0.37 * index);
      case (index % 4)
        0: wait_read(MERGED ? 0 : 1, fraction);
        1: wait_read(1, fraction);
        2: wait_read(2, fraction);
        default: #(0.3 + 0.61 * index);
      endcase
      if (index % 4 != 3) begin
        single_write_edge = clk_edges + 2 + (index + index / 4) % 3;
      end
      host_reset_fall();
      host_reset_release();
      restart($sformatf("host reset %0d", index));
    end
  endtask

  // Core resets are placed against one write: in the cycle that drives it,
  // or zero, one or two edges after its low word, with the next write held.
  task automatic core_reset_sweep();
    for (int index = 0; index < RESET_CASES; index++) begin
      lead_traffic(index);
      clk_cycles(index / 4 % 7);
      if (index % 4 == 0) begin
        do begin
          @(posedge clk);
          #2.0;
        end while (write_enable !== 1'b1);
      end else begin
        do begin
          @(posedge clk);
        end while (write_enable !== 1'b1);
        single_write_edge = 0;
        clk_cycles(index % 4 - 1);
        #2.0;
      end
      core_reset_fall();
      core_reset_release();
      restart($sformatf("core reset %0d", index));
    end
  endtask

  task automatic both_reset_cases();
    for (int index = 0; index < BOTH_CASES; index++) begin
      lead_traffic(index);
      #(0.7 + 1.3 * index);
      host_reset_fall();
      @(posedge clk);
      #2.0;
      core_reset_fall();
      fork
        core_reset_release();
        host_reset_release();
      join
      restart($sformatf("both resets %0d", index));
    end
  endtask

  task automatic check_phases();
    foreach (flush_write_phase[phase]) begin
      if (phase < 3 && flush_write_phase[phase] == 0) begin
        fail($sformatf("no host reset flushed %0d edges after a low word", phase));
      end
    end
    foreach (core_write_phase[phase]) begin
      if (phase < 4 && core_write_phase[phase] == 0) begin
        fail($sformatf("no core reset in write phase %0d", phase));
      end
    end
    for (int phase = MERGED ? 0 : 1; phase < 3; phase++) begin
      if (host_read_phase[phase] == 0) begin
        fail($sformatf("no host reset in read phase %0d", phase));
      end
      if (core_read_phase[phase] == 0) begin
        fail($sformatf("no core reset in read phase %0d", phase));
      end
    end
    if (grace_reports == 0) begin
      fail("no report left during a core reset");
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    foreach (slot_written[slot]) begin
      slot_written[slot] = 'x;
    end

    // power-up reset
    clk_cycles(RESET_CLK_PERIODS);
    #2.0;
    armed = 1'b1;
    fork
      host_reset_release();
      core_reset_release();
    join
    $display("queue bench, %s, clk %.2f ns, host_clk %.2f ns, seed %0d",
             MERGED ? "two words a slot" : "one word a slot", clk_period, host_period, seed);
    restart("power-up");

    random_segments();
    fill_and_rate("fill from slot 0");
    traffic(37, 100, 100, READY_RANDOM);
    drain("offset");
    fill_and_rate("fill from a later slot");

    host_reset_sweep();
    core_reset_sweep();
    both_reset_cases();
    check_phases();

    // nothing more may appear
    ready_mode = READY_HIGH;
    clk_cycles(400);
    if (expected.size() != 0 || rpt_valid) begin
      fail("queue not empty at the end");
    end
    finish_run();
  end

endmodule

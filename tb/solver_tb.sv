`timescale 1ns/1ps

module solver_tb;
  import srr_pkg::*;

  // CONSTANTS AND TYPES
  localparam real CLK_PERIOD      = 7.3;
  localparam int  REQUESTS        = 64;
  localparam int  TERMS           = 16;
  localparam int  RANDOM_REQUESTS = 3000;
  localparam int  RESPONSE_LIMIT  = 40;       // clk cycles from a request to its response
  localparam int  CYCLE_LIMIT     = 60000;
  localparam int  WAIT_BINS       = 6;        // waits 0 to 4, and longer ones together
  localparam int  REPORTED_ERRORS = 20;

  // The bench checks the stepping that its defines select, as the RTL does.
`ifdef SRR_COMPACT
  localparam bit  COMPACT    = 1'b1;
  localparam int  WAIT_LIMIT = 4;
`else
  localparam bit  COMPACT    = 1'b0;
  localparam int  WAIT_LIMIT = 2;
`endif

  localparam int ALONE     = 0;
  localparam int COLLISION = 1;
  localparam int RANDOM    = 2;

  typedef struct packed {
    logic signed [35:0] pp;
    logic signed [35:0] pd;
    logic signed [35:0] dd;
    logic signed [31:0] py;
    logic signed [31:0] dy;
  } sums_t;

  typedef struct packed {
    sums_t       sums;
    sums_t       partial;       // sums before the last term enters
    logic        no_weight;
    logic [15:0] amplitude;
    logic [8:0]  time_value;
    logic        last;
    logic [7:0]  slot;
    logic [3:0]  channel;
    logic [31:0] timestamp;
    logic        clipped;
    logic [1:0]  flags;
  } request_t;

  typedef struct packed {
    logic [15:0] amplitude;
    logic [8:0]  time_value;
    logic [1:0]  flags;
    logic        last;
    logic        report;
    logic [7:0]  slot;
    logic [63:0] data;
  } result_t;

  // CLOCK AND RESET
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // DESIGN
  logic [ENGINES-1:0]         request_valid = '0;
  logic [ENGINES-1:0][35:0]   sum_pp;
  logic [ENGINES-1:0][35:0]   sum_pd;
  logic [ENGINES-1:0][35:0]   sum_dd;
  logic [ENGINES-1:0][31:0]   sum_py;
  logic [ENGINES-1:0][31:0]   sum_dy;
  logic [ENGINES-1:0]         no_weight;
  logic [ENGINES-1:0][15:0]   request_amplitude;
  logic [ENGINES-1:0][8:0]    request_time;
  logic [ENGINES-1:0]         request_last;
  logic [ENGINES-1:0][7:0]    tag_slot;
  logic [ENGINES-1:0][3:0]    tag_channel;
  logic [ENGINES-1:0][31:0]   tag_timestamp;
  logic [ENGINES-1:0]         tag_clipped;
  logic [ENGINES-1:0][1:0]    tag_flags;

  logic [ENGINES-1:0]         response_valid;
  logic [15:0]                response_amplitude;
  logic [8:0]                 response_time;
  logic [1:0]                 response_flags;
  logic                       response_last;
  logic                       report_write;
  logic [7:0]                 report_slot;
  logic [63:0]                report_data;

  srr_solver dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (1'b0),
    .scan_en            (1'b0),
    .request_valid      (request_valid),
    .sum_pp             (sum_pp),
    .sum_pd             (sum_pd),
    .sum_dd             (sum_dd),
    .sum_py             (sum_py),
    .sum_dy             (sum_dy),
    .no_weight          (no_weight),
    .request_amplitude  (request_amplitude),
    .request_time       (request_time),
    .request_last       (request_last),
    .tag_slot           (tag_slot),
    .tag_channel        (tag_channel),
    .tag_timestamp      (tag_timestamp),
    .tag_clipped        (tag_clipped),
    .tag_flags          (tag_flags),
    .response_valid     (response_valid),
    .response_amplitude (response_amplitude),
    .response_time      (response_time),
    .response_flags     (response_flags),
    .response_last      (response_last),
    .report_write       (report_write),
    .report_slot        (report_slot),
    .report_data        (report_data)
  );

  // BENCH STATE
  request_t requests [REQUESTS];
  result_t  alone_results [REQUESTS];
  bit       recorded [REQUESTS];

  int  edge_count = 0;
  int  phase = ALONE;
  int  base_latency = -1;
  int  failures = 0;
  int  result_failures = 0;
  int  wait_failures = 0;
  int  wait_counts [3][WAIT_BINS];
  int  degenerate_count = 0;
  int  clamped_count = 0;
  int  report_count = 0;
  int  next_request = 0;

  bit  busy [ENGINES];
  bit  responded [ENGINES];
  int  current [ENGINES];
  int  raised [ENGINES];        // edge that samples the request
  int  model_wait [ENGINES];
  int  last_wait [ENGINES];
  int  response_edge [ENGINES];

  // grant model
  bit [ENGINES-1:0] model_pending = '0;
  int               model_last = 0;
  bit [10:1]        recent_grants = '0;   // bit j: a grant was made j edges ago

  // FAILURES
  task automatic fail(string message);
    failures++;
    if (failures <= REPORTED_ERRORS) begin
      $error("%0d ns edge %0d: %s", $time, edge_count, message);
    end
  endtask

  task automatic finish_run();
    string counts;

    for (int run_phase = ALONE; run_phase <= RANDOM; run_phase++) begin
      string name;
      name = run_phase == ALONE ? "alone" : run_phase == COLLISION ? "collisions" : "random";
      counts = "";
      for (int bin = 0; bin < WAIT_BINS - 1; bin++) begin
        counts = {counts, $sformatf(" %0d:%0d", bin, wait_counts[run_phase][bin])};
      end
      $display("waits %s%s, longer:%0d", name, counts, wait_counts[run_phase][WAIT_BINS - 1]);
    end
    counts = "";
    for (int bin = 0; bin < WAIT_BINS - 1; bin++) begin
      counts = {counts, $sformatf(" %0d:%0d",
                                  bin, wait_counts[ALONE][bin] + wait_counts[COLLISION][bin]
                                       + wait_counts[RANDOM][bin])};
    end
    $display("waits all%s", counts);
    $display("stepping %s, latency %0d, responses alone: %0d degenerate, %0d time out of range, %0d reports",
             COMPACT ? "compact" : "base", base_latency, degenerate_count, clamped_count, report_count);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("bench check failed");
      $display("BENCH FAIL %0d checks failed: %0d results, %0d waits, %0d other",
               failures, result_failures, wait_failures,
               failures - result_failures - wait_failures);
    end
    $finish;
  endtask

  // REQUESTS
  // Sums come from 16 value, slope and sample terms as in an engine, so that
  // pp dd is at least pd squared. Kinds 0, 1 and 2 are degenerate (no weighted
  // term, a zero amplitude, a slope in proportion to the value). Kind 4 starts
  // at either end of the time range with samples that pull it further out.
  function automatic request_t make_request(int index);
    request_t request;
    int       kind;
    int       gain;
    bit       weighted;

    request = '0;
    kind = index % 8;
    gain = $urandom_range(16384);
    weighted = 1'b0;

    for (int term = 0; term < TERMS; term++) begin
      logic signed [35:0] value;
      logic signed [35:0] slope;
      logic signed [35:0] sample;

      case (kind)
        2: begin
          value = 2 * $urandom_range(8191);
          slope = (index % 16 == 2) ? value / 2 : -value;
        end
        3: begin
          value = $urandom_range(32767);
          slope = $signed($urandom_range(65535)) - 32768;
        end
        5: begin
          value = $urandom_range(255);
          slope = $signed($urandom_range(255)) - 128;
        end
        default: begin
          value = $urandom_range(16383);
          slope = $signed($urandom_range(16383)) - 8192;
        end
      endcase

      sample = (value * gain) >>> 14;
      sample = sample + $signed($urandom_range(64)) - 32;
      if (kind == 4) begin
        sample = index % 16 == 4 ? sample + (slope >>> 2) : sample - (slope >>> 2);
      end
      sample = sample < 0 ? 36'sd0 : sample > 1023 ? 36'sd1023 : sample;

      if (kind != 0 && $urandom_range(7) != 0) begin
        weighted = 1'b1;
        request.sums.pp += value * value;
        request.sums.pd += value * slope;
        request.sums.dd += slope * slope;
        request.sums.py += 32'(value * sample);
        request.sums.dy += 32'(slope * sample);
      end

      if (term == TERMS - 2) begin
        request.partial = request.sums;
      end
    end

    request.no_weight = !weighted;
    request.amplitude = kind == 1 ? 16'd0 : 16'($urandom_range(30000, 64));
    if (kind == 4) begin
      request.time_value = index % 16 == 4 ? 9'($urandom_range(2)) : 9'($urandom_range(511, 509));
    end else begin
      request.time_value = 9'($urandom_range(511));
    end
    request.last = $urandom_range(2) == 0;
    request.slot = 8'($urandom);
    request.channel = 4'($urandom);
    request.timestamp = $urandom;
    request.clipped = 1'($urandom);
    request.flags = 2'($urandom);
    return request;
  endfunction

  // ENGINE PORTS
  // In the compact stepping the engine raises its request in the cycle before
  // its last product enters the sums, so the sums are one term short in that
  // cycle. Every field goes unknown after the response, because the engine
  // moves on to its next iteration.
  task automatic drive(int engine, request_t request, bit complete);
    sums_t sums;

    sums = complete ? request.sums : request.partial;
    sum_pp[engine] = sums.pp;
    sum_pd[engine] = sums.pd;
    sum_dd[engine] = sums.dd;
    sum_py[engine] = sums.py;
    sum_dy[engine] = sums.dy;
    no_weight[engine] = request.no_weight;
    request_amplitude[engine] = request.amplitude;
    request_time[engine] = request.time_value;
    request_last[engine] = request.last;
    tag_slot[engine] = request.slot;
    tag_channel[engine] = request.channel;
    tag_timestamp[engine] = request.timestamp;
    tag_clipped[engine] = request.clipped;
    tag_flags[engine] = request.flags;
  endtask

  task automatic release_engine(int engine);
    sum_pp[engine] = 'x;
    sum_pd[engine] = 'x;
    sum_dd[engine] = 'x;
    sum_py[engine] = 'x;
    sum_dy[engine] = 'x;
    no_weight[engine] = 'x;
    request_amplitude[engine] = 'x;
    request_time[engine] = 'x;
    request_last[engine] = 'x;
    tag_slot[engine] = 'x;
    tag_channel[engine] = 'x;
    tag_timestamp[engine] = 'x;
    tag_clipped[engine] = 'x;
    tag_flags[engine] = 'x;
  endtask

  // Requests are driven 1 ns after an edge and sampled at the next one.
  task automatic launch(int engine, int index);
    if (busy[engine]) begin
      fail($sformatf("bench raised a second request on engine %0d", engine));
    end
    drive(engine, requests[index], !COMPACT);
    request_valid[engine] = 1'b1;
    busy[engine] = 1'b1;
    current[engine] = index;
    raised[engine] = edge_count + 1;
    model_wait[engine] = -1;
  endtask

  function automatic int take_request();
    take_request = next_request;
    next_request = (next_request + 1) % REQUESTS;
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (request_valid[engine]) begin
        request_valid[engine] = 1'b0;
        drive(engine, requests[current[engine]], 1'b1);
      end
      if (responded[engine]) begin
        responded[engine] = 1'b0;
        release_engine(engine);
      end
    end
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  function automatic bit any_busy();
    any_busy = 1'b0;
    foreach (busy[engine]) begin
      any_busy |= busy[engine];
    end
  endfunction

  task automatic drain();
    while (any_busy()) begin
      tick();
    end
    ticks(2);
  endtask

  // GRANT MODEL
  // A grant is made at an edge unless one was made at the edge before or a
  // request sits in register 2, 4 or 8, which it entered 3, 5 or 9 edges after
  // its grant. The choice is round robin after the last grant.
  task automatic model_step(bit [ENGINES-1:0] requested);
    bit blocked;
    int chosen;

    model_pending |= requested;
    blocked = COMPACT && (recent_grants[1] || recent_grants[3] || recent_grants[5]
                          || recent_grants[9]);
    chosen = -1;
    if (!blocked) begin
      for (int step = 1; step <= ENGINES && chosen < 0; step++) begin
        if (model_pending[(model_last + step) % ENGINES]) begin
          chosen = (model_last + step) % ENGINES;
        end
      end
    end

    recent_grants = {recent_grants[9:1], chosen >= 0};
    if (chosen >= 0) begin
      model_pending[chosen] = 1'b0;
      model_last = chosen;
      model_wait[chosen] = edge_count - raised[chosen];
    end
  endtask

  // MONITOR
  task automatic take_response(int engine);
    result_t result;
    int      latency;
    int      wait_cycles;
    int      index;

    index = current[engine];
    latency = edge_count - raised[engine];
    if (base_latency < 0) begin
      base_latency = latency;
    end
    wait_cycles = latency - base_latency;

    result.amplitude = response_amplitude;
    result.time_value = response_time;
    result.flags = response_flags;
    result.last = response_last;
    result.report = report_write;
    result.slot = report_write === 1'b1 ? report_slot : 8'd0;
    result.data = report_write === 1'b1 ? report_data : 64'd0;

    if ($isunknown(result)) begin
      fail($sformatf("engine %0d request %0d: unknown response bits %h", engine, index, result));
    end
    if (result.last !== requests[index].last || result.report !== requests[index].last) begin
      fail($sformatf("engine %0d request %0d: last %b, report %b", engine, index,
                     result.last, result.report));
    end

    if (phase == ALONE) begin
      if (wait_cycles != 0) begin
        wait_failures++;
        fail($sformatf("request %0d alone took %0d cycles, the first took %0d", index, latency,
                       base_latency));
      end
      alone_results[index] = result;
      recorded[index] = 1'b1;
      degenerate_count += result.flags[0];
      clamped_count += result.flags[1];
      report_count += result.report;
    end else if (!recorded[index]) begin
      fail($sformatf("request %0d has no single run", index));
    end else if (result !== alone_results[index]) begin
      result_failures++;
      fail($sformatf("engine %0d request %0d after a wait of %0d: %h, alone %h", engine, index,
                     wait_cycles, result, alone_results[index]));
    end

    if (wait_cycles != model_wait[engine]) begin
      wait_failures++;
      fail($sformatf("engine %0d request %0d waited %0d cycles, the grant rule gives %0d",
                     engine, index, wait_cycles, model_wait[engine]));
    end
    if (wait_cycles < 0 || wait_cycles > WAIT_LIMIT) begin
      wait_failures++;
      fail($sformatf("engine %0d request %0d waited %0d cycles", engine, index, wait_cycles));
    end

    wait_counts[phase][wait_cycles < 0 ? WAIT_BINS - 1 : wait_cycles > WAIT_BINS - 2 ? WAIT_BINS - 1
                                                                                  : wait_cycles]++;
    last_wait[engine] = wait_cycles;
    response_edge[engine] = edge_count;
    busy[engine] = 1'b0;
    responded[engine] = 1'b1;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      edge_count++;
      model_step(request_valid);

      if ($isunknown({response_valid, report_write})) begin
        fail($sformatf("response_valid %b, report_write %b", response_valid, report_write));
      end else begin
        if (!$onehot0(response_valid)) begin
          fail($sformatf("responses %b in one cycle", response_valid));
        end
        if (report_write && !(|response_valid)) begin
          fail("report without a response");
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (response_valid[engine]) begin
            if (!busy[engine]) begin
              fail($sformatf("response to idle engine %0d", engine));
            end else begin
              take_response(engine);
            end
          end else if (busy[engine] && edge_count - raised[engine] > RESPONSE_LIMIT) begin
            fail($sformatf("engine %0d request %0d has no response after %0d cycles", engine,
                           current[engine], RESPONSE_LIMIT));
            finish_run();
          end
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    #(CYCLE_LIMIT * CLK_PERIOD);
    fail($sformatf("watchdog: run not finished after %0d cycles", CYCLE_LIMIT));
    finish_run();
  end

  // DIRECTED CASES
  function automatic string wait_list(int waits [$]);
    wait_list = "";
    foreach (waits[position]) begin
      wait_list = {wait_list, $sformatf(" %0d", waits[position])};
    end
  endfunction

  task automatic expect_waits(string name, int engines [$], int expected [$]);
    int seen [$];

    foreach (engines[position]) begin
      seen.push_back(last_wait[engines[position]]);
    end
    seen.sort();
    expected.sort();
    if (seen != expected) begin
      wait_failures++;
      fail($sformatf("%s: waits%s, expected%s", name, wait_list(seen), wait_list(expected)));
    end
  endtask

  // Offset d places the first request in register d - 1 when the others are
  // raised, because the grant loads one edge after the request and register 1
  // one edge after that.
  function automatic bit parity_hold(int offset);
    parity_hold = COMPACT && (offset == 1 || offset == 3 || offset == 5 || offset == 9);
  endfunction

  task automatic three_at_once();
    for (int round = 0; round < 6; round++) begin
      launch(0, take_request());
      launch(1, take_request());
      launch(2, take_request());
      drain();
      if (COMPACT) begin
        expect_waits("three at once", '{0, 1, 2}, '{0, 2, 4});
      end else begin
        expect_waits("three at once", '{0, 1, 2}, '{0, 1, 2});
      end
      if (round == 0) begin
        $display("three at once: waits %0d %0d %0d", last_wait[0], last_wait[1], last_wait[2]);
      end
      // Move the round robin on for the next round.
      launch(round % ENGINES, take_request());
      drain();
    end
  endtask

  task automatic pairs();
    string line;

    for (int offset = 0; offset <= 14; offset++) begin
      line = "";
      for (int first = 0; first < ENGINES; first++) begin
        for (int step = 1; step < ENGINES; step++) begin
          int second;
          string name;

          second = (first + step) % ENGINES;
          name = $sformatf("pair at offset %0d, engines %0d then %0d", offset, first, second);
          launch(first, take_request());
          ticks(offset);
          launch(second, take_request());
          drain();
          if (offset == 0 && COMPACT) begin
            expect_waits(name, '{first, second}, '{0, 2});
          end else if (offset == 0) begin
            expect_waits(name, '{first, second}, '{0, 1});
          end else begin
            expect_waits(name, '{first}, '{0});
            expect_waits(name, '{second}, parity_hold(offset) ? '{1} : '{0});
          end
          line = {line, $sformatf(" %0d", last_wait[second])};
        end
      end
      if (offset == 0) begin
        $display("pair raised together: second engine waits%s", line);
      end else if (offset == 1) begin
        $display("pair, first at its grant: second engine waits%s", line);
      end else begin
        $display("pair, first in register %0d: second engine waits%s", offset - 1, line);
      end
    end
  endtask

  task automatic pairs_behind_one();
    string line;

    for (int offset = 1; offset <= 13; offset++) begin
      line = "";
      for (int first = 0; first < ENGINES; first++) begin
        string name;

        name = $sformatf("two behind engine %0d at offset %0d", first, offset);
        launch(first, take_request());
        ticks(offset);
        launch((first + 1) % ENGINES, take_request());
        launch((first + 2) % ENGINES, take_request());
        drain();
        expect_waits(name, '{first}, '{0});
        if (!COMPACT) begin
          expect_waits(name, '{(first + 1) % ENGINES, (first + 2) % ENGINES}, '{0, 1});
        end else if (parity_hold(offset)) begin
          expect_waits(name, '{(first + 1) % ENGINES, (first + 2) % ENGINES}, '{1, 3});
        end else if (offset == 7) begin
          // The first request holds the third back from register 8, and the
          // second from register 2 after it.
          expect_waits(name, '{(first + 1) % ENGINES, (first + 2) % ENGINES}, '{0, 4});
        end else begin
          expect_waits(name, '{(first + 1) % ENGINES, (first + 2) % ENGINES}, '{0, 2});
        end
        line = {line, $sformatf(" %0d,%0d", last_wait[(first + 1) % ENGINES],
                                last_wait[(first + 2) % ENGINES])};
      end
      if (offset == 1) begin
        $display("two together, first at its grant: waits%s", line);
      end else begin
        $display("two together, first in register %0d: waits%s", offset - 1, line);
      end
    end
  endtask

  // RANDOM RUN
  // Each engine raises its next request 0 to 30 cycles after its response,
  // mostly within 4, so that requests meet at the grant and in the stages.
  task automatic random_run();
    int gap [ENGINES];
    int launched;

    launched = 0;
    foreach (gap[engine]) begin
      gap[engine] = $urandom_range(3);
      response_edge[engine] = edge_count;
    end

    while (launched < RANDOM_REQUESTS) begin
      tick();
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (!busy[engine] && edge_count >= response_edge[engine] + gap[engine]
            && launched < RANDOM_REQUESTS) begin
          launch(engine, $urandom_range(REQUESTS - 1));
          launched++;
          case ($urandom_range(9))
            0, 1, 2, 3: gap[engine] = 0;
            4, 5, 6, 7: gap[engine] = $urandom_range(4, 1);
            default:    gap[engine] = $urandom_range(30, 5);
          endcase
        end
      end
    end
    drain();

    for (int bin = 0; bin <= WAIT_LIMIT; bin++) begin
      if (wait_counts[RANDOM][bin] == 0) begin
        fail($sformatf("random run saw no wait of %0d", bin));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("solver bench, %s stepping, seed %0d", COMPACT ? "compact" : "base", seed);

    for (int engine = 0; engine < ENGINES; engine++) begin
      release_engine(engine);
    end
    for (int index = 0; index < REQUESTS; index++) begin
      requests[index] = make_request(index);
    end

    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;
    ticks(2);

    phase = ALONE;
    for (int index = 0; index < REQUESTS; index++) begin
      launch(index % ENGINES, index);
      drain();
    end

    phase = COLLISION;
    three_at_once();
    pairs();
    pairs_behind_one();

    phase = RANDOM;
    random_run();

    finish_run();
  end

endmodule

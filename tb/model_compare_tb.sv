`timescale 1ns/1ps

module model_compare_tb;

  // MACRO KIND
`ifdef MODEL_1P_256x32
  localparam string NAME      = "RM_IHPSG13_1P_256x32_c2_bm_bist";
  localparam int    PORTS     = 1;
  localparam int    ADDR_BITS = 8;
  localparam int    DATA_BITS = 32;
  `define PROJECT_MODEL RM_IHPSG13_1P_256x32_c2_bm_bist
  `define KIT_MODEL kit_RM_IHPSG13_1P_256x32_c2_bm_bist
`elsif MODEL_2P_256x16
  localparam string NAME      = "RM_IHPSG13_2P_256x16_c2_bm_bist";
  localparam int    PORTS     = 2;
  localparam int    ADDR_BITS = 8;
  localparam int    DATA_BITS = 16;
  `define PROJECT_MODEL RM_IHPSG13_2P_256x16_c2_bm_bist
  `define KIT_MODEL kit_RM_IHPSG13_2P_256x16_c2_bm_bist
`elsif MODEL_2P_512x32
  localparam string NAME      = "RM_IHPSG13_2P_512x32_c2_bm_bist";
  localparam int    PORTS     = 2;
  localparam int    ADDR_BITS = 9;
  localparam int    DATA_BITS = 32;
  `define PROJECT_MODEL RM_IHPSG13_2P_512x32_c2_bm_bist
  `define KIT_MODEL kit_RM_IHPSG13_2P_512x32_c2_bm_bist
`endif

  localparam int WORDS = 1 << ADDR_BITS;

  // CONSTANTS
  localparam real COLD_NS             = 3000.0;
  localparam real RANDOM_NS           = 200000.0;
  localparam real SAMPLE_NS           = 0.1;     // after each clock edge or pin change
  localparam int  HOT_WORDS           = 8;
  localparam int  SWITCH_CYCLES       = 40;      // mean cycles between BIST_EN changes
  localparam int  REPORTED_MISMATCHES = 20;

  // The datasheet has no conflict handling between the ports and names no window, so an access
  // is moved off any same-address access of the other port less than the slowest clock-to-DOUT
  // delay (5.14 ns) away when either of the two writes.
  localparam real CONFLICT_NS = 5.2;

  // MINIMUM COUNTS
  localparam int MIN_COMPARES       = 200000;    // for each port
  localparam int MIN_READS          = 15000;
  localparam int MIN_BIST_READS     = 6000;
  localparam int MIN_WRITE_THROUGHS = 5000;
  localparam int MIN_SWITCHES       = 500;
  localparam int MIN_CROSS_READS    = 5000;      // two-port macros only

  typedef enum int {COLD, PRELOAD, RANDOM, SWEEP} mode_t;

  // PINS
  // Index 0 is port A and index 1 port B. Both models take exactly the same nets.
  logic                 clk       [2] = '{default: '0};
  logic                 men       [2] = '{default: '0};
  logic                 wen       [2] = '{default: '0};
  logic                 ren       [2] = '{default: '0};
  logic [ADDR_BITS-1:0] addr      [2] = '{default: '0};
  logic [DATA_BITS-1:0] din       [2] = '{default: '0};
  logic [DATA_BITS-1:0] bm        [2] = '{default: '0};
  logic                 bist_clk  [2] = '{default: '0};
  logic                 bist_en   [2] = '{default: '0};
  logic                 bist_men  [2] = '{default: '0};
  logic                 bist_wen  [2] = '{default: '0};
  logic                 bist_ren  [2] = '{default: '0};
  logic [ADDR_BITS-1:0] bist_addr [2] = '{default: '0};
  logic [DATA_BITS-1:0] bist_din  [2] = '{default: '0};
  logic [DATA_BITS-1:0] bist_bm   [2] = '{default: '0};

  wire  [DATA_BITS-1:0] project_dout [2];
  wire  [DATA_BITS-1:0] kit_dout     [2];

  // MODELS
  `define PORT_PINS(P, i, dout) \
    .P``_CLK(clk[i]), .P``_MEN(men[i]), .P``_WEN(wen[i]), .P``_REN(ren[i]), .P``_ADDR(addr[i]), \
    .P``_DIN(din[i]), .P``_DLY(1'b1), .P``_DOUT(dout[i]), .P``_BM(bm[i]), \
    .P``_BIST_CLK(bist_clk[i]), .P``_BIST_EN(bist_en[i]), .P``_BIST_MEN(bist_men[i]), \
    .P``_BIST_WEN(bist_wen[i]), .P``_BIST_REN(bist_ren[i]), .P``_BIST_ADDR(bist_addr[i]), \
    .P``_BIST_DIN(bist_din[i]), .P``_BIST_BM(bist_bm[i])

`ifdef MODEL_1P_256x32
  `PROJECT_MODEL project (`PORT_PINS(A, 0, project_dout));
  `KIT_MODEL kit (`PORT_PINS(A, 0, kit_dout));
`else
  `PROJECT_MODEL project (`PORT_PINS(A, 0, project_dout), `PORT_PINS(B, 1, project_dout));
  `KIT_MODEL kit (`PORT_PINS(A, 0, kit_dout), `PORT_PINS(B, 1, kit_dout));
`endif

  // BENCH STATE
  string phase     = "start";
  logic  preloaded = 1'b0;
  int    hot_base  = 0;
  int    last_writer [WORDS];
  event  pins_driven;

  // the access drawn for each port's coming edge
  logic op_enable  [2] = '{default: '0};
  logic op_read    [2] = '{default: '0};
  logic op_write   [2] = '{default: '0};
  logic op_bist    [2] = '{default: '0};
  int   op_address [2] = '{default: 0};
  int   switch_step [2] = '{default: 0};
  int   progress    [2] = '{default: 0};

  // the last two accesses drawn on each port, newest in 1
  real  draw_time    [2][2];
  int   draw_address [2][2];
  logic draw_write   [2][2];
  logic draw_active  [2][2];

  // COUNTS
  logic   expect_known   [2] = '{default: '0};
  longint matched        [2] = '{default: 0};
  longint unknown        [2] = '{default: 0};
  longint late_unknown   [2] = '{default: 0};
  longint mismatched     [2] = '{default: 0};
  int     reads          [2] = '{default: 0};
  int     bist_reads     [2] = '{default: 0};
  int     writes         [2] = '{default: 0};
  int     write_throughs [2] = '{default: 0};
  int     cross_reads    [2] = '{default: 0};
  int     switches       [2] = '{default: 0};
  int     moved          [2] = '{default: 0};

  function automatic string port_name(input int port);
    return port == 0 ? "A" : "B";
  endfunction

  // COMPARE
  function automatic void compare(input int port);
    logic [DATA_BITS-1:0] seen;
    logic [DATA_BITS-1:0] expected;
    seen = project_dout[port];
    expected = kit_dout[port];
    if (seen !== expected) begin
      mismatched[port]++;
      if (mismatched[0] + mismatched[1] <= REPORTED_MISMATCHES)
        $display("mismatch at %.3f ns, port %s, %s: project %h, kit %h", $realtime, port_name(port), phase,
                 seen, expected);
    end else if ($isunknown(expected)) begin
      unknown[port]++;
      if (expect_known[port]) late_unknown[port]++;
    end else begin
      matched[port]++;
    end
  endfunction

  always @(clk[0] or bist_clk[0] or clk[1] or bist_clk[1] or pins_driven) begin
    #(SAMPLE_NS);
    for (int port = 0; port < PORTS; port++) compare(port);
  end

  // RANDOM PINS
  function automatic logic [DATA_BITS-1:0] random_word();
    return DATA_BITS'($urandom);
  endfunction

  function automatic logic [DATA_BITS-1:0] random_mask();
    case ($urandom_range(9))
      0, 1, 2: return '1;
      3:       return '0;
      default: return random_word();
    endcase
  endfunction

  // Half of the addresses come from a small window that both ports share, so that each port
  // often reads words the other port wrote a few cycles before.
  function automatic int random_address(input mode_t mode);
    if (mode == COLD) return $urandom_range(15);
    if ($urandom_range(1) == 0) return hot_base + $urandom_range(HOT_WORDS - 1);
    return $urandom_range(WORDS - 1);
  endfunction

  function automatic logic conflict(input int port, input real edge_time, input int address, input logic write);
    int other;
    if (PORTS == 1) return 1'b0;
    other = 1 - port;
    for (int i = 0; i < 2; i++)
      if (draw_active[other][i] && draw_address[other][i] == address && (write || draw_write[other][i]) &&
          edge_time - draw_time[other][i] < CONFLICT_NS && draw_time[other][i] - edge_time < CONFLICT_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  // DRIVER
  // BIST_EN changes only while both clocks of the port are low, with MEN and BIST_MEN low in the
  // cycle before and the cycle after, as the datasheet asks.
  task automatic drive(input int port, input mode_t mode, input real base, input real period);
    logic                 quiet;
    logic                 enable;
    logic                 write;
    logic                 read;
    int                   address;
    int                   pick;
    real                  edge_time;
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] mask;

    // BIST enable
    quiet = 1'b0;
    if (switch_step[port] == 1) begin
      bist_en[port] = ~bist_en[port];
      switch_step[port] = 0;
      switches[port]++;
      quiet = 1'b1;
    end else if (mode inside {COLD, RANDOM} && $urandom_range(SWITCH_CYCLES - 1) == 0) begin
      switch_step[port] = 1;
      quiet = 1'b1;
    end
    edge_time = base + (bist_en[port] ? 3.0 : 1.0) * period / 8.0;

    if (port == 0 && $urandom_range(63) == 0) hot_base = $urandom_range(WORDS - HOT_WORDS);

    // access
    data = random_word();
    case (mode)
      PRELOAD: begin
        enable = !quiet;
        write = 1'b1;
        read = 1'($urandom);
        address = progress[port];
        mask = '1;
      end
      SWEEP: begin
        enable = !quiet;
        write = 1'b0;
        read = 1'b1;
        address = port == 0 ? progress[port] : WORDS - 1 - progress[port];
        mask = random_mask();
      end
      default: begin
        pick = $urandom_range(19);
        enable = !quiet && $urandom_range(99) < 85;
        write = pick inside {[7:16]};
        read = pick inside {[0:6], [13:16]};
        address = random_address(mode);
        mask = random_mask();
      end
    endcase

    if (enable && (write || read) && conflict(port, edge_time, address, write)) begin
      moved[port]++;
      if (mode inside {COLD, RANDOM})
        for (int tries = 0; tries < 16 && conflict(port, edge_time, address, write); tries++)
          address = random_address(mode);
      if (conflict(port, edge_time, address, write)) enable = 1'b0;
    end

    // pins, the unused set at random
    {men[port], wen[port], ren[port], bist_men[port], bist_wen[port], bist_ren[port]} = 6'($urandom);
    addr[port] = ADDR_BITS'($urandom);
    bist_addr[port] = ADDR_BITS'($urandom);
    din[port] = random_word();
    bist_din[port] = random_word();
    bm[port] = random_word();
    bist_bm[port] = random_word();
    if (bist_en[port]) begin
      bist_men[port] = enable;
      bist_wen[port] = write;
      bist_ren[port] = read;
      bist_addr[port] = ADDR_BITS'(address);
      bist_din[port] = data;
      bist_bm[port] = mask;
      if (quiet) men[port] = 1'b0;
    end else begin
      men[port] = enable;
      wen[port] = write;
      ren[port] = read;
      addr[port] = ADDR_BITS'(address);
      din[port] = data;
      bm[port] = mask;
      if (quiet) bist_men[port] = 1'b0;
    end

    // record
    op_enable[port] = enable;
    op_write[port] = write;
    op_read[port] = read;
    op_bist[port] = bist_en[port];
    op_address[port] = address;
    draw_time[port][0] = draw_time[port][1];
    draw_address[port][0] = draw_address[port][1];
    draw_write[port][0] = draw_write[port][1];
    draw_active[port][0] = draw_active[port][1];
    draw_time[port][1] = edge_time;
    draw_address[port][1] = address;
    draw_write[port][1] = write;
    draw_active[port][1] = enable && (write || read);
    if (mode inside {PRELOAD, SWEEP} && enable) progress[port]++;
    -> pins_driven;
  endtask

  // bookkeeping at the active edge
  function automatic void account(input int port);
    int address;
    if (!op_enable[port]) return;
    address = op_address[port];
    if (op_read[port]) begin
      reads[port]++;
      if (op_bist[port]) bist_reads[port]++;
      if (op_write[port]) write_throughs[port]++;
      if (last_writer[address] == 1 - port) cross_reads[port]++;
      if (preloaded) expect_known[port] = 1'b1;
    end
    if (op_write[port]) begin
      writes[port]++;
      last_writer[address] = port;
    end
  endfunction

  task automatic wait_until(input real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // A port's functional clock rises an eighth of a period into each cycle and its BIST clock
  // three eighths, so that a model on the wrong clock moves DOUT at the wrong sample.
  task automatic run_port(input int port, input mode_t mode, input real period, input real offset,
                          input real duration);
    real start;
    real base;
    start = $realtime;
    progress[port] = 0;
    for (int cycle = 0; ; cycle++) begin
      base = start + offset + cycle * period;
      if (mode inside {PRELOAD, SWEEP} ? progress[port] >= WORDS : base + period > start + duration) break;
      wait_until(base);
      drive(port, mode, base, period);
      wait_until(base + period / 8.0);
      clk[port] = 1'b1;
      if (!op_bist[port]) account(port);
      wait_until(base + 3.0 * period / 8.0);
      bist_clk[port] = 1'b1;
      if (op_bist[port]) account(port);
      wait_until(base + 5.0 * period / 8.0);
      clk[port] = 1'b0;
      wait_until(base + 7.0 * period / 8.0);
      bist_clk[port] = 1'b0;
    end
  endtask

  task automatic run_phase(input string name, input mode_t mode, input real a_period, input real b_period,
                           input real b_offset, input real duration);
    phase = name;
    fork
      run_port(0, mode, a_period, 0.0, duration);
      begin
        if (PORTS == 2) run_port(1, mode, b_period, b_offset, duration);
      end
    join
  endtask

  // REPORT
  function automatic int below(input string what, input int port, input longint count, input longint minimum);
    if (count >= minimum) return 0;
    $display("port %s: %0d %s, below the minimum of %0d", port_name(port), count, what, minimum);
    return 1;
  endfunction

  function automatic void report();
    longint all_mismatched;
    longint all_late;
    int     shortfalls;
    logic   faulted;
    faulted = srr_fault_pkg::fault_kind != srr_fault_pkg::FAULT_NONE;
    if (faulted) $display("a fault is set in srr_fault_pkg");
    all_mismatched = 0;
    all_late = 0;
    shortfalls = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("port %s: %0d compares matched (at least %0d needed), %0d mismatched, %0d with unknown bits not counted (%0d after the preload)",
               port_name(port), matched[port], MIN_COMPARES, mismatched[port], unknown[port], late_unknown[port]);
      $display("port %s: %0d reads (%0d through the BIST pins, %0d write-throughs, %0d of words from the other port), %0d writes, %0d BIST_EN changes, %0d accesses moved off a conflict",
               port_name(port), reads[port], bist_reads[port], write_throughs[port], cross_reads[port],
               writes[port], switches[port], moved[port]);
      all_mismatched += mismatched[port];
      all_late += late_unknown[port];
      shortfalls += below("compares matched", port, matched[port], MIN_COMPARES);
      shortfalls += below("reads", port, reads[port], MIN_READS);
      shortfalls += below("reads through the BIST pins", port, bist_reads[port], MIN_BIST_READS);
      shortfalls += below("write-throughs", port, write_throughs[port], MIN_WRITE_THROUGHS);
      shortfalls += below("BIST_EN changes", port, switches[port], MIN_SWITCHES);
      if (PORTS == 2) shortfalls += below("reads of words from the other port", port, cross_reads[port], MIN_CROSS_READS);
    end
    $display("%s: %0d compares matched, %0d mismatched", NAME, matched[0] + matched[1], all_mismatched);
    if (all_mismatched == 0 && all_late == 0 && shortfalls == 0 && !faulted)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d unknown after the preload, %0d counts below their minimum",
               all_mismatched, all_late, shortfalls);
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (last_writer[address]) last_writer[address] = -1;
    foreach (draw_active[port, i]) draw_active[port][i] = 1'b0;
    $display("model compare %s, %0d port%s, seed %0d", NAME, PORTS, PORTS == 2 ? "s" : "", seed);

    run_phase("cold start", COLD, 7.3, 10.0, 1.013, COLD_NS);

    phase = "preload";
    run_port(0, PRELOAD, 7.3, 0.0, 0.0);
    preloaded = 1'b1;

    if (PORTS == 2) begin
      run_phase("A 7.3 ns, B 10.0 ns", RANDOM, 7.3, 10.0, 1.013, RANDOM_NS);
      run_phase("same clock", RANDOM, 7.3, 7.3, 0.0, RANDOM_NS);
      run_phase("A 10.0 ns, B 7.3 ns", RANDOM, 10.0, 7.3, 1.013, RANDOM_NS);
    end else begin
      run_phase("7.3 ns", RANDOM, 7.3, 7.3, 0.0, RANDOM_NS);
      run_phase("10.0 ns", RANDOM, 10.0, 10.0, 0.0, RANDOM_NS);
    end

    run_phase("sweep", SWEEP, 7.3, 10.0, 1.013, 0.0);
    #20;
    report();
    $finish;
  end

endmodule

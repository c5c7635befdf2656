`timescale 1ns/1ps

module table_tb;

  // CONSTANTS
  localparam real CLK_PERIOD      = 7.3;
  localparam int  WORDS           = 256;
  localparam int  SINGLE_WRITES   = 300;
  localparam int  RANDOM_PACKETS  = 300;
  localparam int  PAIRS           = 64;
  localparam int  RESETS          = 6;
  localparam int  SETTLE_CYCLES   = 3;        // a write reaches the macro at the second edge after it
  localparam int  REPORTED_ERRORS = 20;
  localparam real TIME_LIMIT_NS   = 5.0e6;

  localparam bit VALUE = 1'b0;
  localparam bit SLOPE = 1'b1;

`ifdef SRR_MERGED_MEMORIES
  localparam string TABLES = "one 32-bit table";
`else
  localparam string TABLES = "two 16-bit tables";
`endif

  // CLOCK
  logic clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // DESIGN
  // The early reset leads the core reset by one cycle in both directions, as
  // from the core's reset synchronizer.
  logic        table_rst_n   = 1'b0;
  logic        rst_n         = 1'b0;
  logic        table_write   = 1'b0;
  logic        table_select  = 1'b0;
  logic [7:0]  table_address = '0;
  logic [15:0] table_data    = '0;

  logic        buffer_free;
  logic        idle;
  logic        request_valid;
  logic [35:0] sum_pp;
  logic [35:0] sum_pd;
  logic [35:0] sum_dd;
  logic [31:0] sum_py;
  logic [31:0] sum_dy;
  logic        no_weight;
  logic [15:0] request_amplitude;
  logic [8:0]  request_time;
  logic        request_last;
  logic [7:0]  tag_slot;
  logic [3:0]  tag_channel;
  logic [31:0] tag_timestamp;
  logic        tag_clipped;
  logic [1:0]  tag_flags;

  srr_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .table_rst_n        (table_rst_n),
    .flush              (1'b0),
    .scan_en            (1'b0),
    .clip_level         (10'd1023),
    .buffer_write       (1'b0),
    .buffer_word        (5'd0),
    .buffer_data        (16'd0),
    .window_commit      (1'b0),
    .window_slot        (8'd0),
    .window_channel     (4'd0),
    .window_timestamp   (32'd0),
    .buffer_free        (buffer_free),
    .idle               (idle),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_address      (table_address),
    .table_data         (table_data),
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
    .response_valid     (1'b0),
    .response_amplitude (16'd0),
    .response_time      (9'd0),
    .response_flags     (2'd0),
    .response_last      (1'b0)
  );

  // TABLE CONTENTS
  // The macro's memory array is read inside its simulation model, value in
  // bits 15:0 and slope in bits 31:16.
`ifdef SRR_MERGED_MEMORIES
  function automatic logic [31:0] table_word(int address);
    return dut.u_model_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction
`else
  function automatic logic [31:0] table_word(int address);
    return {dut.u_slope_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address],
            dut.u_value_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address]};
  endfunction
`endif

  // BENCH STATE
  logic [31:0] shadow [WORDS];
  int          failures = 0;
  int          word_failures = 0;
  int          checks = 0;
  int          words_written [2] = '{0, 0};
  int          packets = 0;
  int          gap_cycles = 0;
  int          resets = 0;

  // FAILURES
  task automatic fail(string message);
    failures++;
    if (failures <= REPORTED_ERRORS) begin
      $error("%0t: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    $display("writes: %0d value words, %0d slope words, %0d packets, %0d gap cycles, %0d resets",
             words_written[VALUE], words_written[SLOPE], packets, gap_cycles, resets);
    $display("table compared %0d times, %0d words each", checks, WORDS);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("bench check failed");
      $display("BENCH FAIL %0d checks failed: %0d words, %0d other", failures, word_failures,
               failures - word_failures);
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    fail("run not finished in time");
    finish_run();
  end

  // The engine gets no window, so it stays idle and never reads the table.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && (idle !== 1'b1 || request_valid !== 1'b0)) begin
      fail($sformatf("engine not idle: idle %b, request_valid %b", idle, request_valid));
    end
  end

  // CHECK
  task automatic compare_table(string name);
    int wrong;

    stop_writes();
    repeat (SETTLE_CYCLES) @(posedge clk);
    #3.0;
    checks++;
    wrong = 0;
    for (int address = 0; address < WORDS; address++) begin
      logic [31:0] word;

      word = table_word(address);
      if (word !== shadow[address]) begin
        wrong++;
        word_failures++;
        fail($sformatf("%s: word %0d is %h (value %h, slope %h), expected %h (value %h, slope %h)", name,
                       address, word, word[15:0], word[31:16], shadow[address], shadow[address][15:0],
                       shadow[address][31:16]));
        // the table now differs from the model, so later checks go on from it
        shadow[address] = word;
      end
    end
    if (wrong > 0) begin
      $display("%s: %0d words differ", name, wrong);
    end
  endtask

  // INPUT UNIT
  // The input unit drives these pins from flops 1 ns after an edge. A packet
  // sets the half and the start address in its header cycle, then writes one
  // word a cycle at increasing addresses, with idle cycles where the detector
  // is slow. The data pins hold between words. Packets back to back have the
  // next header's cycle between them, where the half changes.
  task automatic header(bit select, int address);
    @(posedge clk);
    #1.0;
    table_write = 1'b0;
    table_select = select;
    table_address = 8'(address);
  endtask

  task automatic write_word(logic [15:0] data);
    @(posedge clk);
    #1.0;
    if (table_write) begin
      table_address = table_address + 8'd1;
    end
    table_write = 1'b1;
    table_data = data;
    if (table_select == VALUE) begin
      shadow[table_address][15:0] = data;
    end else begin
      shadow[table_address][31:16] = data;
    end
    words_written[table_select]++;
  endtask

  task automatic stop_writes();
    @(posedge clk);
    #1.0;
    if (table_write) begin
      table_address = table_address + 8'd1;
    end
    table_write = 1'b0;
  endtask

  task automatic idle_cycle();
    stop_writes();
    gap_cycles++;
  endtask

  // gap_percent: chance of idle cycles before each word
  task automatic packet(bit select, int address, int words, int gap_percent);
    header(select, address);
    for (int word = 0; word < words; word++) begin
      if ($urandom_range(99) < gap_percent) begin
        repeat ($urandom_range(12, 1)) idle_cycle();
      end
      write_word(16'($urandom));
    end
    packets++;
  endtask

  function automatic int random_beats();
    case ($urandom_range(9))
      0, 1, 2, 3: return 1;
      4, 5, 6:    return $urandom_range(4, 2);
      7, 8:       return $urandom_range(16, 5);
      default:    return $urandom_range(64, 17);
    endcase
  endfunction

  // RESET
  task automatic reset(int cycles);
    stop_writes();
    @(posedge clk);
    #1.0;
    table_rst_n = 1'b0;
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1.0;
    table_rst_n = 1'b1;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("table bench, %s, seed %0d", TABLES, seed);
    foreach (shadow[address]) begin
      shadow[address] = 'x;
    end

    repeat (8) @(posedge clk);
    #1.0;
    table_rst_n = 1'b1;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    compare_table("after power-up");

    // single words into an unwritten table
    for (int write = 0; write < SINGLE_WRITES; write++) begin
      packet(1'($urandom), $urandom_range(WORDS - 1), 1, 0);
      compare_table($sformatf("single word %0d", write));
    end

    // whole halves, each alone
    for (int round = 0; round < 2; round++) begin
      packet(VALUE, 0, WORDS, 0);
      compare_table("whole value half");
      packet(SLOPE, 0, WORDS, 0);
      compare_table("whole slope half");
    end

    // the other half right after, at the same addresses
    for (int pair = 0; pair < PAIRS; pair++) begin
      bit select;
      int address;
      int words;

      select = 1'($urandom);
      address = $urandom_range(WORDS - 1);
      words = 4 * random_beats();
      packet(select, address, words, pair % 4 == 3 ? 20 : 0);
      packet(!select, address, words, 0);
      compare_table($sformatf("pair %0d", pair));
    end

    // random packets, some back to back, some from a slow detector
    for (int index = 0; index < RANDOM_PACKETS; index++) begin
      packet(1'($urandom), $urandom_range(WORDS - 1), 4 * random_beats(), index % 4 == 1 ? 15 : 0);
      if (index % 3 != 2) begin
        compare_table($sformatf("packet %0d", index));
      end
    end
    compare_table("random packets");

    // Resets between loads keep the contents.
    for (int index = 0; index < RESETS; index++) begin
      reset(4 + 3 * index);
      resets++;
      compare_table($sformatf("reset %0d", index));
      packet(1'($urandom), $urandom_range(WORDS - 1), 4 * random_beats(), 0);
      compare_table($sformatf("packet after reset %0d", index));
    end

    finish_run();
  end

endmodule

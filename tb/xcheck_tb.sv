`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD         = 7.3;
  localparam real HOST_PERIOD        = 10.0;
  localparam int  RESET_CLK_PERIODS  = 16;
  localparam int  RESET_HOST_PERIODS = 12;   // the whole host periods that cover 16 clk periods
  localparam int  READY_EDGE         = 4;    // the core takes rst_n at the third clk edge
  localparam int  VALID_EDGE         = 1;    // host_rst_n clears rpt_valid at once
  localparam int  MAX_WORDS          = 32768;

  // CLOCKS
  // The host clock starts 1.013 ns late, so that no bench action falls on an
  // edge of the other clock.
  logic clk      = 1'b0;
  logic host_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.013;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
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

  clocking core_cb @(posedge clk);
    input echo_ready;
  endclocking

  clocking host_cb @(posedge host_clk);
    input rpt_valid;
  endclocking

  // RESETS
  // Each reset is held for its minimum length, 16 clk periods, or the whole
  // number of host_clk periods that covers them. Both fall in the first cycles
  // of the run, with every flop and SRAM word still unknown.
  bit core_fallen   = 1'b0;
  bit host_fallen   = 1'b0;
  bit core_released = 1'b0;
  bit host_released = 1'b0;

  initial begin
    @(posedge clk);
    #2.0 rst_n = 1'b0;
    core_fallen = 1'b1;
    repeat (RESET_CLK_PERIODS) @(posedge clk);
    #2.0 rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    @(posedge host_clk);
    #2.6 host_rst_n = 1'b0;
    host_fallen = 1'b1;
    repeat (RESET_HOST_PERIODS) @(posedge host_clk);
    #2.6 host_rst_n = 1'b1;
    host_released = 1'b1;
  end

  // UNKNOWN OUTPUTS
  // Edges are counted from the fall of each output's reset.
  int ready_edges    = 0;
  int valid_edges    = 0;
  int ready_samples  = 0;
  int valid_samples  = 0;
  int ready_unknowns = 0;
  int valid_unknowns = 0;

  always @(core_cb) begin
    if (core_fallen) ready_edges++;
    if (ready_edges >= READY_EDGE) begin
      ready_samples++;
      if ($isunknown(core_cb.echo_ready)) begin
        ready_unknowns++;
        $error("echo_ready is %b at clk edge %0d after rst_n fell", core_cb.echo_ready, ready_edges);
      end
    end
  end

  always @(host_cb) begin
    if (host_fallen) valid_edges++;
    if (valid_edges >= VALID_EDGE) begin
      valid_samples++;
      if ($isunknown(host_cb.rpt_valid)) begin
        valid_unknowns++;
        $error("rpt_valid is %b at host_clk edge %0d after host_rst_n fell", host_cb.rpt_valid, valid_edges);
      end
    end
  end

  // ECHO LINK
  // The first packets of a case are sent as they stand, up to and including
  // the last window that is asked for.
  logic [63:0] words [0:MAX_WORDS-1];
  string       stream  = "tests/cases/basic.stream.hex";
  int          windows = 4;
  int          cycles  = 1000;
  int          stop    = 1;
  int          next    = 1;
  int          beats   = 0;
  int          reports = 0;

  function automatic int packet_length(logic [63:0] header);
    case (header[63:62])
      2'd0:    return 9;
      2'd1:    return 2 + int'(header[37:32]);
      default: return 1;
    endcase
  endfunction

  initial begin
    int count;
    int sent;
    void'($value$plusargs("stream=%s", stream));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("cycles=%d", cycles));
    $readmemh(stream, words);
    if ($isunknown(words[0])) $fatal(1, "cannot read %s", stream);
    count = int'(words[0]);
    sent = 0;
    while (sent < windows && stop <= count) begin
      if (words[stop][63:62] == 2'd0) sent++;
      stop += packet_length(words[stop]);
    end
    if (sent < windows || stop > count + 1) $fatal(1, "%s holds %0d whole windows, not %0d", stream, sent, windows);
  end

  initial begin
    wait (core_released && host_released);
    @(posedge host_clk);
    #1.3 rpt_ready = 1'b1;
    forever begin
      @(core_cb);
      if (echo_valid && core_cb.echo_ready === 1'b1) begin
        beats++;
        next++;
      end
      #1.0;
      echo_valid = next < stop;
      echo_data  = echo_valid ? words[next] : $urandom();
    end
  end

  always @(host_cb) if (rpt_ready && host_cb.rpt_valid === 1'b1) reports++;

  // END
  initial begin
    wait (core_released && host_released);
    repeat (cycles) @(posedge clk);
    $display("echo_ready: %0d edges sampled, %0d unknown", ready_samples, ready_unknowns);
    $display("rpt_valid: %0d edges sampled, %0d unknown", valid_samples, valid_unknowns);
    $display("traffic: %0d of %0d beats taken, %0d reports", beats, stop - 1, reports);
    if (ready_unknowns || valid_unknowns || !ready_samples || !valid_samples) $display("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
